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
correlator lanes is the top-level parameter ``LANES`` (8, 16 or 32). It is
planned at 16 and is set after the first synthesis to the value that comes
nearest 32,000 placed cells. A lag sweep takes ``S = 128/LANES`` windows.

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

Table 2 gives the clocks. ``core_clk`` is derived from the sample clock, nine
cycles for each sample at 15.36 MS/s, so the valid strobes carry the sample
phase across the boundary and no divided clock enters the block.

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
boundary registers on ``cfg_clk`` use ``cfg_rst_n`` alone. The two handshake
synchronizers and the core's transfer control are cleared by either reset,
asserted at once and released in each domain through that domain's
synchronizer. With ``test_mode`` high the reset synchronizers are bypassed and
the reset pins act directly. What an access sees under each reset is stated in
the interface document, section 7.

The clock enters at the centre of the north edge. Five coarse clock gates sit
next to the root, one for each group of units, and the fine gates of pipeline
stages and register groups hang below them (section 6). Each SRAM is clocked
from the gated clock of the unit that owns it.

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
run on across slots. Table 3 gives their taps.

====== ====== ============= =================================================
LFSR   Bits   Seed          Step and sign
====== ====== ============= =================================================
I      15     ``15'h7FFF``  ``new = s[14] ^ s[13]``, ``s <= {s[13:0], new}``, ``sign_i = new``
Q      17     ``17'h1FFFF`` ``new = s[16] ^ s[13]``, ``s <= {s[15:0], new}``, ``sign_q = new``
====== ====== ============= =================================================

Sign 0 stands for ``+L`` and sign 1 for ``-L``, where ``L`` is the 8-bit probe
level latched by the correlator at the start of the present integration (0
after reset, before the first integration). The output is
``tx_out_i = sat14(tx_i +/- L)``, and Q likewise. With ``probe_en`` at 0 nothing
is added and the LFSRs hold. The two signs go to the correlator with a strobe in
the cycle the output register loads.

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

An integration starts at a window boundary when ``probe_en`` is 1 and no
integration is running, that is after reset or enable, at the boundary that
ends the last window of a completed integration, or after a restart. ``n``, ``w``, the probe level and the
gain word are latched at the start. When the last window of sweep ``N - 1`` has
drained and ``CTRL.hold`` is 0, the halves swap, and the finished half goes to
the estimator and becomes the half that register reads see. While ``hold`` is
1 a completed integration waits without a swap, and no new integration starts.
The swap follows when ``hold`` clears, and the next integration starts at the
next window boundary.

A window that the end of a slot cuts short is discarded, and the integration
continues in the next slot with that window at ``m = 128``. Every lag of an
integration therefore sums the same number of samples.

A change of the gain word abandons the running integration at once. The window
in progress is discarded, nothing more is drained into that half, and a new
integration starts at the next window boundary. A change decided for the frame
that ends at slot sample ``e`` reaches the correlator in the sample period of
slot sample ``e + 41``, so the window holding ``e + 41`` is discarded and the
new integration starts with the window after it. When ``e + 41`` lies beyond
the end of the slot, the new integration starts at ``m = 128`` of the next
slot.

3.3 Isolation estimator
-----------------------

The estimator reads lags 0 to 127 of the finished half, I and Q in parallel.
Each total ``T`` is rounded to 16 bits at ``s = max(0, n + w - 6)`` with the
latched values of that integration, ``v = sat16(round(T, s))``. The energy is
``E``, the sum of ``v_i^2 + v_q^2`` over the 128 lags, a 40-bit unsigned value.

