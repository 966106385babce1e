==================================================================
Reuss-ODC interface
==================================================================

The block takes two sample streams and returns the transmit stream and a gain
word, all on ``core_clk``, and it is configured and read through a register
port on ``cfg_clk``. Every output is driven from a register. The arithmetic
behind the samples and registers is defined in the specification, section 3.

1 Ports
=======

Table 1 lists every port. An input budget is the latest arrival at the pin
after the launching clock edge, and an output budget is the time that the
receiver outside needs from the pin to the next edge. The earliest figure is 0
in both directions. Inputs are modelled as driven by ``sg13g2_buf_4``, and
outputs carry 20 fF, except ``tx_out_*``, which carry 50 fF because they cross
the die. The scan ports' budgets are those of the ``shift`` mode.

================ === ===== ============ ===== ========== =======================================================================
Name             Dir Width Clock        Edge  Budget     Description
================ === ===== ============ ===== ========== =======================================================================
``core_clk``     in  1                  north period     core clock, 138.24 MHz (7.2338 ns), nine cycles a sample, or 153.6 MHz (6.5104 ns) and ten in the speed grade (section 10)
``cfg_clk``      in  1                  north period     configuration clock, 25 MHz (40 ns), asynchronous to ``core_clk``
``core_rst_n``   in  1     async        north async      core reset, active low
``cfg_rst_n``    in  1     async        north async      configuration reset, active low
``tx_in_i``      in  14    ``core_clk`` west  in 2.9 ns  transmit sample, I, signed
``tx_in_q``      in  14    ``core_clk`` west  in 2.9 ns  transmit sample, Q, signed
``tx_in_valid``  in  1     ``core_clk`` west  in 2.9 ns  sample strobe, one cycle in ``C`` (section 2.1)
``tx_in_slot``   in  1     ``core_clk`` west  in 2.9 ns  high during this direction's TDD slots
``tx_out_i``     out 14    ``core_clk`` east  out 3.6 ns transmit sample with probe, I, signed
``tx_out_q``     out 14    ``core_clk`` east  out 3.6 ns transmit sample with probe, Q, signed
``tx_out_valid`` out 1     ``core_clk`` east  out 3.6 ns output strobe, ``tx_in_valid`` of an in-slot sample delayed by 3 cycles
``res_in_i``     in  14    ``core_clk`` south in 2.9 ns  echo canceller's residual, I, signed
``res_in_q``     in  14    ``core_clk`` south in 2.9 ns  echo canceller's residual, Q, signed
``res_in_valid`` in  1     ``core_clk`` south in 2.9 ns  residual strobe, in the cycle of ``tx_in_valid``
``gain_word``    out 16    ``core_clk`` north out 3.3 ns gain of the external gain stage, unsigned, 1/16 dB
``gain_load``    out 1     ``core_clk`` north out 3.3 ns one-cycle pulse for each frame decision
``reg_req``      in  1     ``cfg_clk``  north in 20 ns   register request level
``reg_we``       in  1     ``cfg_clk``  north in 20 ns   1 for a write, 0 for a read
``reg_addr``     in  10    ``cfg_clk``  north in 20 ns   word address
``reg_wdata``    in  32    ``cfg_clk``  north in 20 ns   write data
``reg_ack``      out 1     ``cfg_clk``  north out 20 ns  acknowledge level
``reg_rdata``    out 32    ``cfg_clk``  north out 20 ns  data of the last read, held between reads (section 3)
``scan_en``      in  1                  north static     scan shift enable, 0 in ``func``
``test_mode``    in  1                  north static     bypasses the reset synchronizers, 0 in ``func``
``scan_in``      in  8     ``core_clk`` north in 10 ns   scan chain inputs, with a budget of 2.9 ns in ``func``
``scan_out``     out 8     ``core_clk`` north out 10 ns  scan chain outputs, with a budget of 3.3 ns in ``func``, 0 in the RTL
================ === ===== ============ ===== ========== =======================================================================

2 Sample streams
================

2.1 Rules for the inputs
------------------------

Within a slot the chip delivers a sample every ``C`` core cycles. ``C`` is
fixed by the chip's clock plan, nine at 138.24 MHz in the reference
configuration and the derivative and ten at 153.6 MHz in the speed grade
(section 10). The chip must keep the following rules.

#. ``C`` stays constant while ``core_rst_n`` is high.
#. ``tx_in_valid`` and ``res_in_valid`` are high for one cycle, always in the
   same cycle, and never less than ``C`` cycles apart. Within a slot they come
   every ``C`` cycles until ``tx_in_slot`` falls.
#. A sample belongs to a slot when ``tx_in_slot`` is high in its valid cycle.
   Samples outside a slot are ignored and change no state.
#. Every rise of ``tx_in_slot`` starts a slot. The rise may come in the cycle
   of the slot's first valid or any number of cycles before it, and that
   valid's sample is the slot's first.
#. After ``core_rst_n`` rises, the first valid comes at least one sample
   period (``C`` cycles) later. If ``tx_in_slot`` is already high then, a slot
   starts with that sample.

The in-slot samples are counted from 0 in each slot as the slot sample index
``m``. The data inputs are read only in valid cycles.

2.2 Transmit output
-------------------

