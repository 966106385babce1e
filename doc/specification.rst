==================================================================
Reuss-ODC oscillation detector and gain-margin controller
==================================================================

1 Design
========

Reuss-ODC guards one link direction of an on-frequency NR repeater against
oscillation. It adds a low-level pseudo-noise probe to the transmit stream,
correlates the echo canceller's residual against the delayed probe to measure
the echo path, and transforms the transmit stream frame by frame to find
spectral bins that grow. From both results it steps the gain word of the
external gain stage down, and it releases the word slowly. The repeater relays
one 10 MHz TDD carrier, and the chip holds two instances of the block, one for
each link direction.

The block is one flat IHP SG13G2 macro with the top module ``odc``, closed at
138.24 MHz. It contains about 32,000 placed cells and five SRAMs. The number of
correlator lanes is the top-level parameter ``LANES`` (8, 16 or 32). The trial
placement of section 7 sets it at 16, the count nearest 32,000 placed cells,
and a lag sweep takes ``S = 128/LANES`` windows. A derivative with 64-word FFT
strips is a build-time configuration of the same design, described in section
10. A speed grade of the reference configuration at 153.6 MHz, for a chip that
runs the core clock at ten cycles a sample, is described in section 11.
Release 1.8 lays out all three configurations of the present RTL, each inside
the die and pins of release 1.4 or 1.5, as release 1.7 did. Sections 1 to 9 describe the reference
configuration.

Table 1 lists the units in the order of the data flow.

===================== =============================== ==============================================
Unit                  Modules                         Function
===================== =============================== ==============================================
Probe injector        ``odc_probe``                   QPSK probe from two LFSRs, added with saturation to the transmit stream
Lag correlator        ``odc_corr``, ``odc_corr_lane`` ``LANES`` lanes, holding bank, drain engine, totals in ``u_tot_i`` and ``u_tot_q``
Isolation estimator   ``odc_iso``                     echo energy over 128 lags, isolation and margin in 1/16 dB
Growth FFT            ``odc_fft``, ``odc_butterfly``  64-point in-place FFT in ``u_strip0`` and ``u_strip1``
Growth averages       ``odc_growth``                  bin power, short and long averages in ``u_avg``, rise test
Gain controller       ``odc_gain``                    steps the gain word down and releases it
Register port         ``odc_reg_port``, ``odc_regs``  four-phase handshake on ``cfg_clk``, register file on ``core_clk``
Wrappers              ``odc_sram_sp256x32``,          SRAM macros, clock gates and synchronizers
                      ``odc_sram_dp256x32``,
                      ``odc_sram_dp64x32``
                      (section 10),
                      ``odc_sram_sp64x64``,
                      ``odc_clock_gate``,
                      ``odc_sync``,
                      ``odc_reset_sync``
===================== =============================== ==============================================

1.1 Fixed-point convention
--------------------------

All data are two's complement unless marked unsigned, and ``>>>`` is an
arithmetic shift. Products are kept at full width, and each result is rounded
once. Rounding of ``x`` at bit ``s`` is half up, ``(x + 2^(s-1)) >>> s``, and
``s = 0`` means no rounding. ``sat16`` and ``sat14`` clamp to the signed 16-bit
and 14-bit ranges. A format ``Qm.n`` has ``m`` integer and ``n`` fraction bits,
and a signed word carries one sign bit more (a signed Q1.14 twiddle is a 16-bit
word, and the unsigned Q4.4 rise ratio is an 8-bit word).

The convention of full-width products and a single quantization of each result
follows Long Short-term Memory for Radio Frequency Spectral Prediction and its
Real-time FPGA Implementation, section II-C (Number Representation) and
section IV-C (Prediction Core). That document counts the sign among the integer
bits and does not round half up, which is a choice of this design. The lag
correlator forms partial sums for each window in lane registers and adds them
into stored totals, in the way the timestep buffer of Real-time Anomaly
Detection for Flight Testing using AutoEncoder and LSTM, section III-B
(Computation optimisation), stores and accumulates partial results.

2 Clocks, resets and modes
==========================

Table 2 gives the clocks. ``core_clk`` is derived from the sample clock, ``C``
cycles for each sample at 15.36 MS/s, so the valid strobes carry the sample
phase across the boundary and no divided clock enters the block. ``C`` is nine
in the reference configuration and the derivative, and ten in the speed grade
of section 11.

============ ====== ============ ===============================================
Clock        Mode   Period       Use
============ ====== ============ ===============================================
``core_clk`` func   7.2338 ns    138.24 MHz, all units, memories and the register file
``cfg_clk``  func   40 ns        25 MHz, asynchronous, the register port's boundary registers only
``core_clk`` shift  40 ns        scan shift, with ``scan_en`` and ``test_mode`` high
``cfg_clk``  shift  40 ns        scan shift
============ ====== ============ ===============================================

Both clocks carry a setup uncertainty of 0.22 ns and a hold uncertainty of
50 ps. Setup is closed at the slow corner (``slow_1p08V_125C``), hold at the
slow and fast (``fast_1p32V_m40C``) corners, with 5% OCV and extracted
parasitics, and power is taken at the typical corner (``typ_1p20V_25C``). The
PDK characterizes the SRAMs' fast corner at 1.32 V and -55 C, and that model
stands in for -40 C in all fast-corner figures through a macro.

The two domains cross only through the four-phase handshake of the register
port. The request level and the acknowledge level each pass a two-stage
synchronizer (``odc_sync``). Address, write data and read data are held stable
while their qualifier is high, so their paths carry a maximum delay of 7.2 ns
(one core period) instead of a false path. The release paths of the
asynchronous resets carry the same maximum delay.

Each domain has a separate active-low reset. A reset is asserted asynchronously
and released through a two-stage reset synchronizer (``odc_reset_sync``) of its
domain. The register file and the engines use ``core_rst_n`` alone, and the
boundary registers on ``cfg_clk`` use ``cfg_rst_n`` alone.

The transfer control on each side of the handshake is cleared by either reset,
but only on its own clock edges. Either reset is stretched by a reset
synchronizer of the domain and passes a two-stage synchronizer there, and its
output clears the control synchronously and blocks a new transfer until it
ends. An asynchronous clear could change a write strobe or a clock-gate enable
inside the setup window of a register that is not being reset, so that part of
a word is loaded (0x0200 written over 0x01FF could leave 0x03FF). The held
address, direction and write data, and the core's read data, are not reset at
all, so no reset can change them while the other side takes them. Only three
flops fall at once on either reset, because nothing on their own side reads
them: the request level, the acknowledge level and ``reg_ack``. The request
synchronizer is cleared at once by a core reset, which also clears everything
that it feeds.

No reset of one domain acts between that domain's edges on flops of the other
domain that feed a clock gate, a register's enable or data that the other side
is taking. The acknowledge synchronizer therefore has no reset. The core's
acknowledge level falls at once under either reset and reaches the cfg side
through it, so the load of ``reg_rdata`` and its gate enable change only on
``cfg_clk`` edges. A read whose acknowledge had crossed before a core reset can
still be taken in the two cycles after the reset falls, and it then loads the
whole read data, which the core took before the reset (finding R16 of the
design review). With ``test_mode`` high the reset synchronizers are bypassed
and the reset pins act directly. What an access sees under each reset is
stated in the interface document, sections 3 and 7.

The clock enters at the centre of the north edge. Five coarse clock gates sit
next to the root, and the fine gates of pipeline stages and register groups
hang below them (section 6). Each SRAM is clocked from the gated clock of the
unit that owns it.

The tree is built with a skew limit of 0.15 ns, which includes the tree
builder's reserve for routing, and the builder chooses its own buffer spacing.
Releases 1.0 and 1.1 used 0.05 ns. The looser limit lets the builder drive the
leaves with small inverters in place of the large buffers that it needed to
balance every branch. That alone took 1.05 mW off the clock network in the
sustained workload, and with the finer gating of section 6 the tree's buffers
and inverters take 2.19 mW in place of 3.78 mW (run r17). The worst setup slack at the slow
corner went from +0.606 to +0.571 ns and the hold slack at the fast corner from
+0.061 to +0.065 ns. Table 3 gives the routed tree's figures with the sign-off
extraction (run r17). The latest registers are the butterfly's capture
registers, whose fine gate serves a group spread over 600 um, and the earliest
sinks are the memories.

======================================== ============ ============
Figure of ``core_clk``                   Slow corner  Fast corner
======================================== ============ ============
insertion delay, mean over registers     1.903 ns     0.790 ns
earliest and latest flop                 1.819 ns,    0.741 ns,
                                         2.022 ns     0.842 ns
spread over flops                        0.203 ns     0.101 ns
spread over flops, latch and memories    0.282 ns     0.124 ns
======================================== ============ ============

``cfg_clk`` reaches its 90 flops and the lockup latch at 0.52 to 0.54 ns at
the slow corner, through three or four cells.

3 Data paths
============

3.1 Transmit path and probe
---------------------------

A transmit sample belongs to a slot when ``tx_in_slot`` is high in its valid
cycle, and samples outside a slot are ignored. An in-slot sample is registered
at the west edge, passes one mid pipeline register, and is summed with the
probe in the output register of ``odc_probe`` beside the east edge. The path
from ``tx_in`` to ``tx_out`` is three cycles, and ``tx_out_valid`` is the
in-slot ``tx_in_valid`` delayed by three cycles. The west input register also
feeds the FFT input queue.