A log unit gives ``q(x) = 32*e + LOG_TABLE[f]`` for ``x > 0``, where ``e`` is
the position of the leading one and ``f`` the five bits below it (zero-filled
when ``e < 5``). ``LOG_TABLE[f] = floor(32*log2(1 + f/32) + 0.5)``, so
``q(x)`` is close to ``32*log2(x)``. Table 4 gives the results in these units.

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
Zero energy gives the isolation 65535 with the flag ``zero_energy``. A latched
level of 0 gives no new isolation (value and valid bit unchanged) and sets
``no_level`` for that estimate. Otherwise both flags are 0 and ``iso_valid`` is
set. The estimator also counts completed integrations (16 bits, wrapping) and
pulses ``iso_fresh`` when an estimate finishes whose integration started after
the last gain change, with no gain change before the pulse. The pulse also
comes for the zero-energy and zero-level cases.

3.4 Growth FFT
--------------

A frame is 64 consecutive in-slot transmit samples. The frame counter restarts
at each slot, and a partial frame at the end of a slot is discarded, so a frame
ends on slot sample ``64f + 63``. The input word is ``re = 2*tx_i`` and
``im = 2*tx_q`` in 16 bits each, packed as ``[31:16] re`` and ``[15:0] im``.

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
captures the memory outputs beside the pins, edges ``t + 2`` and ``t + 3`` hold
the two halves of the four 16x16 products, edge ``t + 4`` the full-width complex
sum with the other operand shifted by 14, and edge ``t + 5`` the halved and
rounded result. A pass issues its 32 butterflies in consecutive cycles in a
fixed order, and the next pass reads after the last write.

3.5 Growth averages and rise test
---------------------------------

After the last pass the bins are read in order, one every two cycles. Each
bin's power ``P = (re*re + im*im) >> 8`` updates the two averages held in one
64-bit word of ``u_avg`` at the bin's address. Table 5 gives the fields and
their updates.

============ ======= ======== ====================================================
Average      Bits    Fraction Update
============ ======= ======== ====================================================
short        [63:37] 4        ``short += ((P << 4) - short) >>> ks``
long         [36:0]  14       ``long += ((P << 14) - long) >>> kl``
============ ======= ======== ====================================================

The shifts ``ks`` (0 to 4) and ``kl`` (0 to 14) come from ``GROWTH_CFG``. The
first frame after core reset, and the first frame after ``CTRL.growth_en``
rises, write ``P << 4`` and ``P << 14`` into all bins. That frame and the next
``settle_frames`` frames make no rise decision.

A bin rises when ``short*16384 > ratio*long`` and ``short > (floor << 4)``, with
``ratio`` the unsigned Q4.4 ``rise_ratio`` and ``floor`` from ``RISE_FLOOR``.
``rise_any`` is the OR over the 64 bins, formed only while ``growth_en`` is 1
and no settling is in progress. While ``growth_en`` is 0 the averages are not
updated and ``rise_any`` is 0, and frames still produce decisions.

3.6 Gain controller
-------------------

Each completed frame gives one decision, and ``gain_load`` pulses for each,
whether or not the word changed. The trigger ``rise_any | low_margin`` is
registered before the loop, where ``low_margin`` is ``iso_valid`` and
``gain > iso_limit``, with the registered ``iso_limit = isolation -
margin_min``. The clamp limits ``min_plus_down = gain_min + step_down`` and
``max_less_up = gain_max - step_up`` are registered as well, so the loop holds
only the compare, the 16-bit subtract or add, and a 3:1 select. Table 6 gives
the decision.

=================== ==================================================================
Condition           New gain word
=================== ==================================================================
``gain_en`` is 0    unchanged
trigger             ``gain_min`` if ``gain < min_plus_down``, else ``gain - step_down``
release allowed     ``gain_max`` if ``gain > max_less_up``, else ``gain + step_up``
otherwise           unchanged
=================== ==================================================================

The release is allowed when at least ``release_frames`` decisions have passed
since the last change (a 16-bit saturating count) and an ``iso_fresh`` pulse
has come since then. A change clears both, and pulses ``gain_changed`` to the
correlator. A write to the ``GAIN`` register loads the word at once and counts
as a change, and it wins over a decision in the same cycle. The limits are
compared as integers without wrap, so ``min_plus_down`` needs 17 unsigned bits
and ``max_less_up`` 17 signed bits.