For every in-slot sample, ``tx_out_valid`` is high three cycles after
``tx_in_valid``, and ``tx_out_i`` and ``tx_out_q`` carry the sample with the
probe added, ``sat14(tx_in +/- L)``. ``L`` is the probe level of the running
integration, and between integrations the level in ``CORR_CFG`` (section 5
gives the sample from which a write is sent). With ``CTRL.probe_en`` at 0 they
carry the sample unchanged. The outputs hold their value between valids and outside
slots, where ``tx_out_valid`` stays low.

2.3 Residual
------------

The residual of slot samples 0 to 127 is not used. From ``m = 128`` it is
correlated with the probe in windows of ``W`` samples. A window that the end of
the slot cuts short is discarded and repeated in the next slot.

An integration starts only on a slot sample ``m = 128 + k*W`` (``k`` = 0, 1,
2 and so on), with ``W`` from ``CORR_CFG`` when that sample reaches the
correlator. It starts on the first such sample that comes while
``CTRL.probe_en`` is 1 and no integration runs or waits on ``CTRL.hold``, and
whose 128 preceding slot samples were all sent with the probe enable, probe
level and gain word that the integration refers to. The echo that the
residual carries at any lag from 0 to 127 then comes from samples sent with
those settings. The 128 samples are counted again from the first sample sent
with a new setting, which gives the following starts.

- At the start of a slot, ``m = 128``, when the settings do not change in the
  slot's first 128 samples.
- After the write that sets ``probe_en``, and after a write of
  ``CORR_CFG.probe_level`` that is sent between integrations, the first
  boundary ``m >= e + 128``, where ``e`` is the first sample sent with the new
  setting (section 5).
- After a gain change (specification, section 3.2), the first boundary ``m >=
  e + 128``, where ``e`` is the first sample whose ``tx_out_valid`` comes after
  the cycle of the ``gain_load`` that shows the new word. For a decision of
  the frame that ends on slot sample ``s`` this is ``e = s + 41`` at nine
  cycles a sample and ``s + 37`` at ten.
- After a completed integration whose last sample is ``f``, the boundary
  ``f + 1`` that ends its last window when ``CORR_CFG.w`` and the level are
  unchanged, and after a change of ``w`` the next boundary of the new grid. A
  level written during the integration is sent from sample ``f + 1``, so the
  next start is the first boundary ``m >= f + 129``.
- When ``hold`` clears, the next boundary.

When ``e + 128`` lies beyond the end of the slot, the next slot's first
start is at ``m = 128``.

2.4 Gain word
-------------

A frame is 64 consecutive in-slot samples, counted from the start of each
slot, so frame ``f`` ends on slot sample ``64f + 63`` (after a memory test that
ends inside a slot, frames count from the first sample after it). A partial
frame at the end of a slot is discarded and gives no decision and no
``gain_load``, and the next slot starts a new frame at its sample 0. Every
complete frame gives one decision and one ``gain_load`` pulse of one cycle,
whether or not the word changes.
``gain_word`` shows the decision's value in the cycle of ``gain_load`` and
holds it until the next pulse. The pulse comes exactly 369 cycles after the
cycle in which the frame's last sample is on ``tx_in_valid``, against the
specification's limit of 400, at either cadence. The pulses of a continuous
slot are ``64*C`` cycles apart, 576 at nine cycles a sample and 640 at ten,
4.167 us in both.

3 Register port protocol
========================

The port uses a four-phase handshake. The master raises ``reg_req`` with
``reg_we``, ``reg_addr`` and, for a write, ``reg_wdata`` stable, and holds them
until it drops ``reg_req``. The block performs the access and raises
``reg_ack``, with ``reg_rdata`` valid for a read. The master then drops
``reg_req``, and the block drops ``reg_ack``. The master raises the next
request only after ``reg_ack`` has fallen. ``reg_rdata`` is loaded with the
data of a read one ``cfg_clk`` cycle before ``reg_ack`` rises for it, and holds
that data through writes and idle time until the same point of the next read.
It changes only on a ``cfg_clk`` edge, and ``cfg_rst_n`` clears it to 0. A
core reset leaves it either unchanged or holding the whole data of the read in
flight, never a mix of the two. A read whose data the core had already taken
can still be loaded on one of the first two ``cfg_clk`` edges at or after the
fall of ``core_rst_n``. That load, like the load of a read that is withdrawn
in the cycle before ``reg_ack`` would rise, comes without ``reg_ack``.
``reg_ack`` falls at once with a core reset and stays low while it lasts.
Afterwards it rises only for an access that the core makes after leaving
reset, which loads ``reg_rdata`` with that access's data (section 7).

Inside, the request level crosses to ``core_clk`` through a two-stage
synchronizer, the core performs the access and raises its acknowledge with the
read data held, and the acknowledge crosses back through a two-stage
synchronizer to the registers that drive ``reg_ack`` and ``reg_rdata``. Table 2
gives the timing that follows, in ``cfg_clk`` edges counted from the edge
``n`` after which ``reg_req`` rises and the edge ``m`` after which it falls. A
master must still rely on the handshake alone.

============================================== ====================================================
Event                                          Time
============================================== ====================================================
request level to the core                      edge ``n + 2``
access performed, core acknowledge raised      fourth ``core_clk`` edge after the request level
``reg_ack`` sampled high after a register      edge ``n + 7``
access
``reg_ack`` sampled high after a read of       later by the unit's wait
``TOTAL_I``, ``TOTAL_Q`` or ``AVG_LOW``
core acknowledge falls                         third ``core_clk`` edge after the request level falls
``reg_ack`` sampled low                        edge ``m + 6``
============================================== ====================================================