The probe comes from two Fibonacci LFSRs, which advance once for every in-slot
transmit sample while ``CTRL.probe_en`` is 1. Core reset seeds them, and they
run on across slots. Table 4 gives their taps.

====== ====== ============= =================================================
LFSR   Bits   Seed          Step and sign
====== ====== ============= =================================================
I      15     ``15'h7FFF``  ``new = s[14] ^ s[13]``, ``s <= {s[13:0], new}``, ``sign_i = new``
Q      17     ``17'h1FFFF`` ``new = s[16] ^ s[13]``, ``s <= {s[15:0], new}``, ``sign_q = new``
====== ====== ============= =================================================

Sign 0 stands for ``+L`` and sign 1 for ``-L``, where ``L`` is the 8-bit probe
level that the correlator sends. It is the level that the running integration
latched at its start, and between integrations the level in ``CORR_CFG``, so
the samples before an integration's first already carry the level that it
refers to. The correlator passes ``probe_en`` and ``L`` to the injector through
registers, one cycle after the register file (interface document, section 5).
The output is ``tx_out_i = sat14(tx_i +/- L)``, and Q likewise. With
``probe_en`` at 0 nothing is added and the LFSRs hold. The two signs go to the
correlator with a strobe in the cycle the output register loads, and both are
0 while ``probe_en`` is 0.

3.2 Lag correlator
------------------

Slot sample ``m`` of the residual pairs with probe sample ``m - k`` for lag
``k`` (0 to 127). With the unit probe ``a = +/-1`` (I) and ``b = +/-1`` (Q) of
that probe sample, lag ``k`` adds ``r_i*a + r_q*b`` to its I sum and
``r_q*a - r_i*b`` to its Q sum, which is ``r`` times the conjugate of the probe
divided by ``L``. The lanes need no multiplier because they add or subtract the
shared sums ``rs = r_i + r_q`` and ``rd = r_i - r_q``. For ``a = b`` the update
is ``I += a*rs`` and ``Q -= a*rd``, and for ``a = -b`` it is ``I += a*rd`` and
``Q += a*rs``. The probe signs wait in a 2-bit delay line of 128 samples beside
the lanes.

Slot samples 0 to 127 only fill the delay line. Windows of ``W`` samples then
follow back to back from ``m = 128``. Lane ``l`` in window ``j`` of a sweep
accumulates lag ``j*LANES + l``, and an integration is ``N`` sweeps of ``S``
windows. ``N = 2^n`` (``n`` from 0 to 8) and ``W = 2^w`` (``w`` from 4 to 8)
come from ``CORR_CFG``.

At the end of a window the lanes' 24-bit partials move to the holding bank in
one cycle, and the lanes restart. The drain engine adds the bank into the
active half of ``u_tot_i`` and ``u_tot_q`` by read-modify-write, both memories
in parallel. The first sweep of an integration writes without reading. The
address of a total is ``{half, lag}`` (1 and 7 bits).

A residual sample reaches the lanes six cycles after its valid cycle at the
pin. After the last sample of a window the holding bank loads on the seventh
edge, and the drain then holds the totals port for ``2*LANES + 2`` cycles. The
last total is written ``2*LANES + 10`` cycles after the valid cycle of the
window's last sample (42 cycles at 16 lanes), and when that window completes
an integration the halves swap on the same edge.

An integration starts at a window boundary when ``probe_en`` is 1, no
integration runs or waits on ``hold``, and the 128 slot samples before the
boundary were all sent with the probe enable, the probe level and the gain
word that it latches. Each residual sample of the integration then carries,
at every lag from 0 to 127, only echoes of samples sent with those settings,
as a slot's first 128 samples ensure at ``m = 128``. A change of the probe
enable, of the level sent between integrations or of the gain word counts
the 128 samples again from the first sample sent with the new value, so the
next start is at the first boundary at least 128 samples after that sample.
The count is an 8-bit saturating counter of in-slot samples, cleared with
the slot. The boundaries are those of the grid that ``CORR_CFG`` gives when
the boundary's sample reaches the correlator, so after a change of ``w`` the
next start waits for a boundary of the new grid. The interface document,
section 2.3, lists the starts after each event. ``n``, ``w``, the probe
level and the gain word at the port, which the gain stage applies, are
latched at the start, and a level written while the integration runs is sent
from the sample after its last. Clearing ``probe_en`` abandons the running
integration, because its residual no longer carries the probe. The first
in-slot sample that the correlator takes with ``probe_en`` at 0 (interface
document, section 5) is not added, and a completed integration that waits on
``hold`` is kept. The correlator takes ``CTRL.hold`` when the last sample of
sweep ``N - 1`` reaches it. If ``hold`` is 0 then, the halves swap when the
last window has drained, even if ``hold`` is set during the drain, and the
finished half goes to the estimator and becomes the half that register reads
see. If ``hold`` is 1, the completed integration waits without a swap, and no
new integration starts. The swap follows when ``hold`` clears.

A window that the end of a slot cuts short is discarded, and the integration
continues in the next slot with that window at ``m = 128``. Every lag of an
integration therefore sums the same number of samples.

A gain change abandons the running integration. It is a decision that moves
the gain word, or the decision whose ``gain_load`` first shows a written
``GAIN`` value (section 3.6). The gain controller pulses ``gain_changed`` for
one cycle, and a pulse in cycle ``t`` reaches the
first in-slot sample whose valid cycle at the pin is ``t - 1`` or later. The
window holding that sample is discarded, even when the sample would start it,
and nothing more is drained into that half. That sample is the first whose
``tx_out_valid`` comes after the ``gain_load`` of the change, so it is the
first sent with the new word, and the next integration starts at the first
window boundary at least 128 samples after it. A change decided for the frame
that ends at slot sample ``e`` therefore reaches slot sample ``e + 41`` at nine
cycles a sample (section 5.1) and ``e + 37`` at ten (section 11.1), and the
next start is at the first boundary at or after ``e + 169`` and ``e + 165``.
When that boundary lies beyond the end of the slot, the new integration
starts at ``m = 128`` of the next slot. A change after the last sample of an integration's last window does
not stop that integration. It swaps and is estimated, but it gives no
``iso_fresh``.

3.3 Isolation estimator
-----------------------

The estimator reads lags 0 to 127 of the finished half, I and Q in parallel.
Each total ``T`` is rounded to 16 bits at ``s = max(0, n + w - 6)`` with the
latched values of that integration, ``v = sat16(round(T, s))``. The energy is
``E``, the sum of ``v_i^2 + v_q^2`` over the 128 lags, a 40-bit unsigned value.

A log unit gives ``q(x) = 32*e + LOG_TABLE[f]`` for ``x > 0``, where ``e`` is
the position of the leading one and ``f`` the five bits below it (zero-filled
when ``e < 5``). ``LOG_TABLE[f] = floor(32*log2(1 + f/32) + 0.5)``, so
``q(x)`` is close to ``32*log2(x)``. Table 5 gives the results in these units.

==================== ==========================================================
Quantity             Definition
==================== ==========================================================
echo                 ``L2echo = q(E) + 64*s``
reference            ``L2ref = q(L*L) + 64*(1 + n + w)``, from the latched level
difference           ``diff = L2ref - L2echo`` (signed)
isolation            ``gain_at_start + ((diff*1541 + 512) >>> 10)``, clamped to 0 to 65535
echo level           ``((q(E) + 64*s)*1541 + 512) >> 10``, unsigned 16 bits
==================== ==========================================================

The factor ``1541/1024`` converts these units of energy into 1/16 dB, close to
``16 * 10*log10(2) / 32 = 1.5051``.

Zero energy gives an echo level of 0 at any level. With a nonzero level it
also gives the isolation 65535 and sets ``zero_energy`` and ``iso_valid``. A
latched level of 0 gives no new isolation. It leaves the isolation and
``iso_valid`` as they were, sets ``no_level``, clears ``zero_energy`` even when
the energy is zero, and still updates the echo level. Otherwise both flags are
0 and ``iso_valid`` is set, and once set it stays set until a core reset. The
new results, the count of completed integrations (16 bits, wrapping) and a
one-cycle ``iso_fresh`` pulse appear in the same cycle, 143 to 218 cycles after
the swap at 16 lanes. ``iso_fresh`` comes only when no gain change has happened
between the start of the integration and the pulse, and it also comes for the
zero-energy and zero-level cases. A gain change whose new gain word first
appears in the cycle of the pulse does not cancel it, and the pulse then counts
for the release as coming after that change (section 3.6).

The isolation reads low when ``N*W`` is small. Each lag's total also collects
the echo against the probe at the other 127 lags, a pseudo-noise term with
``127/(N*W)`` of the echo's own energy, so the isolation reads about
``10*log10(1 + 127/(N*W))`` dB low. That is 9.5 dB at ``N*W = 16`` and 0.5 dB
at 1,024.

3.4 Growth FFT
--------------

A frame is 64 consecutive in-slot transmit samples. The frame counter restarts
at each slot, so a frame ends on slot sample ``64f + 63``. A memory test that
ends inside a slot restarts it with the first in-slot sample after the test
(interface document, section 8.3). A partial frame at the end of a slot is
discarded. It gives no decision and no ``gain_load``, and it is not work
pending for the FFT's clock gate. The input word is
``re = 2*tx_i`` and ``im = 2*tx_q`` in 16 bits each, packed as ``[31:16] re``
and ``[15:0] im``.