3.7 Register file
-----------------

The register file on ``core_clk`` holds the settings, the status and the read
paths into ``u_tot_i``, ``u_tot_q`` and ``u_avg``. The register map, the
handshake and its timing are given in the interface document.

4 Memories
==========

The five SRAMs are instances of the PDK's macros behind the wrappers
``odc_sram_sp256x32``, ``odc_sram_dp256x32`` and ``odc_sram_sp64x64``.
``A_DLY`` and ``B_DLY`` are tied to 1, and the BIST inputs are tied off. The
address and enable are registered at edge ``t`` and the read data is captured
at edge ``t + 1`` in a register beside the pins, with no logic in front, because
the read takes about 5.3 ns of the 7.23 ns period at the slow corner. Table 7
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

5 Sizes and margins
===================

5.1 Latency budget
------------------

The specification's limit is 400 cycles (2.9 us) from the cycle that carries a
frame's last sample on ``tx_in_valid`` to that frame's ``gain_load``. Table 8
builds the planned figure.

============================================================= =======
Step                                                          Cycles
============================================================= =======
input register and write into the strip                       2
FFT start                                                     1
six passes, each 32 issues and 6 cycles to the last write     228
64 bins at two averages-memory cycles each                    128
power, averages and rise pipeline                             8
registered decision, gain update and output register          3
planned total                                                 370
============================================================= =======

The plan leaves 30 cycles (7.5%) of the limit. A frame takes
``64 * 9 = 576`` cycles to arrive, so a frame's decision is out about 200
cycles before the next frame has arrived, and the two frame buffers are not
needed at once by the transform. The gain update at 369 cycles falls in the
sample period of slot sample ``e + 41`` (``41 * 9 = 369``), which fixes the
restart rule of section 3.2.

The testbench prints two figures. ``frame_interval_cycles`` is the longest
interval between consecutive ``gain_load`` pulses in the steady state of the
sustained workload, held to 576. ``gain_latency_cycles`` is the longest delay,
over all frames of a run, from a frame's last sample to its ``gain_load``,
held to 400.

5.2 Widths and overflow bounds
------------------------------

The residual components are 14-bit signed, so ``|rs|`` and ``|rd|`` are at most
``2^14``, and each lane adds at most ``2^14`` a sample. Table 9 derives the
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

The drain of one window takes at most ``2*LANES + 2`` cycles of each totals
memory (a read and a write for each lag, and two pipeline cycles), and it must
end before the next window moves into the holding bank ``9*W`` cycles later.
The shortest window is ``9 * 16 = 144`` cycles. Table 10 gives the figures for
each lane count.

========= ======= ======= ========= ========= ============ ============ ==============
``LANES`` Windows Drain   Shortest  Spare     Longest      Longest      Shortest
          ``S``   cycles  window    cycles    read wait,   read wait,   integration,
                          cycles              ``W = 16``   ``W >= 32``  cycles
========= ======= ======= ========= ========= ============ ============ ==============
8         16      18      144       126       164          146          2,304
16        8       34      144       110       196          162          1,152
32        4       66      144       78        260          194          576
========= ======= ======= ========= ========= ============ ============ ==============

The read waits are those of a register read of a total, derived below, and
the shortest integration has ``N = 1`` and ``W = 16``.

The estimator needs 128 read cycles on both totals memories, and it starts when
the final drain of an integration has ended and the halves have swapped. The
next integration starts at the window boundary that ends the last window, so
its first drain comes one window after the final one. With ``W = 16`` that is
144 cycles, less than the final drain and the estimator together, and one
drain can fall inside the estimator's reads. The drain after that comes 288
cycles after the final one, later than ``2*(2*LANES + 2) + 128 = 4*LANES +
132`` cycles (260 for 32 lanes), so no second drain can. A register read of a
total waits behind the final drain, the estimator and that one drain, so its
longest wait is ``4*LANES + 132`` cycles. With ``W`` of 32 or more the
estimator ends before the next drain, and the longest wait is ``2*LANES +
130`` cycles. The finished half stays unchanged for at least one integration,
at least 576 cycles, so the estimator always reads a complete half.