``reg_ack`` rises just after edge ``n + 6`` and falls just after edge
``m + 5``, so a master that samples on ``cfg_clk`` sees it at the edges in the
table. A write takes effect on the ``core_clk`` edge that raises the core's
acknowledge, before ``reg_ack`` rises. A master that drops ``reg_req`` at the
edge where it sees ``reg_ack`` and raises the next request at the edge where it
sees ``reg_ack`` low makes one register access every 13 ``cfg_clk`` cycles
(520 ns).

The unit's wait of a memory read is at most ``4*LANES + 137`` core cycles for
a total (169, 201 or 265 for 8, 16 or 32 lanes) and 132 for an averages word,
as derived in section 6. It delays ``reg_ack`` by at most 31, 37 or 48
``cfg_clk`` cycles for a total and 24 for an averages word.

A master that drops ``reg_req`` before it has seen ``reg_ack`` withdraws the
access, which may or may not be performed. ``reg_ack`` can still pulse for it,
so the master waits two ``cfg_clk`` cycles and then for ``reg_ack`` low before
it raises the next request. A withdrawn read of ``TOTAL_I``, ``TOTAL_Q`` or
``AVG_LOW`` can still hold the core for up to its unit's wait, and the next
access is then acknowledged later than Table 2 gives by as much.

4 Register map
==============

Addresses are 32-bit word addresses. Unused bits read 0, writes to read-only
registers and to unmapped addresses are ignored, and unmapped addresses read 0.
A field with a clamp stores the clamped value, and a read returns it. Table 3
lists the registers, one row for each field. ``TOTAL_I``, ``TOTAL_Q`` and the
averages words occupy 0x100 to 0x17F, 0x180 to 0x1FF and 0x200 to 0x27F, and
each has one row in the table.

===== ================== ============== ======= ====== ====== ==============================================================================
Addr  Register           Field          Bits    Access Reset  Notes
===== ================== ============== ======= ====== ====== ==============================================================================
0x000 ID                 identifier     [31:16] RO     0x0DC1
0x000 ID                 version        [15:8]  RO     0x18   the release's code, see below
0x000 ID                 lanes          [7:0]   RO     LANES  the synthesized ``LANES``
0x001 CTRL               probe_en       [0]     RW     0      probe injection and correlation
0x001 CTRL               growth_en      [1]     RW     0      averages update and rise test
0x001 CTRL               gain_en        [2]     RW     0      gain decisions change the word
0x001 CTRL               hold           [3]     RW     0      defers the swap of a completed integration
0x002 STATUS             iso_valid      [0]     RO     0      an isolation estimate exists
0x002 STATUS             zero_energy    [1]     RO     0      last estimate had zero energy at a nonzero level
0x002 STATUS             no_level       [2]     RO     0      last estimate had probe level 0
0x002 STATUS             settling       [3]     RO     1      a seed is pending or settling frames remain
0x002 STATUS             hold_wait      [4]     RO     0      a completed integration waits on ``hold``
0x002 STATUS             integrations   [31:16] RO     0      completed integrations, wrapping
0x003 CORR_CFG           n_log2         [3:0]   RW     4      ``N = 2^n``, values above 8 are written as 8
0x003 CORR_CFG           w_log2         [7:4]   RW     6      ``W = 2^w``, values below 4 are written as 4, above 8 as 8
0x003 CORR_CFG           probe_level    [15:8]  RW     0      probe level ``L``, unsigned
0x004 GROWTH_CFG         short_shift    [2:0]   RW     2      ``ks``, values above 4 are written as 4
0x004 GROWTH_CFG         long_shift     [7:4]   RW     8      ``kl``, the value 15 is written as 14
0x004 GROWTH_CFG         rise_ratio     [15:8]  RW     0x30   unsigned Q4.4, reset 3.0
0x004 GROWTH_CFG         settle_frames  [23:16] RW     16     frames without rise decision after seeding
0x005 RISE_FLOOR         floor          [22:0]  RW     256    minimum short average, in units of ``P``
0x006 GAIN_LIMITS        gain_min       [15:0]  RW     0      1/16 dB
0x006 GAIN_LIMITS        gain_max       [31:16] RW     0xFFFF 1/16 dB
0x007 GAIN_STEPS         step_down      [15:0]  RW     48     3 dB
0x007 GAIN_STEPS         step_up        [31:16] RW     8      0.5 dB
0x008 GAIN_RELEASE       release_frames [15:0]  RW     480    decisions between releases
0x009 MARGIN_MIN         margin_min     [15:0]  RW     160    10 dB
0x00A GAIN               gain           [15:0]  RW     0      gain word register, see section 6.4
0x00B ISOLATION          isolation      [15:0]  RO     0      1/16 dB
0x00B ISOLATION          iso_valid      [16]    RO     0
0x00B ISOLATION          zero_energy    [17]    RO     0
0x00B ISOLATION          no_level       [18]    RO     0
0x00C MARGIN             margin         [31:0]  RO     0      ``isolation - gain``, 17-bit signed, sign-extended, 0 while ``iso_valid`` is 0
0x00D ECHO               echo           [15:0]  RO     0      echo level of the last estimate, 1/16 dB
0x00E FRAMES             frames         [31:0]  RO     0      frame decisions since core reset, wrapping
0x010 MBIST_CTRL         select         [4:0]   RW     0x1F   memories to test, one bit for each memory index of Table 7
0x010 MBIST_CTRL         start          [8]     WO     0      writing 1 requests a test, reads 0
0x011 MBIST_STATUS       busy           [0]     RO     0      a test runs
0x011 MBIST_STATUS       done           [1]     RO     0      the last accepted test has ended
0x011 MBIST_STATUS       fail           [2]     RO     0      a selected memory failed
0x011 MBIST_STATUS       refused        [3]     RO     0      the last start request was refused
0x011 MBIST_STATUS       ctrl_ignored   [4]     RO     0      a ``CTRL`` write that set an enable was ignored during the test
0x011 MBIST_STATUS       fail_mem       [12:8]  RO     0      failing memories, one bit for each memory index
0x012 MBIST_FAIL         address        [7:0]   RO     0      word address of the first failure, bits [5:0] on the derivative's strips
0x012 MBIST_FAIL         element        [10:8]  RO     0      element of the pass, Table 8
0x012 MBIST_FAIL         phase          [14:12] RO     0      pass, Table 8
0x012 MBIST_FAIL         port           [16]    RO     0      0 for port A, 1 for port B
0x012 MBIST_FAIL         memory         [22:20] RO     0      memory index, Table 7
0x013 MBIST_FAIL_BITS    bits           [31:0]  RO     0      read data XOR expected data of the first failure, bits 31:0
0x014 MBIST_FAIL_BITS_HI bits            [31:0]  RO     0      bits 63:32, averages memory only
0x015 MBIST_CYCLES       cycles         [15:0]  RO     0      ``core_clk`` cycles of the last test, from the accepted start to ``done``
0x020 CONFIG             strip_words    [7:0]   RO     0x40   words of each FFT strip in the derivative, 0 in the reference configuration and the speed grade
0x020 CONFIG             revision       [15:8]  RO     0x01   revision code of the derivative or the speed grade, 0 in the reference configuration
0x020 CONFIG             sample_cycles  [19:16] RO     10     the clock plan's ``C`` in the speed grade, 0 in the reference configuration and the derivative
0x100 TOTAL_I            total          [31:0]  RO            I total of lag ``addr - 0x100`` in the finished half
0x180 TOTAL_Q            total          [31:0]  RO            Q total of lag ``addr - 0x180`` in the finished half
0x200 AVG_LOW            word[31:0]     [31:0]  RO            at ``0x200 + 2*bin``, latches ``word[63:32]``
0x201 AVG_HIGH           word[63:32]    [31:0]  RO     0      at ``0x201 + 2*bin``, returns the latch
===== ================== ============== ======= ====== ====== ==============================================================================