Sample ``n`` of a frame has the index ``i = bitrev6(n)``. It is written to strip
``parity(i)`` at address ``{2'b00, buffer, i[5:1]}``, where ``buffer``
alternates from frame to frame. Each strip holds two frame buffers of 32 words,
so one frame loads while the other is transformed. Butterfly partners differ in
one index bit and so in parity, and each butterfly reads one operand from each
strip and writes both back in place.

Pass ``p`` (0 to 5) pairs ``i0`` with ``i1 = i0 | 2^p`` for every ``i0`` whose
bit ``p`` is 0. The twiddle index is ``k = (i0 mod 2^p) * 2^(5-p)``, and the
Q1.14 twiddle from a 32-entry table is ``wr = floor(16384*cos(2*pi*k/64) + 0.5)``
and ``wi = floor(-16384*sin(2*pi*k/64) + 0.5)``. With the complex product
``bw = b*w`` at full width, each component of the results is
``X0 = (a*2^14 + bw + 2^14) >>> 15`` and ``X1 = (a*2^14 - bw + 2^14) >>> 15``,
one halving and one rounding, and the low
16 bits are kept. After pass 5, bin ``k`` in natural order lies at index ``k``.

The butterfly reads at edge ``t`` and writes back at edge ``t + 6``, which an
assertion in ``odc_butterfly`` checks in each testbench run. Edge ``t + 1``
captures the memory outputs beside the pins and the twiddle. Edge ``t + 2``
holds the eight products of the operand's components with the high and low
bytes of the twiddle, edge ``t + 3`` the full-width complex product, edge
``t + 4`` its sum and difference with the other operand shifted by 14, and edge
``t + 5`` the halved and rounded results. A pass issues its 32 butterflies in
consecutive cycles in a fixed order, and the next pass reads after the last
write.

For the twiddles 1 and ``-j`` (``k`` of 0 and 16), which make up 94 of the 192
butterflies of a frame, the product is the operand itself or its components
swapped with one sign changed. These butterflies take that product by a
multiplexer at edge ``t + 3``, and the multiplier's operands are held at zero
and its product registers are not clocked, so the multiplier switches only
for the other twiddles. The results and the six-cycle timing are the same.

3.5 Growth averages and rise test
---------------------------------

After the last pass the bins are read in order, one every two cycles. Each
bin's power ``P = (re*re + im*im) >> 8`` updates the two averages held in one
64-bit word of ``u_avg`` at the bin's address. Table 6 gives the fields and
their updates.

============ ======= ======== ====================================================
Average      Bits    Fraction Update
============ ======= ======== ====================================================
short        [63:37] 4        ``short += ((P << 4) - short) >>> ks``
long         [36:0]  14       ``long += ((P << 14) - long) >>> kl``
============ ======= ======== ====================================================

The shifts ``ks`` (0 to 4) and ``kl`` (0 to 14), the ratio and the floor are
taken from ``GROWTH_CFG`` and ``RISE_FLOOR`` as the frame's first bin arrives.
The first frame after core reset, and the first frame after ``CTRL.growth_en``
rises, write ``P << 4`` and ``P << 14`` into all bins without reading the
memory. That frame and the next ``settle_frames`` frames make no rise
decision. The seeding write does not depend on the memory's contents, so an
averages memory that starts unknown never reaches a decision. A four-state
simulation checks this over a slot of eight frames after reset.

A bin rises when, with its averages after this frame's update,
``short*16384 > ratio*long`` and ``short > (floor << 4)``, with
``ratio`` the unsigned Q4.4 ``rise_ratio`` and ``floor`` from ``RISE_FLOOR``.
``rise_any`` is the OR over the 64 bins, formed only while ``growth_en`` is 1
and no settling is in progress, and it goes to the gain controller with
``frame_done`` six cycles after the last bin. While ``growth_en`` is 0 the
averages are not updated and ``rise_any`` is 0, and frames still produce
decisions.

3.6 Gain controller
-------------------

Each completed frame gives one decision, and ``gain_load`` pulses for each,
whether or not the word changed. The trigger ``rise_any | low_margin`` is
registered before the loop, where ``low_margin`` is ``iso_valid`` and
``gain > iso_limit``, with the registered ``iso_limit = isolation -
margin_min``. The clamp limits ``min_plus_down = gain_min + step_down`` and
``max_less_up = gain_max - step_up`` are registered as well, so the loop holds
only the compare, the 16-bit subtract or add, and a 3:1 select. Table 7 gives
the decision.

=================== ==================================================================
Condition           New gain word
=================== ==================================================================
``gain_en`` is 0    unchanged
trigger             ``gain_min`` if ``gain < min_plus_down``, else ``gain - step_down``
release allowed     ``gain_max`` if ``gain > max_less_up``, else ``gain + step_up``
otherwise           unchanged
=================== ==================================================================

The release is allowed when at least ``release_frames`` earlier decisions,
with ``gain_en`` at 0 or 1, have passed since the last change, the deciding
frame not counted (a 16-bit saturating count), and an ``iso_fresh`` pulse has
come since then (section 3.3 states how a pulse next to a change counts). A
change clears both, and pulses ``gain_changed`` to the correlator.
A write to the ``GAIN`` register loads the word at once, wins over a decision
in the same cycle, and clears the count and the fresh flag. The gain stage
applies the written value from the next decision's ``gain_load``, and that
decision counts as a change even when neither it nor the write moved the word,
so the integrations refer to the gain that the gain stage applies, and each
starts only after 128 samples sent with it (section 3.2). ``gain_en``, the limits, the steps and ``release_frames`` are
registered together at the end of the ``frame_done`` cycle. ``iso_limit`` is
registered on every cycle, so a new ``margin_min`` reaches a decision one
cycle later than they do (interface document, section 5). The limits are
compared as integers without wrap, so ``min_plus_down`` needs 17 unsigned bits,
and ``max_less_up`` and ``iso_limit`` 17 signed bits.

3.7 Register file
-----------------

The register file on ``core_clk`` holds the settings, the status and the read
paths into ``u_tot_i``, ``u_tot_q`` and ``u_avg``. The register map, the
handshake and its timing are given in the interface document.

4 Memories
==========

The five SRAMs are instances of the PDK's macros behind the wrappers
``odc_sram_sp256x32``, ``odc_sram_dp256x32`` and ``odc_sram_sp64x64``.
``A_DLY`` and ``B_DLY`` are tied to 1, and the BIST inputs serve the memory
test of section 4.1. The
address and enable are registered at edge ``t`` and the read data is captured
at edge ``t + 1`` in a register beside the pins, with no logic in front, because
the read takes about 5.3 ns of the 7.23 ns period at the slow corner. Table 8
lists each memory and the order in which requests are served at each port.

============ =================================== ====================== =====================================================
Instance     Macro                               Content                Port users, first served first
============ =================================== ====================== =====================================================
``u_tot_i``  ``RM_IHPSG13_1P_256x32_c2_bm_bist`` I totals, two halves   drain, estimator reads, register reads
``u_tot_q``  ``RM_IHPSG13_1P_256x32_c2_bm_bist`` Q totals, two halves   drain, estimator reads, register reads
``u_strip0`` ``RM_IHPSG13_2P_256x32_c2_bm_bist`` FFT data, two buffers  butterfly reads and bin reads on port A, butterfly
                                                                        write-back and queued samples on port B
``u_strip1`` ``RM_IHPSG13_2P_256x32_c2_bm_bist`` FFT data, two buffers  as ``u_strip0``
``u_avg``    ``RM_IHPSG13_1P_64x64_c2_bm_bist``  averages of each bin   update, register reads
============ =================================== ====================== =====================================================

On a strip, a read and a write of the same address in one cycle are not
allowed, and the schedule of section 5.4 does not produce one.

The derivative of section 10 builds both strips from
``RM_IHPSG13_2P_64x32_c2``, a 64-word macro without BIST pins, behind the
wrapper ``odc_sram_dp64x32``. This is its one departure from the
specification's memory list, and section 10.1 gives the reason.

4.1 Memory test
---------------

Release 1.4 adds a built-in self-test of the five SRAMs, which runs at
138.24 MHz through the macros' own BIST pins and is started and read through
the register port. The register sequence, the algorithm and the block's
behaviour during a test are given in the interface document, section 8.

A sequencer, ``u_mbist``, sits beside the register file. A collar beside each
memory holds the address counter, the data background, the mask pattern and
the compare: ``u_mbist_tot`` serves both totals memories, which share their
address and enables, and ``u_mbist_strip0``, ``u_mbist_strip1`` and
``u_mbist_avg`` serve the others. The sequencer starts each March element on
the collars with its phase, operation and direction, and each collar returns
done and fail. The first failure is recorded once, in the sequencer, which
takes the failing collar's compared word one cycle after the compare, so the
compared words of all collars (192 bits) run to the sequencer. They are held
at 0 outside a test, and one record in place of one in each collar saves
about 190 flops, which the area budget below needed. The collars drive
``A_BIST_*`` and ``B_BIST_*``, so the functional address, data and enable
paths get no multiplexer. Address and enables come from registers beside the
pins, and ``BIST_DIN`` and ``BIST_BM`` from two pattern registers each (even
and odd bits), fanned out.

The functional capture registers (section 4) also load on a test read, and
strip port B, whose read data the function leaves open, gets capture
registers of its own. A collar compares the captured word one cycle later,
so the read path keeps no logic before its register. The compare inputs are
ANDed with the test-active level, so they do not switch on functional reads.

Each ``A_BIST_CLK`` and ``B_BIST_CLK`` is joined to the clock net of the same
port's ``A_CLK`` or ``B_CLK``, and the layout keeps each pair on one net of the
clock tree wherever the flow moves a memory's clock pins (``make
macro-clock-check``). The Liberty views give the read data an arc from
``A_CLK`` alone and give ``A_BIST_EN`` no timing check, so the test runs at
the functional clock and is timed in ``func``, with no new mode or clock.
The macro clocks are the units' gated clocks, so a registered test-active
level, high from one cycle before ``BIST_EN`` rises to one cycle after it
falls, joins the enables of the correlator, FFT and growth coarse gates. The
sequencer and the collars sit behind a coarse gate of their own, open while
a test runs, while a register access is in progress, and while the core reset
is asserted.