On the strips, a pass issues reads in its cycles 0 to 31 and write-backs in
cycles 6 to 37, and the next pass reads from cycle 38, so a pass takes 38
cycles and six take 228. Each address is read once and written six cycles
later within a pass, and the next pass reads only after the last write, so no
address is read and written in one cycle. Port B is busy for 32 cycles a pass
and free in the first six cycles of every pass. A sample arrives every nine
cycles, so at most four arrive while port B is busy, and the six free cycles
write them all. The queue of six entries never fills, no sample waits more than
32 cycles, and the FFT never stalls. Sample writes go to the loading buffer and
the transform works on the other one, so the two do not share an address. The
bin reads use port A after the last pass and end 359 cycles after the frame's
last sample, long before the next frame is complete.

On ``u_avg`` the update of each bin is a read and a write, so the 64 bins keep
the port busy for 128 consecutive cycles per frame. A register read of the
averages waits at most 128 cycles plus four pipeline cycles, 132 cycles, and it
always returns a word written by a complete update.

The register port adds these waits to its access time. The resulting cycle
counts are given in the interface document, section 3.

6 Test and clock gating
=======================

Every flop is a scan flop (``sg13g2_sdfrbpq_1`` or ``sg13g2_sdfrbp_1``) in one
of eight chains, balanced and stitched by placement order after a first global
placement. The ``cfg_clk`` flops form a separate chain or join one behind a
lockup latch. In shift mode ``scan_en`` and ``test_mode`` are high and both
clocks run at 40 ns.

Clock gates are ``sg13g2_slgcp_1`` cells behind ``odc_clock_gate``, in two
levels, with ``scan_en`` on the test enable of each gate. Table 11 lists the
coarse gates next to the clock root. Each is enabled by the registered slot
input ``slot_q``, by the busy outputs of its units and by ``reg_busy``, a
register access in progress.

=============================== ============================================================
Coarse gate                     Busy while
=============================== ============================================================
transmit path and probe         the three-cycle transmit pipeline holds an in-slot sample
correlator and estimator        a window, drain or estimate is unfinished
FFT                             a frame is in flight until its ``gain_load``
growth averages and gain        a frame is in flight until its ``gain_load``
register file                   a register access is in progress
=============================== ============================================================

Below the coarse gates, each pipeline stage and register group has a fine gate
enabled by the stage's valid. Only the slot input register, the synchronizers,
the reset synchronizers and the handshake registers, about 20 flops, sit
outside the coarse gates. During the other direction's slots, with no work
pending, only the root, the five coarse-gate latches and those flops receive
clock edges.

The specification's idle limit is a standard-cell power of at most 14% of full
load with the clock running at the root, and at least 90% of flops behind clock
gates. The idle ratio is budgeted in clock events per core cycle, the edges
that reach flop clock pins and gate latches.

At full load the lanes clock one cycle in nine, the butterfly 228 and the growth
unit 136 of the 576 cycles of a frame, so about 16% of the ``F`` flops clock in
an average cycle, together with about 120 fine-gate latches and the tree below
the coarse gates. With fine gates alone an idle cycle still clocks the whole
tree and those latches, by the review's estimate about 7 pJ against about
43 pJ at full load (16%), or 29% with 5% of flops ungated. With the coarse gates an idle cycle clocks the
root buffers, five latches and about 20 flops, so the clock-event ratio is
about ``(25 + root) / (0.16 F + 125 + tree)``. This is a few percent for
``F`` in the thousands, and data switching, which is absent when idle, widens
the margin further. The gated fraction is ``1 - 20/F``, above 99%.