The version field tells the releases apart from release 1.3 on. Releases
1.0, 1.1 and 1.2 all read 0x01, although release 1.1 changed what a read
returns under a core reset (section 7.2), so software cannot tell those
three apart. Release 1.3 reads 0x13, and releases 1.4 to 1.7 read 0x14, so
software cannot tell release 1.7 from releases 1.4, 1.5 and 1.6 by its
registers. Release 1.8 reads 0x18 in every configuration. The code is set by
tie cells that a metal-only change can reconnect, so a metal revision also
gives a new code.
The metal-only ECO stage's test change on release 1.3, which is not a
release, also set 0x14, so a chip that reads 0x14 with the sticky status
flag of that change is not release 1.4.

``CONFIG`` exists only in the derivative with 64-word FFT strips
(specification, section 10) and in the speed grade at 153.6 MHz
(specification, section 11). The reset column gives the derivative's strip
size and revision code and the speed grade's cycles a sample. In the
reference configuration 0x020 is unmapped and reads 0. The version field
names the function release and reads the same code in every configuration,
so the ID word and ``CONFIG`` together name the design (section 9).

The isolation, margin and echo values are computed as in the specification,
section 3.3, and the gain decision as in section 3.6. ``MARGIN`` uses the gain
word register, so it follows every gain step at once. The ``AVG_HIGH`` address
of every bin returns one shared latch, which holds the high half of the last
``AVG_LOW`` read.

The ``settling`` bit is 1 while a seed is pending or the settle count is not
zero. A seed is pending from core reset, and from each write that sets
``growth_en`` while it was 0, until the decision of the frame that seeds the
averages. That decision loads the settle count with ``settle_frames``, and the
decision of each later frame that updates the averages decrements a count that
is not zero. The bit changes with the ``frame_done`` of these decisions
(section 5), so it falls with the last frame that makes no rise decision, and
while ``growth_en`` is 0 it holds its value. A write that sets ``growth_en``
sets the bit at once.

Before the first completed integration the totals read the memory contents,
which are not defined. The averages read undefined contents until the first
seeding frame.

5 Register writes while the engines run
=======================================

A setting is latched where its engine needs one value for a whole operation.
Table 4 gives the point from which each write applies, counted from the
``core_clk`` edge at which the write takes effect (section 3). ``frame_done``
comes 366 cycles after the cycle that carries a frame's last sample, three
cycles before its ``gain_load``.

============================== =================================================================================================
Setting                        Takes effect
============================== =================================================================================================
``CORR_CFG`` ``n``, ``w``      at the start of the next integration, and ``w`` for its grid as section 2.3 states
``CORR_CFG`` ``probe_level``   sent from the in-slot sample whose valid is sampled on the ``core_clk`` edge at which the write
                               takes effect, or later, while no integration runs, and otherwise from the first sample after the
                               running integration ends or is abandoned. The next integration latches it and starts as section
                               2.3 states