``BIST_EN`` is quasi-static. The macro datasheet, section Operation Tables,
allows no read or write in the cycle before and the cycle after it changes,
with ``MEN`` and ``BIST_MEN`` low. The sequencer therefore starts only when no
unit has work in flight, holds both enables of every port low for a cycle,
switches ``BIST_EN``, and waits a cycle before the first test access, and the
same in reverse at the end. This holds only if ``BIST_EN`` reaches every
memory within one core period, less the setup uncertainty, of the edge that
switches it. No timing check covers these pins, so ``make bist-en-arrival``
reports the latest arrival at each ``?_BIST_EN`` pin of the routed layout at
the slow corner with the late derate and fails above that bound. A core reset clears ``BIST_MEN``, ``BIST_WEN`` and
``BIST_REN`` at once and drops ``BIST_EN`` two core edges later, through the
test's gate, which the reset holds open, so the macro still sees a cycle with
both enables low before the change. The core reset lasts at least 160 ns (22
core cycles, section 7.1 of the interface document). An assertion in each
memory wrapper checks the rule, and two more check that no functional access
comes while ``BIST_EN`` is high and that ``BIST_MEN``, ``BIST_WEN`` and
``BIST_REN`` are 0 outside a test. The typical Liberty view charges each
``BIST_CLK`` edge about 0.3 pJ while ``BIST_REN`` is 1, even with both enables
low, so all three are 0 from reset.

Each element takes one cycle for every access and four more to start it and
drain the compare, and the sequencer adds two cycles at the start and the end
for the switching of ``BIST_EN``. A memory's test length is therefore ``2 +
sum(k * N) + 4 * E`` core cycles, for ``E`` elements with ``k`` accesses per
word. Table 9 gives it for each memory alone and for all five, which run side
by side, so the strips set the total. ``MBIST_CYCLES`` reads these figures in
simulation.

============================ ======== ============= ====== =========
Memories selected            Elements Accesses      Cycles Time (us)
============================ ======== ============= ====== =========
``u_tot_i`` and ``u_tot_q``  16       25 N = 6,400  6,466  46.8
``u_strip0`` or ``u_strip1`` 35       54 N = 13,824 13,966 101.0
``u_avg``                    16       25 N = 1,600  1,666  12.1
all five                     35       54 N = 13,824 13,966 101.0
============================ ======== ============= ====== =========

In shift mode ``scan_en`` opens every gate and the macros are clocked while
their enables come from scan flops. The wrappers therefore AND every ``MEN``
and ``BIST_MEN`` with the inverse of ``scan_en``, and ``BIST_EN`` with the
inverse of ``test_mode``, so no memory sees an access during shift and
``BIST_EN`` is 0 through a whole scan session.

The test logic has a budget of 30,000 um^2 of synthesized cells, because
each 1,555 um^2 adds 0.1 points to the starting utilization of release 1.3's
core. Trial synthesis gives 27,438 um^2 in 1,859 cells, 272 of them flops
(128 in ``u_mbist``, 20 in ``u_mbist_tot``, 53 in each strip collar of which
32 capture port B, and 18 in ``u_mbist_avg``), and five clock gates.

5 Sizes and margins
===================

5.1 Latency
-----------

The specification's limit is 400 cycles (2.9 us) from the cycle ``t0`` that
carries a frame's last sample on ``tx_in_valid`` to that frame's ``gain_load``.
Table 10 follows one frame through the design. Every step has a fixed length,
because the FFT never stalls.

=============================================================== ====================
Event                                                           Cycle
=============================================================== ====================
last sample written into its strip, ``frame_start``             ``t0 + 2``
butterfly ``j`` (0 to 31) of pass ``p`` (0 to 5) issued         ``t0 + 3 + 38p + j``
its write-back                                                  six cycles later
last write-back of pass 5                                       ``t0 + 230``
bin ``k`` read from its strip                                   ``t0 + 231 + 2k``
bin ``k`` on the bin stream (``bin_valid``)                     ``t0 + 234 + 2k``
last bin on the bin stream                                      ``t0 + 360``
``frame_done`` with the frame's ``rise_any``                    ``t0 + 366``
new word in the gain register, ``gain_changed``                 ``t0 + 368``
``gain_load`` with the new ``gain_word``                        ``t0 + 369``
=============================================================== ====================

The latency is 369 cycles, 31 cycles (7.8%) inside the limit, and the
testbench measures 369 cycles in every run. Frames of a continuous slot are
decided every 576 cycles, as the sustained workload measures. A frame takes ``64 * 9 = 576``
cycles to arrive, so its decision is out 207 cycles before the next frame's
last sample, and the two frame buffers are never needed at once by the
transform. ``gain_changed`` in cycle ``t0 + 368`` reaches the first sample
whose valid comes at ``t0 + 367`` or later, which is slot sample ``e + 41``
with its valid at ``t0 + 41*9 = t0 + 369``, and this fixes the restart rule of
section 3.2.

The testbench prints two figures. ``frame_interval_cycles`` is the longest
interval between consecutive ``gain_load`` pulses in the steady state of the
sustained workload, held to 576. ``gain_latency_cycles`` is the longest delay,
over all frames of a run, from a frame's last sample to its ``gain_load``,
held to 400.

5.2 Widths and overflow bounds
------------------------------

The residual components are 14-bit signed, so ``|rs|`` and ``|rd|`` are at most
``2^14``, and each lane adds at most ``2^14`` a sample. Table 11 derives the
stored widths (s for signed, u for unsigned).

====================== ======= ===========================================================
Quantity               Bits    Bound
====================== ======= ===========================================================
lane partial           24 s    ``W * 2^14 <= 256 * 2^14 = 2^22 < 2^23``
lag total              32 s    ``N * W * 2^14 <= 2^8 * 2^8 * 2^14 = 2^30 < 2^31``
rounded total ``v``    16 s    saturated, ``|v| <= 2^15``
energy ``E``           40 u    ``128 * 2 * (2^15)^2 = 2^38 < 2^40``
FFT input              16 s    ``|re|, |im| <= 2 * 8192``, magnitude ``<= 23,171``
FFT data, each pass    16 s    magnitude below 23,177 after six passes (see below)
bin power ``P``        23 u    ``23,177^2 / 2^8 < 2^22``
short average          27 u    ``P << 4 < 2^27``, 4 fraction bits
long average           37 u    ``P << 14 < 2^37``, 14 fraction bits
rise compare           45 u    ``ratio * long < 2^8 * 2^37``, ``short * 2^14 < 2^41``
====================== ======= ===========================================================

The FFT bound follows from the halving. A butterfly output is
``(a +/- b*w) / 2`` with ``|w| <= 1.0000282`` for the rounded table, so its
magnitude is at most the larger input magnitude, plus ``2.8e-5`` of it from the
twiddle and ``0.71`` from rounding both components. Starting from
``2 * 8192 * sqrt(2) = 23,170.5`` the magnitude stays below 23,177 after six
passes, 29% below the 16-bit limit of 32,767. Scaling the input by 4 instead
of 2 would reach 46,341 and overflow, so ``<< 1`` is the largest input scaling
that is safe. The power then fits 22 bits, and the 23-bit field keeps one bit
spare.

Both sides of the rise compare are in units of ``2^-18``, because ``short``
carries 4 fraction bits and is multiplied by ``2^14``, and the product of
``ratio`` and ``long`` carries 4 + 14 fraction bits. The compare is made at 45
bits.

The averages carry as many fraction bits as their largest shift, 4 for
``ks <= 4`` and 14 for ``kl <= 14``. An update moves an average by
``floor(diff / 2^k)`` in its fraction units. A positive difference of one
unit of ``P`` is ``2^4`` or ``2^14`` of those units, and after a shift of at
most 4 or 14 it is still at least 1, so an average never stalls more than one
unit of ``P`` below its input. With integer averages a long shift of 8 can stall
up to 255 units below, for example at 173 for a steady power of 300. A negative
difference always moves the average, and it never passes below its input, so
neither average underflows.

5.3 Rounding of the totals
--------------------------

An echo as strong as the full probe (unit echo gain, ``L = 255``) adds
``2L = 510`` to the I sum of its lag in every sample, so its total is
``510 * N * W``. Rounding at ``s = max(0, log2(N*W) - 6)`` divides this by
``N*W / 64`` when ``N*W >= 64``, which gives at most ``510 * 64 = 32,640``
below the 16-bit limit of 32,767. For ``N*W < 64`` no rounding is done and the
value is at most ``510 * 32 = 16,320``. Only echoes stronger than the probe
saturate.

One step of ``v`` is then 1/64 of a per-sample echo unit for every ``N*W`` of
64 or more, so a weak echo keeps the same resolution at every integration
length. A fixed rounding at bits 31 to 16 would lose an echo 36 dB below the
probe at ``N = 16``, ``W = 256``, and would round all totals of ``N = 1``,
``W = 64`` to 0. The log unit adds ``64*s`` back, the ``2s`` powers of two
that the rounding took from the energy.