The measured ratio comes from the idle run and the sustained workload on the
final netlist at the typical corner, and it is kept in runs/ with the gated
flop fraction. No figure in this section is measured.

7 Area and outline
==================

The SRAM sizes come from the PDK's LEF views. Table 12 adds them up, with a halo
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

The starting utilization is the placed instance area, standard cells and
macros together, over the core area. The core for the specification's 52% is
therefore ``A_core = (A_cells + 341,999 um^2) / 0.52``, with ``A_cells`` the
synthesized standard-cell area. The outline is a rectangle of 1.5:1, long along
the west-to-east data flow. The die is the core plus a margin ``m`` on every
side for the pins and the ends of the power straps, so the die height ``H``
solves ``(1.5*H - 2*m) * (H - 2*m) = A_core``. Without the margin the core is
``sqrt(1.5 * A_core)`` wide and ``sqrt(A_core / 1.5)`` high.

The plan's estimate of about 0.6 mm^2 of standard cells gives
``A_core = 1.81 mm^2`` and a first core of about 1,648 x 1,099 um. The halos of
0.15 mm^2 then leave 1.32 mm^2 for 0.6 mm^2 of cells, a cell density of 45%
outside the macros. The first synthesis replaces the estimate. Table 13 holds
the synthesized and placed figures, and it is filled from the run records in
runs/. No synthesis figure is written here yet.

======================================= =============== =========================
Figure                                  Plan estimate   From runs/
======================================= =============== =========================
``LANES``                               16              to be filled from runs/
standard-cell area (um^2)               600,000         to be filled from runs/
placed cells                            32,000          to be filled from runs/
flops ``F``                                             to be filled from runs/
core (um)                               1,648 x 1,099   to be filled from runs/
die (um)                                                to be filled from runs/
utilization at placement                52%             to be filled from runs/
======================================= =============== =========================

8 Floorplan
===========

Data flows from west to east. The FFT and the growth unit take the west half,
the correlator and the transmit output take the east half, and the register
file, the gain controller and the clock entry take the centre of the north
edge. Each SRAM has its signal pins along one long edge, which faces south in
R0 and north in MX, and that edge faces the logic that uses it. Table 14 places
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

The widest macro, ``u_avg``, needs ``784.48 + 20 + 20 = 824.5 um``, which is
half of the estimated core width, so the west half is set by it. The east half
needs ``416.64 + 40 = 456.6 um`` for the totals memories, and the rest of its
width takes the probe injector and output registers. Vertically the west half
uses ``136.97 * 2 + 64.36 = 338.3 um`` of macros plus the butterfly band and the
growth logic.

Table 15 places the pins on the edge that faces their partner on the chip. Port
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
The residual, probe and pass-control registers are copied for each group of
lanes and each strip half to bound their fanout, and synthesis keeps the
copies.

9 Power grid
============

Signals use Metal1 to Metal5. The grid uses Metal1, Metal5 and TopMetal1, and
TopMetal2 is left to the chip. Table 16 describes the layers.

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

For an estimate, take a block current of 20 mA, spread evenly over 21 VDD
straps of 1,100 um. That is about three times the 5.5 mA drawn by the
review's 43 pJ a cycle at 138.24 MHz and 1.08 V, which leaves room for the
SRAMs. A TopMetal1 strap (0.021 ohm/sq, 9.5 mohm/um, 10.5 ohm in
all) fed from one end only then drops ``I * R / 2 = 0.95 mA * 10.5 ohm / 2 =
5 mV``, 0.46% of 1.08 V. A rail segment of 75.6 um between straps (0.44 um
wide, 0.135 ohm/sq, 0.31 ohm/um) fed from both ends drops below 0.1 mV. These
are estimates, and the static drop from the sustained workload's activity is
kept in runs/.