``GROWTH_CFG``, ``RISE_FLOOR`` from the next frame whose bin update starts after the write, for all 64 bins of that frame
0x006 to 0x008                 for every frame whose ``frame_done`` cycle begins on or after the ``core_clk`` edge at which the
                               write takes effect, all of them and ``CTRL.gain_en`` together
0x009                          for every frame whose ``frame_done`` cycle begins one or more ``core_clk`` cycles after the edge
                               at which the write takes effect, because ``iso_limit`` registers ``margin_min`` first
                               (specification, section 3.6)
``GAIN``                       at once, see section 6.4
``CTRL.probe_en``              the injection, the LFSRs and the correlator take the new value from the in-slot sample whose
                               valid is sampled on the ``core_clk`` edge at which the write takes effect, or later
``CTRL.probe_en`` set          an integration starts as section 2.3 states
``CTRL.probe_en`` cleared      the running integration is abandoned at the first sample that the correlator takes with the new
                               value, which it does not add, and a completed integration that waits on ``hold`` is kept
``CTRL.growth_en`` set         the next frame whose bin update starts after the write seeds the averages, and settling follows
``CTRL.growth_en`` cleared     from the next such frame, with no update and ``rise_any`` at 0
``CTRL.gain_en``               as 0x006 to 0x008, together with them
``CTRL.hold`` set              an integration whose last sample's valid is sampled on the ``core_clk`` edge at which the write
                               takes effect, or later, waits without a swap
``CTRL.hold`` cleared          a waiting integration swaps at once, and the next starts as section 2.3 states
============================== =================================================================================================

6 Shared resources
==================

6.1 Totals memories
-------------------

Each totals memory serves the drain first, then the estimator's reads, then
register reads. The drain writes only the active half, and the estimator and
register reads see only the finished half, so a read does not return a partly
drained total. A register read waits at most for two drains, the estimator and
its own pipeline, ``128 + 2*(2*LANES + 2) + 5 = 4*LANES + 137`` core cycles
(201 at 16 lanes, and 167 is the longest wait measured in simulation). It
returns the half that is finished in the cycle it is performed, so a read that
waits across a swap returns the new finished half. A write that sets
``CTRL.hold`` stops the swap of an integration whose last sample's valid is
sampled on the ``core_clk`` edge at which the write takes effect or later
(Table 4). An integration whose last sample came earlier still swaps at the
end of its final drain, at most ``2*LANES + 10`` core cycles after that edge
(42 at 16 lanes). At 8 and 16 lanes that swap comes before any later access
can be performed, because the next access is performed at least 13 ``cfg_clk``
cycles (about 72 core cycles) after the write, so all reads made while
``hold`` is 1 come from one integration.

6.2 Strips
----------

Port A of each strip serves the butterfly reads, and after the last pass the
bin reads, so the two do not meet. Port B serves the butterfly write-back first
and writes queued samples in its free cycles. At most four samples wait in the
queue of six, none for more than 32 cycles, and none is lost. Sample writes go
to the loading buffer and the transform uses the other buffer, and no address
is read and written in one cycle. None of this is visible at the ports except
through the latency of ``gain_load``.

6.3 Averages memory
-------------------

The update of a frame's 64 bins keeps ``u_avg`` busy for 128 consecutive
cycles and is served first. A register read waits at most 132 core cycles (130
is the longest wait measured in simulation) and returns a word from a complete
update, either before or after the frame that it waited for. An ``AVG_LOW``
read loads the latch with the same word, so the two halves read from
``0x200 + 2*bin`` and then ``0x201 + 2*bin`` always come from one word, even
when an update falls between the two reads. During a memory test an
``AVG_LOW`` read returns 0 and loads the latch with 0 (section 8.3).

6.4 Gain word register
----------------------

A write to ``GAIN`` loads the gain word register at once and wins over a
decision in the same cycle. ``GAIN`` and ``MARGIN`` read the written value from
then on, the release count and its fresh estimate are cleared, and the next
decision starts from the written value. A write that takes effect on or before
the ``core_clk`` edge at which a decision's word enters the register (``t0 +
368``, specification, section 5.1) is shown at that decision's ``gain_load``,
and a later one at the next decision's. The port shows the decision's result,
which is the written value while ``gain_en`` is 0.

The correlator takes a written value when the gain stage does, at that
``gain_load``. The decision that shows it counts as a gain change even when
neither the decision nor the write moved the word. It pulses ``gain_changed``
in the cycle in which a decision's own change does, which restarts the
integration and clears the release count again, the deciding frame not
counted. The restart discards the window that holds the first in-slot sample
that the pulse reaches (specification, section 3.2), even when that sample
would start the window, and the next integration starts 128 samples after
the first sample sent with the new word at the earliest, as section 2.3
states. An integration that runs at the write goes on and is estimated with
the gain at the port, because every integration latches ``gain_word`` as the
port shows it at its start.

7 Resets
========

7.1 Reset of the core
---------------------

While ``core_rst_n`` is low, ``tx_out_*``, ``tx_out_valid``, ``gain_word`` and
``gain_load`` are 0, the sample inputs are ignored, and the register file
returns to the reset values of Table 3. The memories are not cleared. The
reset is asserted at once and released through a two-stage synchronizer on
``core_clk``, and the first valid after the release must keep the rule of
section 2.1. Each reset must be held low for at least four ``cfg_clk`` cycles
(160 ns).