5.4 Memory schedules
--------------------

The drain of one window holds each totals memory for ``2*LANES + 2`` cycles (a
read and a write for each lag, and two pipeline cycles). It starts seven cycles
after the window's last sample, and it must end before the next window moves
into the holding bank ``C*W`` cycles later. The shortest window is
``9 * 16 = 144`` cycles. Table 12 gives the figures for each lane count.

========= ======= ======= ========= ========= ================ ==============
``LANES`` Windows Drain   Last      Spare     Longest totals   Shortest
          ``S``   cycles  total     cycles    read wait,       integration,
                          written             cycles           cycles
========= ======= ======= ========= ========= ================ ==============
8         16      18      26        126       169              2,304
16        8       34      42        110       201              1,152
32        4       66      74        78        265              576
========= ======= ======= ========= ========= ================ ==============

The last total is counted from the valid cycle of the window's last sample,
and the shortest integration has ``N = 1`` and ``W = 16``.

The estimator needs 128 read cycles on both totals memories, and it starts
when the final drain of an integration has ended and the halves have swapped.
The next integration starts at the window boundary that ends the last window
or later (interface document, section 2.3), so its first drain comes one window
or more after the final one. With ``W = 16`` that can be 144 cycles, less than
the final drain and the estimator together, and one drain can fall inside the
estimator's reads. The drain after that comes 288 cycles or more after the
final one, when the estimator has finished. A later start only delays these
drains. A register read of a total therefore waits at most for two drains, the
estimator and five cycles of its own pipeline,
``128 + 2*(2*LANES + 2) + 5 = 4*LANES + 137`` cycles. The longest wait
measured in simulation at 16 lanes is 167 cycles. The finished half stays
unchanged for at least one integration, at least 576 cycles, so the estimator
always reads a complete half.

On the strips, pass ``p`` issues butterfly ``j`` in cycle
``frame_start + 1 + 38p + j`` and writes it back exactly six cycles later, so a
pass takes 38 cycles and six take 228. Each address is read once and written
six cycles later within a pass, and the next pass reads only after the last
write, so no address is read and written in one cycle. Port B is busy for 32
cycles of each pass and free in its first six. Samples arrive at least nine
cycles apart, so at most four arrive while port B is busy, and the six free
cycles write them all. The highest occupancy of the six-entry queue is four, measured
in simulation, so no sample waits more than 32 cycles and the FFT never
stalls. Sample writes go to the loading buffer and the transform works on the
other one, so the two never share an address, and address bits 7 and 6 of both
strips are always 0. The bin reads use port A after the last pass.

On ``u_avg`` the read of bin ``k`` comes one edge after the bin is registered
and its write three edges after that. Reads therefore fall on odd and writes
on even cycles of the two-cycle bin rhythm, and the 64 bins keep the port busy
for 128 consecutive cycles of each frame. A seeding frame writes without
reading. A register read of the averages takes a free cycle, so it waits at
most 128 cycles plus four pipeline cycles, 132 cycles, and the longest wait
measured in simulation is 130 cycles. It always returns a word written by a
complete update.

The register port adds these waits to its access time, as given in the
interface document, section 3.

6 Test and clock gating
=======================

Every flop of the design is a scan flop (``sg13g2_sdfrbpq_1`` or
``sg13g2_sdfrbp_1``) in one of eight chains of 658 or 659 flops, stitched in
placement order after a first global placement. The 88 spare flops of the
layout, which have no function until a metal-only change gives them one, are
in no chain. The 90 ``cfg_clk`` flops head one chain behind a lockup
latch. In shift mode ``scan_en`` and ``test_mode`` are high and both clocks run
at 40 ns.

Clock gates are ``sg13g2_slgcp_1`` cells behind ``odc_clock_gate``, in two
levels, with ``scan_en`` on the test enable of each gate. Six coarse gates
sit next to the clock root. Every one of them is enabled while the core reset
is asserted, so the unit clocks run through a reset and every pipeline sees it
on a clock edge. All of them are also enabled by ``reg_busy``, a register
access in progress, and all but the register file's and the memory test's
gates by the registered slot input ``slot_q``. The correlator, FFT and growth
gates are also enabled by the memory test's test-active level (section 4.1).
The transmit and correlator gates are enabled by ``tx_in_slot`` itself as well, because a slot may rise in the cycle of its
first valid, and the west and south input registers behind those gates must
take that sample on the next edge. Table 13 gives their further enables.

============================ =============================================================
Coarse gate                  Further enables
============================ =============================================================
transmit path and probe      the transmit pipeline holds an in-slot sample
correlator and estimator     a window, drain, estimate or totals read is unfinished, or the
                             growth unit or the gain controller is busy
FFT                          a frame is loading, in the transform or in the bin stream
growth averages and gain     the growth unit, the gain controller, the correlator or the
                             FFT is busy
register file                none
memory test                  a test runs, or is switching ``BIST_EN``
============================ =============================================================