7.2 Register port under each reset alone
----------------------------------------

While either reset is low, ``reg_ack`` is low and no access is acknowledged,
and no access is ever acknowledged with stale or cleared data. Table 5 names
the phases of an access.

===== ===============================================================
Phase State of the access
===== ===============================================================
A     ``reg_req`` registered, not yet seen by the core
B     seen by the core, the access not yet made
C     a read of ``TOTAL_I``, ``TOTAL_Q`` or ``AVG_LOW`` waiting for its unit
D     acknowledged by the core, not yet seen on the ``cfg_clk`` side
E     ``reg_ack`` high, ``reg_req`` still high
F     ``reg_req`` low, the core acknowledge still high
G     the core acknowledge low, ``reg_ack`` still high
===== ===============================================================

Table 6 gives the outcome of an access cut by one reset alone. In the
outcomes for ``core_rst_n`` the master holds ``reg_req`` through the reset, as
the protocol requires until ``reg_ack`` is seen.

===== ========================================================== ==========================================
Phase ``core_rst_n`` alone                                       ``cfg_rst_n`` alone
===== ========================================================== ==========================================
A     served once after the core leaves reset                    not performed, or performed and not
                                                                 acknowledged if the core's synchronizer
                                                                 had already taken the request level
B     served once after the core leaves reset                    performed and not acknowledged
C     served once after the core leaves reset                    the unit's read completes and its data
                                                                 is dropped, and the ``AVG_HIGH`` latch
                                                                 is loaded only if the unit answers
                                                                 within two ``core_clk`` cycles
D     The access made before the reset is lost with the          performed and not acknowledged
      register file. The request is made again on the reset
      register file after the release and acknowledged once,
      so a write lands after the reset and a read returns the
      value after reset.
E     ``reg_ack`` falls, and the access then ends as in D         performed, and ``reg_ack`` is withdrawn
F, G  completed and acknowledged, and the reset clears the       completed and acknowledged
      register that a write set
===== ========================================================== ==========================================

Under ``core_rst_n``, a read in phase D or E can load ``reg_rdata`` with its
whole data, taken by the core before the reset, on one of the first two
``cfg_clk`` edges after the fall. ``reg_ack`` does not rise for that load, and
the read is made again after the release as the table states.

Under ``cfg_rst_n``, ``reg_ack`` and ``reg_rdata`` clear at once, the port's
inputs are ignored, and the core sees the request fall. An access that the
core has already taken is always made whole, because each side clears its
transfer control only on its own clock edges, and the held address and data
and the core's read data are never reset. After the release, a request that is still high is served as
a new access, so a write is then made again.

7.3 First access after a reset
------------------------------

After either reset rises, the transfer control on the ``cfg_clk`` side is
cleared until the fourth ``cfg_clk`` edge, because the reset passes a reset
synchronizer and a two-stage synchronizer on its way there. A request that
rises after the first ``cfg_clk`` edge following the rise of either reset is
then served, and ``reg_ack`` is sampled high at edge ``n + 10``. A later
request is served like any other. A read of ``TOTAL_I``, ``TOTAL_Q`` or
``AVG_LOW`` that ``cfg_rst_n`` cut in phase C can still hold the core for up
to its unit's wait (section 3), and the first access after the reset is then
acknowledged later by as much.

7.4 Test mode
-------------

With ``test_mode`` high the reset synchronizers are bypassed, and the reset
pins clear and release the flops directly. Nothing then stretches a reset
pulse, so the minimum of four ``cfg_clk`` cycles (section 7.1) binds here as
well. A shorter pulse can leave the handshake without an acknowledge.
``scan_en`` and ``test_mode`` are 0 in functional operation.

8 Memory test
=============

The five SRAMs have a built-in self-test that runs at the core clock through
the macros' own BIST pins. It serves the chip's power-on test and a
maintenance test with the link down, and it is started and read through the
registers 0x010 to 0x015. Table 7 gives the memory index that the select mask,
the fail bits and the failure record use.

===== ============ =================================== ============ =====
Index Instance     Macro                               Words x bits Ports
===== ============ =================================== ============ =====
0     ``u_tot_i``  ``RM_IHPSG13_1P_256x32_c2_bm_bist`` 256 x 32     A
1     ``u_tot_q``  ``RM_IHPSG13_1P_256x32_c2_bm_bist`` 256 x 32     A
2     ``u_strip0`` ``RM_IHPSG13_2P_256x32_c2_bm_bist`` 256 x 32     A, B
3     ``u_strip1`` ``RM_IHPSG13_2P_256x32_c2_bm_bist`` 256 x 32     A, B
4     ``u_avg``    ``RM_IHPSG13_1P_64x64_c2_bm_bist``  64 x 64      A
===== ============ =================================== ============ =====

8.1 Running a test
------------------

A test is started by a write to ``MBIST_CTRL`` with ``start`` at 1 and a
nonzero ``select``. The write always stores ``select``, and a write with
``start`` at 1 and ``select`` at 0 is refused. The start is accepted
when ``CTRL.probe_en``, ``CTRL.growth_en`` and ``CTRL.gain_en`` are all 0, no
unit has work in flight, and no test runs. Work in flight is a slot in
progress (``slot_q`` high), a frame that is loading or in the transform, a
window, a drain or an estimate, a completed integration that waits on
``CTRL.hold``, or a gain decision. Samples outside a slot are no work, so a
start is accepted at any phase of them. Otherwise the start is refused:
``refused`` is set and nothing else changes, so a running test goes on and
the last results stay.

An accepted start clears ``done``, ``fail``, ``fail_mem``, ``ctrl_ignored``,
``refused``, the failure record and ``MBIST_CYCLES``, and sets ``busy``. The
test ends with ``busy`` at 0 and ``done`` at 1, and the master polls
``MBIST_STATUS`` for it. The chip's sequence is:

1. clear ``CTRL`` (write 0 to 0x001) outside a slot, and wait for the last
   frame's decision, at most 400 core cycles after the slot ends;
2. write 0x11F to ``MBIST_CTRL`` to test all five memories;
3. read ``MBIST_STATUS`` until ``done`` is 1, or for longer than the test
   length (specification, section 4.1, and for the derivative section 9.2),
   and check that ``refused`` is 0;
4. read ``fail`` and ``fail_mem``, and on a failure ``MBIST_FAIL`` and
   ``MBIST_FAIL_BITS``;
5. set the enables again in ``CTRL``.

The first failure is the first failing compare in time over all selected
memories, and on a tie the lower index wins. Each memory's failure bit stays
set once it is set, and its test runs to the end.

8.2 Algorithm and length
------------------------

Every port is tested with March C- (``up(w0); up(r0,w1); up(r1,w0);
down(r0,w1); down(r1,w0); up(r0)``) on a solid and on a checkerboard
background, and with a bit-mask pass. The two-port strips also get a
cross-port pass. ``w0`` writes the background ``D`` and ``w1`` its inverse.
The solid background is all zeros, and the checkerboard background has bit
``i`` of word ``a`` at ``(i + a) mod 2``. Table 8 gives the passes in their
order, with the phase and element numbers of the failure record.

===== ======================= ===== ===============================================================
Phase Pass                    Port  Elements
===== ======================= ===== ===============================================================
0     March C-, solid         A     0 ``up(w0)``, 1 ``up(r0,w1)``, 2 ``up(r1,w0)``,
                                    3 ``down(r0,w1)``, 4 ``down(r1,w0)``, 5 ``up(r0)``
1     March C-, checkerboard  A     as phase 0
2     bit mask                A     0 ``up(w 0)``, 1 ``up(w 1, mask 0x55..)``,
                                    2 ``up(r 0x55.., w 0, mask 0xAA..)``, 3 ``up(r 0x55..)``
3     March C-, solid         B     as phase 0, strips only
4     March C-, checkerboard  B     as phase 1, strips only
5     bit mask                B     as phase 2, strips only
6     cross-port              A, B  0 ``up(w0)`` on A, 1 ``up(r0, w1)`` on B, 2 ``up(r1)`` on A,
                                    checkerboard, strips only
===== ======================= ===== ===============================================================

The bit-mask pass writes ones with the odd mask bits off, then zeros with the
even mask bits off, and reads that every bit kept the value that its mask
protected. All selected memories start each element together, and the
longest sets its length. A read at one address and a write at the next take
one cycle each.

8.3 The block during a test
---------------------------

While ``busy`` is 1 the block behaves as follows:

- the transmit path passes the stream from west to east unchanged, since the
  probe is off and the path uses no memory;
- the transform takes no samples and completes no frame, whatever
  ``tx_in_slot`` and ``tx_in_valid`` do, so ``gain_load`` does not pulse and
  ``gain_word`` holds, and frames start again with the first in-slot sample
  after the test, while the slot sample index ``m`` runs on;
- a register read of ``TOTAL_I``, ``TOTAL_Q``, ``AVG_LOW`` or ``AVG_HIGH`` is
  acknowledged without a memory access and returns 0, so the handshake never
  waits on the test, and an ``AVG_LOW`` read loads the ``AVG_HIGH`` latch with
  0;
- a ``CTRL`` write with any of ``probe_en``, ``growth_en`` and ``gain_en`` set
  is ignored and sets ``ctrl_ignored``, and a ``CTRL`` write with all three at
  0 is performed;
- a write to ``MBIST_CTRL`` with ``start`` at 1 is refused;
- every other register behaves as outside a test.

A core reset ends a test at once and clears all test status, and the next
test needs a new start. The memories hold the test's last pattern after a
test. The block never reads a memory word that it has not written since a
core reset or since an enable was set (the first window writes the totals,
the first frame seeds the averages, and the strips are written before they
are read), so no result after a test depends on the pattern that the test
left.

9 Derivative with 64-word FFT strips
====================================

The derivative is a build-time configuration of the block with the two FFT
strips on the 64-word macro ``RM_IHPSG13_2P_64x32_c2`` (specification, section
10). Its ports, their timing, the sample streams, the register port and every
register of sections 1 to 7 are those of the reference configuration. It
differs at the registers in ``CONFIG`` and in the memory test alone.

9.1 Configuration register
--------------------------

``CONFIG`` at 0x020 is read-only. Bits [7:0] give the words of each FFT
strip, 0x40, bits [15:8] the derivative's revision code, 0x01 in release 1.5,
and bits [31:16] read 0. The revision code comes from tie cells that a
metal-only change can reconnect, as the version field's do, so a metal
revision of the derivative reads a new code here. Table 9 gives the two
words that name each design, the speed grade of section 10 among them.