The correlator and the gain controller exchange ``gain_changed`` and
``iso_fresh``, so each one's gate stays open while the other works, and the
growth gate opens for the FFT's bin stream. Below the coarse gates, each
pipeline stage and register group has a fine gate enabled by the stage's
valid, and control registers that would otherwise load in every cycle (the
correlator's window, drain and estimate control, the estimator's state, the
gain controller's limits and pipeline, the FFT's counters and the growth
unit's valid flags) have fine gates enabled only when their value can change.
Synthesis gives 92 clock gates, six coarse and 86 fine, and 5,265 flops at 16
lanes. Only the slot input register, the synchronizers, the reset
synchronizers and the handshake registers, 27 flops (12 on ``core_clk`` and 15
on ``cfg_clk``), sit outside every clock gate, so 99.5% of the flops are gated.
During the other direction's slots, with no work pending, only the root, the
five coarse-gate latches and those flops receive clock edges.

The specification's idle limit is a standard-cell power of at most 14% of full
load with the clock running at the root, and at least 90% of flops behind clock
gates. The idle ratio is budgeted in clock events per core cycle, the edges
that reach flop clock pins and gate latches.

At full load the lanes clock one cycle in nine, the butterfly 228 and the growth
unit 136 of the 576 cycles of a frame, so about 16% of the ``F = 4,993`` flops
clock in an average cycle, together with the 82 fine-gate latches and the tree
below the coarse gates. With fine gates alone an idle cycle still clocks the
whole tree and those latches, by the review's estimate about 7 pJ against about
43 pJ at full load (16%), or 29% with 5% of flops ungated. With the coarse
gates an idle cycle clocks the root buffers, five latches and twelve flops on
``core_clk``, so the clock-event ratio is about
``(15 + root) / (0.16 F + 87 + tree)``, about 2% before the root's share, and
data switching, which is absent when idle, widens the margin further.

The layout adds 44 spare clock gates with their enables tied low, and the
88 spare flops behind them. From release 1.4 on, the gates hang on the memory
test's gated clock, which is stopped in operation, so the spare groups draw
no clock power. In release 1.3 they hung on the ungated tree, and their clock
pins and the branches that reached them were clocked in every cycle, idle or
not, for 0.35 mW.

Measured on the final netlist at the typical corner, with the idle run and the
sustained workload and the project's own ratio script, the idle standard-cell
power of release 1.4 is 3.88% of full load, and 99.50% of the flops are gated
(run r21). It was 8.11% in release 1.3 (run r19), whose spare gates hung on
the ungated tree, and 3.88% in release 1.2 (run r17).

7 Area and outline
==================

The SRAM sizes come from the PDK's LEF views. Table 14 adds them up, with a halo
of 20 um on every side.

=================================== ===== =================== ========= ==================
Macro                               Count Size (um)           Area      Area with halos
                                                              (um^2)    (um^2)
=================================== ===== =================== ========= ==================
``RM_IHPSG13_1P_256x32_c2_bm_bist`` 2     416.64 x 118.78      98,977   145,011
``RM_IHPSG13_2P_256x32_c2_bm_bist`` 2     702.83 x 136.97     192,533   262,917
``RM_IHPSG13_1P_64x64_c2_bm_bist``  1     784.48 x 64.36       50,489    86,043
total                               5                         341,999   493,971
=================================== ===== =================== ========= ==================

The starting utilization is the synthesized standard-cell area and the macros
together over the core area, the layout's own utilization figure. The core for
the specification's 52% is therefore ``A_core = (A_cells + 341,999 um^2) /
0.52``. The outline is a rectangle of 1.5:1, long along the west-to-east data
flow, and the die adds a margin of about 10 um on every side for the pins and
the ends of the power straps.

The lane count was set by trial synthesis and placement of the full RTL at
each allowed value, with scan flops, stitching, port buffers and repair.
Table 15 gives the placed standard cells of each, from the run records in
runs/.

========= ============ ============== ==============
``LANES`` Placed cells Die (um)       From 32,000
========= ============ ============== ==============
8         27,007       1477 x 990     -15.6%
16        31,632       1549 x 1040    -1.2%
32        41,094       1684 x 1130    +28.4%
========= ============ ============== ==============

Sixteen lanes come nearest to 32,000 placed cells. Table 16 gives the figures
of the trial placement at 16 lanes (run r02). The final layout's figures are in
the run records.

========================================== ==========================
Figure                                     Value
========================================== ==========================
standard cells after synthesis             28,103 (466,532 um^2)
flops and clock gates                      4,951 and 71
placed standard cells                      31,632 (563,326 um^2)
core                                       1529.3 x 1016.8 um (1.50:1)
die                                        1549.4 x 1039.5 um
utilization at the start                   52.0%
utilization after scan and repair          58.3%
========================================== ==========================

Releases 1.2 and 1.3 keep the die and pins of release 1.1, so their starting
utilization is that of their own synthesized cells (475,785 and 475,965 um^2)
and the macros in the same core, 52.6% for both. The spare cells of release
1.3 come in at placement. Release 1.4 keeps the same die and pins and adds
the memory test, 27,438 um^2 of synthesized cells against its budget of
30,000 um^2, so it starts at 54.4% (503,403 um^2 of cells), 2.4 points above
the specification's 52% for a new outline. At global route 54 gcell edges
exceed their adjusted capacity, by 104 tracks in all, and 48 edges by 92
tracks after timing repair, each with free tracks left, against 19 edges and
19 tracks in release 1.3. They lie in the butterfly band between the strips,
where the strip collars and the port B capture registers sit, and detailed
routing ends with no violation.

The macros with their halos, cut at the core edge, take 0.449 mm^2 of the
1.555 mm^2 core, which leaves 1.106 mm^2 for 0.467 mm^2 of synthesized cells,
a density of 42% outside the macros at the start.

8 Floorplan
===========

Data flows from west to east. The FFT and the growth unit take the west half,
the correlator and the transmit output take the east half, and the register
file, the gain controller and the clock entry take the centre of the north
edge. Each SRAM has its signal pins along one long edge, which faces south in
R0 and north in MX, and that edge faces the logic that uses it. Table 17 places
the macros.

============== ======= =========== ====================================================
Instance       Half    Orientation Placement
============== ======= =========== ====================================================
``u_strip0``   west    R0          above the butterfly band, pins facing south
``u_strip1``   west    MX          below the butterfly band, pins facing north, back on
                                   the south core edge
``u_avg``      west    R0          along the north core edge, pins facing south, growth
                                   logic between it and ``u_strip0``
``u_tot_i``    east    R0          above the drain engine and estimator, pins facing south
``u_tot_q``    east    MX          below the drain engine and estimator, pins facing north
============== ======= =========== ====================================================

The two strips face each other across the butterfly band, and because one is
mirrored, bit ``k`` of both strips lines up across the band. The lanes sit below
``u_tot_q``, near the residual pins on the south edge. The probe injector and
the output registers sit at the east edge. A macro's back lies against the core
edge, against another macro's back, or faces a full region of logic, so no thin
rows are left behind it. The halo is at least 20 um wherever a macro faces
logic.

The widest macro, ``u_avg``, needs ``784.48 + 20 + 20 = 824.5 um``, 54% of the
core width, so the west half is set by it. The east half needs
``416.64 + 40 = 456.6 um`` for the totals memories, and the rest of its width
takes the probe injector and output registers. Vertically the west half
uses ``136.97 * 2 + 64.36 = 338.3 um`` of macros plus the butterfly band and the
growth logic.

Table 18 places the pins on the edge that faces their partner on the chip. Port
timing budgets are given in the interface document.

========== =========================================================================
Edge       Ports
========== =========================================================================
west       ``tx_in_i[13:0]``, ``tx_in_q[13:0]``, ``tx_in_valid``, ``tx_in_slot``
east       ``tx_out_i[13:0]``, ``tx_out_q[13:0]``, ``tx_out_valid``
south      ``res_in_i[13:0]``, ``res_in_q[13:0]``, ``res_in_valid``
north      ``gain_word[15:0]``, ``gain_load``, the register port, the clocks and resets,
           ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
========== =========================================================================

The input and output registers of each stream are placed next to their pins.
The residual sums, the window select and the first-sample flag are registered
again for each group of four lanes, and synthesis keeps these copies, so no
net fans out to every lane. Each strip has its own read address register.

The memory test's cells are placed by their connections, with no fence. The
sequencer lands in the centre of the core, west of the register file and
south of ``u_avg``'s east end, the strip collars and the port B capture
registers in the butterfly band, and the totals collar at the west end of
the totals memories' pin edges. ``make test-picture`` marks their registers
on the final layout.

9 Power grid
============

Signals use Metal1 to Metal5. The grid uses Metal1, Metal5 and TopMetal1, and
TopMetal2 is left to the chip. Table 19 describes the layers.

============ =========== ==========================================================
Layer        Direction   Use
============ =========== ==========================================================
Metal1       horizontal  row rails, each shared by the two rows on either side
Metal5       horizontal  VDD and VSS straps over each macro, crossing its Metal4
                         supply pins
TopMetal1    vertical    VDD and VSS straps over the whole core, the block's supply
                         pins, joined by the chip from TopMetal2
============ =========== ==========================================================

The rails reach TopMetal1 through via stacks at every crossing, and the Metal5
straps reach TopMetal1 where they cross it. The macros' Metal4 supply pins run
upright over the full height of the macro for ``VSS!``, and in two segments for
``VDD!`` (periphery, near the pin edge) and ``VDDARRAY!`` (array), both joined
to VDD. The shortest segment is the ``VDDARRAY!`` pin of ``u_avg``,
``64.36 - 45.465 = 18.9 um`` long. The Metal5 straps over a macro therefore
come in VDD and VSS pairs at a pitch no larger than 18.9 um less the strap
width, so that each segment of each macro is crossed in either orientation.

The specification's limit is a static drop of 3% on each rail, shared between
the block and the chip, because their drops add. The block's share is measured
with the sources at the points where the chip's TopMetal2 straps cross the
block's TopMetal1 pins, and the split is stated in the integration notes. The
TopMetal1 straps are 2.2 um wide, in pairs every 75.6 um.

For an estimate, take a block current of 20 mA, spread evenly over the 21 VDD
straps of 1,017 um. That is about three times the 5.5 mA drawn by the
review's 43 pJ a cycle at 138.24 MHz and 1.08 V, which leaves room for the
SRAMs. A TopMetal1 strap (0.021 ohm/sq, 9.5 mohm/um, 9.7 ohm in all) fed from
one end only then drops ``I * R / 2 = 0.95 mA * 9.7 ohm / 2 = 4.6 mV``, 0.43%
of 1.08 V. A rail segment of 75.6 um between straps (0.44 um
wide, 0.135 ohm/sq, 0.31 ohm/um) fed from both ends drops below 0.1 mV. These
are estimates, and the static drop from the sustained workload's activity is
kept in runs/.

10 Derivative with 64-word FFT strips
=====================================

Each FFT strip holds two frame buffers of 32 words (section 3.4), so the
transform uses 64 of each strip's 256 words, and address bits 7 and 6 of both
strips are always 0 (section 5.4). The derivative is a build-time
configuration of the same design, as ``LANES`` is, for a chip that wants a
smaller and cooler detector with the same function. Its two strips are the
kit's ``RM_IHPSG13_2P_64x32_c2`` (702.83 x 74.87 um) in place of
``RM_IHPSG13_2P_256x32_c2_bm_bist`` (702.83 x 136.97 um). The block of
sections 1 to 9 is the reference configuration. Release 1.5 was the first
derivative, and releases 1.7 and 1.8 lay it out again inside release 1.5's
die and pins.

10.1 Configuration
------------------

The Verilog define ``ODC_STRIP64`` selects the derivative. It sets the
top-level parameter ``STRIP_WORDS`` to 64 in place of 256, and the parameter
reaches the strip wrappers, the memory test and the register file. ``make
STRIP_WORDS=64`` passes the define to synthesis, simulation and the
equivalence check and builds in ``build/odc_strip64``, while the default,
``STRIP_WORDS=256``, builds the reference configuration in ``build/odc``.
Both are built from one tree by the same RTL, testbench, constraints and flow.

The derivative's RTL differs from release 1.4's only in the strip wrappers
(``odc_sram_dp64x32`` in place of ``odc_sram_dp256x32``), the memory test's
handling of the strips, and one read-only register. Every other memory, unit,
port, clock, mode, constraint and register stays, and ``LANES`` stays 16.
``A_DLY`` and ``B_DLY`` are tied to 1 on the new macro as well.

The specification puts the FFT in two 256x32 two-port SRAMs (Reuss-ODC block
implementation specification, section Function). The derivative departs from
that memory list, and only there, because the transform uses 64 of each
strip's 256 words (finding R28 of the design review). The frame buffers, the
strip schedule of section 5.4, the six-cycle butterfly, the latency of 369
cycles and every output are the same in both configurations.

The ID word reads the same in both configurations (0x0DC1_1810 in release
1.8), because its version field names the function release. The
read-only register ``CONFIG`` at address 0x020 names the derivative. In the
reference configuration that address is unmapped and reads 0, as in release
1.4, and no case of the testbench reads it as an unmapped address. Table 20
gives its fields.

======= ============== ========= ===========================================
Bits    Field          Reference Derivative
======= ============== ========= ===========================================
[7:0]   strip words    0         0x40
[15:8]  revision code  0         0x01 in release 1.5, from eight pairs of tie
                                 cells that a metal-only change can set
[19:16] sample cycles  0         0 (the speed grade's field, section 11.3)
[31:20] unused         0         0
======= ============== ========= ===========================================

The derivative therefore reads ``CONFIG`` = 0x0000_0140, and the ID word and
``CONFIG`` together name the design (finding R30). The register map is in the
interface document, section 4.

10.2 Strip wrapper
------------------

The 64x32 macro has no BIST pins and no bit mask. Its wrapper therefore puts a
two-way select in front of every functional input of both ports (``ADDR``,
``DIN``, ``MEN``, ``WEN`` and ``REN``), 41 inputs a port and 164 selects in
the two strips. The select is switched by the memory test's ``BIST_EN``
register, which rises one cycle after the test-active level and falls one
cycle before it, and it is held off while ``test_mode`` is high, as
``BIST_EN`` is on the other memories (section 4.1). Like ``BIST_EN``, the
select changes only after a cycle with both ports' ``MEN`` low, and the next
access waits a cycle. Table 21 gives each input on either side of the
select.

========== ======================================= ===========================
Input      Functional side                         Test side
========== ======================================= ===========================
``A_ADDR`` butterfly and bin read address, bits    collar address
           5:0
``A_DIN``  0                                       collar pattern
``A_MEN``  read enable                             collar's port A enable
``A_WEN``  0                                       collar's write enable
``A_REN``  1                                       collar's read enable
``B_ADDR`` write address, bits 5:0                 collar address
``B_DIN``  butterfly write-back and queued samples collar pattern
``B_MEN``  write enable                            collar's port B enable
``B_WEN``  1                                       collar's write enable
``B_REN``  0                                       collar's read enable
========== ======================================= ===========================

``WEN`` and ``REN`` keep release 1.4's static values in operation (port A
reads, port B writes), and ``MEN`` alone marks an access. This is because the
power check weighs ``MEN``, ``WEN`` and ``REN`` as independent of one another
(finding R29). With ``B_WEN`` following the writes, high on 224 of 576 cycles,
it would charge a write on about 0.15 of the cycles in place of 0.39 and read
about 1.5 mW low for each strip. On the test side the collar drives all five
inputs, so either port can write and read (finding R26). The strip collars
hold their address, pattern and enables at 0 outside a test and between
elements, so the test side of the select stands still in operation.

Each ``MEN`` is ANDed with the inverse of ``scan_en`` after the select, so no
strip sees an access during shift, whichever side the scan flops select.
Assertions in the wrapper check, in every run, that neither port's ``MEN`` is
high in the cycle before or after the select changes, that no port has
``MEN``, ``WEN`` and ``REN`` high together, that no functional access comes
while the select is on, that the test side is at rest outside a test, and
that functional addresses stay in the low 64 words.

Every path through the select ends on a macro pin with a Liberty check, so it
is timed in ``func`` with no exception. The 64x32 macro's setup and hold
tables equal the 256x32 macro's, and its clock-to-output is slightly shorter.
The butterfly's read address and write data paths gain one select level, and
the six-cycle butterfly and the one-cycle gain loop stay.

10.3 Memory test
----------------

The strips are tested through the select at 138.24 MHz by the same sequencer,
collars and registers. Each strip port gets March C- on the solid and on the
checkerboard background, and the cross-port pass follows, all over 64 words.
The macro has no mask, so the strips have no bit-mask pass. When the totals
memories or the averages memory are selected, the bit-mask pass on port A
still runs for them and the strips wait, and the bit-mask pass on port B
never runs. A strip's failure address is six bits wide. Because the select
is held off under ``test_mode``, a test under ``test_mode`` fails on every
selected memory, the strips included, as in release 1.4.

The length follows the rule of section 4.1, ``2 + sum(k * N) + 4 * E`` core
cycles. Table 22 gives it for each memory alone and for all five, as the
reference model computes it, and ``MBIST_CYCLES`` reads the same figures in
simulation of the derivative's RTL. With all five selected, the totals
memories now set the length.

============================ ======== ================== ====== =========
Memories selected            Elements Accesses           Cycles Time (us)
============================ ======== ================== ====== =========
``u_tot_i`` and ``u_tot_q``  16       25 x 256 = 6,400   6,466  46.8
``u_strip0`` or ``u_strip1`` 27       44 x 64 = 2,816    2,926  21.2
``u_avg``                    16       25 x 64 = 1,600    1,666  12.1
all five                     31       25 x 256 + 24 x 64 8,062  58.3
                                      = 7,936
============================ ======== ================== ====== =========

The derivative's cases reset the core in mid-test inside the strips' port B
and cross-port passes, at points taken from the model's pass boundaries, and
the case generator checks that the test is busy at each (finding R27).

10.4 Outline and floorplan
--------------------------

The derivative has an outline of its own, drawn by the rule of section 7. The
core is a rectangle of 1.5:1, long along the data flow, at 52% starting
utilization of the synthesized cells and the five memories, and the die adds
a margin of 10 um, rounded up to whole sites (10.08 um) at the sides and to
whole rows (11.34 um) at the top and bottom. Table 23 adds up the memories.

=================================== ===== =================== ========= ==================
Macro                               Count Size (um)           Area      Area with halos
                                                              (um^2)    (um^2)
=================================== ===== =================== ========= ==================
``RM_IHPSG13_1P_256x32_c2_bm_bist`` 2     416.64 x 118.78      98,977   145,011
``RM_IHPSG13_2P_64x32_c2``          2     702.83 x 74.87      105,242   170,658
``RM_IHPSG13_1P_64x64_c2_bm_bist``  1     784.48 x 64.36       50,489    86,043
total                               5                         254,708   401,712
=================================== ===== =================== ========= ==================

The core is therefore ``A_core = (A_cells + 254,708 um^2) / 0.52``, with its
height snapped down to whole rows and its width to whole sites. With release
1.4's 503,403 um^2 of synthesized cells it gives a core of 1483.2 x 982.8 um
and a die of 1503.4 x 1005.5 um, about 1,512,000 um^2, 6% below release
1.4's 1,611,142 um^2. The derivative's own synthesis gives 501,998 um^2 of
cells, so its core is 1480.80 x 982.80 um and its die 1500.96 x 1005.48 um,
1,509,185 um^2 and 6.3% below release 1.4's (run r23). The sign-off holds
the die to at most 1,530,585 um^2, 5% below release 1.4's. Later layouts of
the derivative keep release 1.5's die and pins, so that a chip keeps its
site, and release 1.7 starts at 52.1% of that core (run r27).

The floorplan follows section 8. The strips, now 74.87 um high, face each
other across the butterfly band in the west half, the averages memory lies
along the north edge, and the totals memories face each other in the east
half above the lanes. The west half's macros take ``74.87 * 2 + 64.36 =
214.1 um`` of its height in place of 338.3 um.

Every port keeps its edge and its order along that edge (Table 18), and the
pins of each group keep their spacing. Each group moves with the feature that
it faces: the west and east pins with the butterfly band, the south pins with
the middle of the core, and the north pins with the gap between ``u_avg`` and
the totals memories and with the totals memories' east side.

The power grid is that of section 9, with TopMetal1 pairs every 75.6 um. The
strips' shortest supply segment, the ``VDDARRAY!`` pin of 21.5 um, is longer
than ``u_avg``'s 18.9 um, so the Metal5 strap pitch over the macros stays. The
static drop run takes its feed points from the derivative's own layout.

10.5 Power
----------

Each strip takes 224 reads, 224 writes and 352 idle edges a frame in the
sustained workload. The typical Liberty view charges the 64x32 macro 20.4 pJ a
read and 26.5 pJ a write, against 26.0 pJ and 33.4 pJ for the 256x32 macro.
At release 1.4's static ``WEN`` and ``REN`` a 64x32 strip therefore draws
about 2.62 mW against 3.26 mW, the idle edges (about 0.11 mW a strip)
included. Release 1.4's 18.66 mW less twice the difference gives about
17.4 mW for the derivative, before the cost of the selects and their hold
buffers.

The derivative's power goal is at most 17.70 mW at the typical corner in the
sustained workload, measured by the same power check that gave release 1.4's
18.657 mW (run r21), and so at least 5% below it. The idle limits of section
6 apply unchanged. The power table lists each strip's internal power
beside the figure that 224 reads, 224 writes and 352 idle edges a frame give
from the Liberty energies.

The spare groups (at least 1% of the standard cells, near every unit), the
revision code and the metal-only ECO stage carry over to the derivative. A
metal-only change of the derivative sets its revision code in ``CONFIG``.

10.6 Verification and build
---------------------------

The testbench and its cases are locked. Every locked case applies to the
derivative unchanged, except the memory-test cases whose words depend on the
strips' size, which the derivative replaces by cases of its own from the same
generator (``mbist_run_strip64`` and the like). Every derivative case reads
``CONFIG``. The fault bench gets a model of the 64x32 macro with every fault
class but the masked bit, and the scan shift through every chain checks that
no memory is accessed.

Releases 1.4 to 1.7 are rebuilt to their manifests from frozen copies of
their RTL under ``release/1.4``, ``release/1.6`` and ``release/1.7`` (``make
release-1.4`` to ``make release-1.7``). The derivative has its own build
folder, sign-off run (a variant of the block's, so the same limits apply),
views in ``build/odc_strip64/views`` and, for release 1.8, manifest
``release/1.8/manifest_strip64.txt``.

11 Speed grade at 153.6 MHz
===========================

A chip whose clock plan takes the core clock from its 30.72 MHz reference
times five runs the block at 153.6 MHz (6.5104 ns) and still delivers the
15.36 MS/s stream, one sample every ten core cycles. The speed grade is a
build-time configuration of the reference configuration for such a chip. It
keeps release 1.4's function and cycle behaviour at every port, and it is to
be closed at 153.6 MHz inside release 1.4's die of 1549.92 x 1039.50 um and
with its pins, so that a chip can place either grade in the same site.

Its cadence is qualified in this specification, the reference model and
every testbench (run r25), and it has a build and a sign-off configuration
of its own. Release 1.6 was the first grade, closed at 153.6 MHz inside
release 1.4's die and pins (run r26), and releases 1.7 and 1.8 lay it out
again there (runs r27 and r28).

11.1 Cadence
------------

Within a slot the chip delivers a sample every ``C`` core cycles, where ``C``
is 9 or 10, fixed by its clock plan and constant while the block is out of
reset (interface document, section 2.1). The valid strobes stay at least
``C`` cycles apart, and the other rules of that section hold unchanged. The
function needs no RTL change for ``C = 10``.

Every figure of sections 1 to 9 that is counted in cycles and does not depend
on ``C`` holds for the grade. Table 24 gives those that do.

================================================ =============== =============== =======
Figure                                           ``C = 9``       ``C = 10``      Section
================================================ =============== =============== =======
frame interval, ``64*C`` cycles                  576             640             5.1
frame interval in time                           4.167 us        4.167 us        5.1
decision ahead of the next frame's last sample   207 cycles      271 cycles      5.1
first slot sample that a gain change reaches     ``e + 41``      ``e + 37``      3.2
lanes clocked at full load                       one cycle in 9  one cycle in 10 6
shortest window, ``16*C`` cycles                 144             160             5.4
spare cycles of a drain at 8, 16 and 32 lanes    126, 110, 78    142, 126, 94    5.4
shortest integration at 8, 16 and 32 lanes       2,304, 1,152,   2,560, 1,280,   5.4
                                                 576             640
queue entries used at strip port B, at most      4 of 6          4 of 6          5.4
================================================ =============== =============== =======

A gain change in cycle ``t0 + 368`` reaches the first sample whose valid
comes at ``t0 + 367`` or later. At ten cycles a sample, that is slot sample
``e + 37``, with its valid at ``t0 + 370``. Window boundaries fall on
multiples of 16 slot samples, so for a frame that ends on slot sample
``64f + 63`` (section 3.4), ``e + 37`` and ``e + 41`` lie in the same window
for every ``W``, and the restart discards the same window at either cadence.

The FFT input queue and the correlator's drain each gain one free cycle a
sample. Strip port B is busy for 32 cycles of each pass, and samples ten
cycles apart still arrive at most four times in that span, so at most four
of the queue's six entries are used. The drain of a window keeps its length
of ``2*LANES + 2`` cycles, and the shortest window grows by 16 cycles. The
longest waits of register reads in section 5.4 (``4*LANES + 137`` cycles for
a total and 132 for an averages word) are bounds that hold at either cadence.

Every step of Table 10 is counted from the valid cycle of the frame's last
sample, and none waits for a later sample, so the latency to ``gain_load`` is
369 cycles at either cadence and does not depend on ``C``. The limit of 400
cycles is 2.60 us at 153.6 MHz, inside the 2.9 us that it gives in the
reference configuration, and 369 cycles are 2.40 us. The grade's testbench
runs hold the latency to 400 cycles and the frame interval to 640.

11.2 Clocks and timing
----------------------

Table 25 gives the grade's clocks. The uncertainties, the 5% OCV and the
corners are those of section 2.

============ ====== ============ ===============================================
Clock        Mode   Period       Use
============ ====== ============ ===============================================
``core_clk`` func   6.5104 ns    153.6 MHz, ten cycles a sample, all units, memories and the register file
``cfg_clk``  func   40 ns        25 MHz, asynchronous, the register port's boundary registers only
``core_clk`` shift  40 ns        scan shift, with ``scan_en`` and ``test_mode`` high
``cfg_clk``  shift  40 ns        scan shift
============ ====== ============ ===============================================

The held address, write data and read data of the register port's crossings,
and the release paths of the asynchronous resets, carry a maximum delay of
6.5 ns, one core period, in place of 7.2 ns. The grade's functional
constraints set the period and this bound and take everything else from the
reference configuration's.

The port budgets of the interface document, section 1, stay in nanoseconds,
because the logic and wires of the neighbours set them. The block therefore
keeps less of each period after its inputs and before its outputs, as Table
26 shows before the uncertainty is taken. The register port keeps its budget
of 20 ns on ``cfg_clk``.

============ ===== ========== ==================== ====================
Ports        Edge  Budget     Left at 7.2338 ns    Left at 6.5104 ns
============ ===== ========== ==================== ====================
``tx_in_*``  west  in 2.9 ns  4.3 ns               3.6 ns
``res_in_*`` south in 2.9 ns  4.3 ns               3.6 ns
``tx_out_*`` east  out 3.6 ns 3.6 ns               2.9 ns
``gain_*``   north out 3.3 ns 3.9 ns               3.2 ns
============ ===== ========== ==================== ====================

The memory read is the limiting path. The slow Liberty view of the two-port
256x32 macro gives 5.25 to 5.57 ns from ``A_CLK`` to ``A_DOUT`` over its
slew and load table, about 5.85 ns with the 5% derate, and the single-port
macros give 5.13 to 5.46 ns. The period less 0.22 ns of uncertainty, the
derated read and at least 0.13 ns of setup at the capture flop leaves about
0.3 ns for the wire, the flop's load and the clock skew between macro and
flop, against about 1.0 ns at 138.24 MHz.

The closure is therefore planned with one capture flop for each memory
output bit against its pin, with no buffer between them, and with the
readers fanned out after that flop. The memories' clock pins are to be
clocked early by as much as the stage after the capture flop can give. The
trial layouts of run r25 give the slack of the read paths and of the stages
after them. Placed and repaired at 6.5104 ns with release 1.4's floorplan,
the block meets timing with +0.047 ns at strip 0's next stage. With the
capture registers at the pins and the memory clocks two buffer stages
early, which the flow does alone, the strip reads keep +0.49 ns, their next
stage +0.28 ns and the block +0.28 ns. Release 1.4's layout timed at the
grade's period misses by 0.08 ns at the strips' next stage. The capture
placement and the early memory clocks are the grade's flow. In release 1.6
every one of the 256 memory output bits drives its capture registers with no
buffer, the strips' reads keep +0.40 and +0.38 ns, their next stage +0.27
and +0.21 ns, and the block +0.196 ns of setup and +0.073 ns of hold
(run r26). No register change was needed.

11.3 Configuration and build
----------------------------

The Verilog define ``ODC_153MHZ`` selects the grade. ``make SPEED_GRADE=153``
passes it to synthesis, simulation and the equivalence check and builds in
``build/odc_153mhz``, while the default, ``SPEED_GRADE=138``, builds the
configurations at 138.24 MHz. The grade exists for the reference
configuration alone, so ``STRIP_WORDS`` stays 256, and the build refuses the
two switches together.

Registers that the closure moves, adds or duplicates for timing are placed
behind the grade's switch, so that a closure step of the grade never changes
the state of the other configurations (finding R32 of the design review).
The RTL of releases 1.5 and 1.6 is kept under ``release/1.6``, and ``make
reference-equiv`` proves its reference configuration equal to release 1.4's
routed netlist.

The ID word reads 0x0DC1_1810 in release 1.8, in every configuration, and
0x0DC1_1410 in releases 1.4 to 1.7. ``CONFIG`` at 0x020 names the grade, and Table 27 gives its fields in the three
configurations.

======= ============== ========= ========== ========================================
Bits    Field          Reference Derivative Speed grade
======= ============== ========= ========== ========================================
[7:0]   strip words    0         0x40       0, the reference configuration's strips
[15:8]  revision code  0         0x01       0x01, from eight pairs of tie cells that
                                            a metal-only change can set
[19:16] sample cycles  0         0          10, the clock plan's core cycles a sample
[31:20] unused         0         0          0
======= ============== ========= ========== ========================================

The grade therefore reads ``CONFIG`` = 0x000A_0100. The reference
configuration reads 0, because 0x020 is unmapped there, and the derivative
reads 0x0000_0140. The configurations at 138.24 MHz run at nine cycles a
sample and leave bits [19:16] at 0.

The grade's sign-off configuration, ``signoff/odc_153mhz.toml``, is named
``odc-153mhz`` and includes its locked limits,
``signoff/odc_153mhz.limits.toml``. They are the reference configuration's
limits with the core period of 6.5104 ns, the maximum delay of 6.5 ns and a
frame interval of 640 cycles, and they keep the latency limit of 400 cycles
and the die area of at most 1,620,000 um^2. The frozen comparison holds the
grade to release 1.4's ports, pins, pin order and outline. Its testbench runs
take the period and the cadence as plusargs (``+period_ns=6.5104`` and
``+sample_cycles=10``).

11.4 Memory test and power
--------------------------

The memory test takes the same 13,966 core cycles for all five memories,
90.9 us at 153.6 MHz against 101.0 us at 138.24 MHz. The totals memories
alone take 6,466 cycles (42.1 us) and the averages memory alone 1,666
(10.8 us). The core reset's minimum of 160 ns is 24 core cycles at
153.6 MHz.

The grade's power goal is the reference configuration's budget: at most
18.67 mW at the typical corner in the sustained workload at ten cycles a
sample, so that one thermal design serves both grades. The plan estimated
about 19.0 mW, from about 3.4 mW of release 1.4's 18.657 mW that was taken
to follow the clock. Release 1.6 draws 18.560 mW: its clock network is
smaller than release 1.4's, and the part that follows the clock draws
1.685 mW against release 1.4's 1.696 mW (run r26). The idle limits of
section 6 (at most 14% of full load and at least 90% of flops gated) hold at
153.6 MHz: 3.21% and 99.50% in release 1.6.