================================================= ============== ==============
Design                                            ID (0x000)     ``CONFIG`` (0x020)
================================================= ============== ==============
release 1.4, the reference configuration          0x0DC1_1410    0x0000_0000
release 1.5, the derivative with 64-word strips   0x0DC1_1410    0x0000_0140
release 1.6, the speed grade at 153.6 MHz         0x0DC1_1410    0x000A_0100
release 1.7, the reference configuration          0x0DC1_1410    0x0000_0000
release 1.7, the derivative with 64-word strips   0x0DC1_1410    0x0000_0140
release 1.7, the speed grade at 153.6 MHz         0x0DC1_1410    0x000A_0100
release 1.8, the reference configuration          0x0DC1_1810    0x0000_0000
release 1.8, the derivative with 64-word strips   0x0DC1_1810    0x0000_0140
release 1.8, the speed grade at 153.6 MHz         0x0DC1_1810    0x000A_0100
================================================= ============== ==============

Software reads the ID word first and ``CONFIG`` after it. A ``CONFIG`` of 0
names the reference configuration. Otherwise bits [19:16] give the clock
plan's cycles a sample, 10 in the speed grade and 0 in the derivative, bits
[7:0] the derivative's strip size, and bits [15:8] the revision code of
either.

9.2 Memory test
---------------

The derivative's test is started and read through the same registers, 0x010
to 0x015, with the same memory indices, sequence and behaviour as section 8.
Indices 2 and 3 (``u_strip0`` and ``u_strip1``) are 64 x 32 words. The
strips get March C- on the solid and the checkerboard background on each
port (phases 0, 1, 3 and 4 of Table 8) and the cross-port pass (phase 6),
all over 64 words. They have no bit-mask pass, since the macro has no mask,
so a strip's failure never reports phase 2 or 5. Phase 2 runs for the
totals and averages memories when one of them is selected, and phase 5
never runs. A strip's failure address in ``MBIST_FAIL`` is six bits wide
(bits [5:0]), and bits [7:6] read 0 for it. A test under ``test_mode`` fails
on every selected memory, the strips included, as in the reference
configuration.

Table 10 gives the length from the accepted start to ``done``, which
``MBIST_CYCLES`` reads, beside the reference configuration's.

============================ ============ ========= ===================
Memories selected            Derivative,  Time (us) Reference, cycles
                             cycles
============================ ============ ========= ===================
``u_tot_i`` and ``u_tot_q``  6,466        46.8      6,466
``u_strip0`` or ``u_strip1`` 2,926        21.2      13,966
``u_avg``                    1,666        12.1      1,666
all five                     8,062        58.3      13,966
============================ ============ ========= ===================

10 Speed grade at 153.6 MHz
===========================

The speed grade is a build-time configuration of the reference configuration
for a chip that runs the core clock at 153.6 MHz, ten cycles a sample
(specification, section 11). Release 1.6 was its first release, and
releases 1.7 and 1.8 lay it out again.
Its ports, port budgets, sample streams, register port and registers are
those of sections 1 to 8 with ``C`` = 10, and it differs from the reference
configuration in its clock and in ``CONFIG`` alone.

10.1 Clocks
-----------

Table 11 gives the grade's clocks. ``core_clk`` must keep ten cycles a sample
while ``core_rst_n`` is high (section 2.1).

============ ====== ============ =============================================
Clock        Mode   Period       Use
============ ====== ============ =============================================
``core_clk`` func   6.5104 ns    153.6 MHz, ten cycles a sample at 15.36 MS/s
``cfg_clk``  func   40 ns        25 MHz, asynchronous to ``core_clk``
``core_clk`` shift  40 ns        scan shift
``cfg_clk``  shift  40 ns        scan shift
============ ====== ============ =============================================

The port budgets of Table 1 stay in nanoseconds. A frame's ``gain_load``
comes 369 cycles (2.40 us) after the cycle of its last sample, against the
limit of 400 cycles (2.60 us), and the pulses of a continuous slot are 640
cycles (4.167 us) apart. The register port keeps its handshake, and the
unit's waits of a memory read are the same in core cycles, so they are
shorter in time. The reset minimum of 160 ns (section 7.1) is 24 core
cycles.

10.2 Configuration register
---------------------------

``CONFIG`` at 0x020 reads 0x000A_0100. Bits [7:0] read 0 for the reference
configuration's 256-word strips, bits [15:8] give the grade's revision code,
0x01, from tie cells that a metal-only change can reconnect, and bits
[19:16] give the clock plan's cycles a sample, 10. The ID word reads
0x0DC1_1810 in release 1.8 (0x0DC1_1410 in releases 1.6 and 1.7), and Table
9 gives the words of each design.

10.3 Memory test
----------------

The grade's memory test is that of section 8 in every register, pass and
cycle, and ``MBIST_CYCLES`` reads the lengths of Table 10's reference
column. Table 12 gives the time that they take at the grade's clock.

============================ ====== ========== ==========
Memories selected            Cycles 138.24 MHz 153.6 MHz
                                    (us)       (us)
============================ ====== ========== ==========
``u_tot_i`` and ``u_tot_q``  6,466  46.8       42.1
``u_strip0`` or ``u_strip1`` 13,966 101.0      90.9
``u_avg``                    1,666  12.1       10.8
all five                     13,966 101.0      90.9
============================ ====== ========== ==========
