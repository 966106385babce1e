==================================================================
Reuss-ODC design review
==================================================================

The plan was reviewed before design work by reviewers who had no part in it and
who received only the requirements and the plan. They worked concrete cases
through it and reported the faults that they could show with a failing case.
Table 1 gives each finding, its severity, the fix made to the plan, the
testbench run or layout run that covers it, and whether that run has been
made. A run named ``test=NAME`` is a case of the top-level testbench, and every
one of them passes on the RTL. Since the sign-off command allows twelve
runs, from release 1.4 on one run plays ``steady_tone`` and then ``growth``,
and another the six memory-test cases ``mbist_*``, each case behind a core
reset. The memory-test findings R18 to R22 were reviewed in the same way
before the test's RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 22 28 10

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - A 0.5 ms slot holds 120 frames, so its last sample ends a frame.
       With only the slot and handshake registers clocked after
       ``tx_in_slot`` falls, that frame's ``gain_load`` waited for the next
       slot, 69,120 cycles or more against 400. The last drain, the
       transmit tail and register accesses outside slots stalled too.
     - high
     - Each coarse gate stays enabled while its unit has work pending
       (frame in flight, drain or estimate, transmit pipeline, register
       access).
     - ``test=slot_edge``, a frame, a window and an integration ending on
       the slot's last sample, and register accesses before the first slot
       and between slots.
     - covered
   * - R2
     - A core reset after the configuration synchronizer caught the
       acknowledge raised ``reg_ack`` with read data 0. A configuration
       reset just before the core saw the request let the core write a
       cleared or mixed address.
     - high
     - Either reset clears the transfer control on both sides and is
       released in each domain, on clock edges since finding R14. The
       interface document states the outcome in each handshake phase.
     - ``test=reset_core`` and ``test=reset_cfg``, each reset alone swept
       across the phases of an access in mid-traffic, then an access in the
       first cycle after release.
     - covered
   * - R3
     - ``u_avg`` is not cleared, so the simulation model holds X and
       ``gain_word`` is unknown from the first ``gain_load``. Zeroed
       contents make every bin with signal rise for about 177 frames.
     - high
     - The first frame after reset or enable seeds both averages with the
       bin power without reading them, and rise decisions wait for the
       settling frames.
     - The four-state simulation (``make fourstate``), with no control
       output unknown after reset and over a slot of eight frames from an
       unknown averages memory, and ``test=settle`` on a steady spectrum.
     - covered
   * - R4
     - Rounding totals at bits 31 to 16 gives 0 for every total at
       ``N = 1``, ``W = 64``, ``L = 255``, and loses an echo 36 dB below
       the probe at ``N = 16``, ``W = 256``. A level of 0 made the
       reference infinite.
     - high
     - Rounding at ``s = max(0, log2(N*W) - 6)`` with saturation, ``2s``
       added back in the log. Zero energy and level 0 give defined codes.
     - ``test=margin``, margin against the model for every ``N*W`` from
       16 to 4,096 except 256, which ``test=echo_change`` reaches, so
       ``s`` from 0 to 6, with levels 0, 1, 128, 200 and 255, echo 0 to
       50 dB below the probe, a silent residual, and isolation clamped at
       both ends. ``test=margin_long``, one integration at
       ``N*W = 16,384`` (``N = 256``, ``W = 64``, ``s = 8``) with an echo
       3 dB above the probe, whose I and Q totals at the echo lag saturate
       at both ends of the 16-bit range. ``make long-margin``, the same
       testbench outside the sign-off bench, one integration each at
       ``N*W`` of 8,192, 32,768 and 65,536 (``s`` of 7, 9 and 10), with
       totals saturated, mid-range and weak, because one integration there
       takes 0.6 to 4.7 million cycles.
     - covered
   * - R5
     - With 16 lanes, ``W = 256`` and ``N = 64`` an integration spans 2,048
       frames, and a release every 480 frames voided every integration. A
       write of ``N``, ``W`` or level in mid-integration referred the
       totals to the wrong scale, 42 dB off for ``N`` from 4 to 256.
     - medium to high
     - A gain change restarts the integration, a release waits for one
       completed integration at the present gain, and ``N``, ``W`` and
       level are latched at its start.
     - ``test=echo_change``, an echo change while the gain regulates, writes
       of ``N``, ``W`` and level in mid-integration, and a gain change
       just after an integration's last window.
     - covered
   * - R6
     - With fine gates alone an idle cycle still clocked the tree and about
       120 gate latches, about 7 pJ against 43 pJ at full load (16%), or
       29% with 5% of flops ungated, against the limit of 14%.
     - high
     - One coarse gate for each unit next to the root, 27 flops outside
       every gate, and the ratio budgeted in clock events.
     - The activity of ``test=idle`` and ``test=workload`` on the final
       netlist (``make idle-power``): idle standard-cell power 3.88% of
       full load, 99.46% of flops behind a clock gate (run r17; 3.13% in
       release 1.1, run r15). The idle
       run's slot ends inside a frame, so a cut frame that kept the FFT's
       gate open would show there.
     - covered
   * - R7
     - Margin subtract, threshold compare, OR, 16-bit subtract and clamp
       compare in series came to about 10.3 ns at the slow corner against
       7.23 ns.
     - medium
     - The decision and ``isolation - margin_min`` are registered, the
       clamp limits precomputed, and the loop ends in a 3:1 select.
     - Placed timing at the slow corner, where the loop's worst path has
       +1.798 ns of slack with ideal clocks (run r02), and the routed loop
       with the sign-off run's extraction and constraints (``make
       worst-paths``): ``u_gain.gain_word[0]`` to ``gain_word[15]``
       through 30 cells, +1.572 ns at the slow corner (run r13), and
       +1.737 ns in release 1.2 (run r17).
     - covered
   * - R8
     - An integer long average with shift 8 and a steady power of 300 stops
       at 173, and with ratio 1.5 and floor 256 the bin rises on every
       frame.
     - medium
     - The averages carry 4 and 14 fraction bits, as many as their largest
       shift.
     - ``test=steady_tone``, a bin stepped from a power of 100 to 300 whose
       long average converges and which then stops rising.
     - covered
   * - R9
     - With 16 lanes, ``N = 1`` and ``W = 16`` the finished half changes
       every 1,152 cycles, so a profile read over the register port mixes
       several integrations. The halves of an averages word can straddle an
       update.
     - medium
     - ``CTRL.hold`` defers the swap, and an ``AVG_LOW`` read latches the
       high half.
     - ``test=profile``, a whole profile under ``hold`` and the averages
       read while the engines run, against one integration and one update
       of the model.
     - covered

A second review of the plan, made by reading the requirements and the plan
against the design as built, found the cases in Table 2. Each was given the
directed test in its row, which was run on the RTL as it stood. Where the test
failed the design was fixed at the cause, and where it passed the design was
left alone. R16 was found afterwards by the register port reset check, and
R17 concerns the ID register across releases; both are kept in the same
table.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 22 28 10

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R10
     - ``tx_in_slot`` rises in the cycle of the slot's first valid. The
       transmit and correlator coarse gates opened on the registered slot,
       one edge late, so the first transmit and residual samples were lost
       and ``tx_out_valid`` did not follow ``tx_in_valid``.
     - high
     - Both gates are also enabled by ``tx_in_slot`` itself. The interface
       allows the rise in the cycle of the first valid.
     - Every testbench run opens its slots 0, 1 or 2 cycles ahead of the
       first valid (65, 15 and 11 slots). With lead 0 all twelve runs
       failed on the earlier RTL and pass now.
     - fixed, covered
   * - R11
     - A full-scale complex tone gives a bin power near 2^26, which would
       not fit the 23 integer bits of the averages and could wrap to 0.
     - high
     - None needed. The bin power is ``(re^2 + im^2) >> 8``, below 2^22
       for any input (specification, sections 3.5 and 5.2), so it fits the
       23 integer bits of both averages.
     - ``test=growth``, a tone on one bin that grows to amplitude 4,096 and
       then 8,191, power 2^18 and 2^20, steps the gain down on both, with
       the averages of that bin read back.
     - covered
   * - R12
     - A frame that ends on the slot's last sample steps the gain down
       about 370 cycles after the slot, when the correlator's gate could
       be closed, so the half-done integration would resume in the next
       slot at two gains.
     - high
     - None needed. The gain controller's ``gain_changed`` holds the
       correlator's coarse gate open, the running integration is dropped,
       and the next one starts at slot sample 128 of the next slot.
     - ``test=slot_edge``, a decision and a ``GAIN`` write after a slot's
       end halfway through an integration, with the isolation, echo,
       status and totals of the next integration against the model.
     - covered
   * - R13
     - Integration A runs at level 64 and software writes 255. B latches
       255 at the swap, and A's estimate would refer its energy to 255
       (12 dB off), or to a gain written during the estimate.
     - high
     - None needed. At A's last window the correlator copies A's ``N``,
       ``W``, level and gain word into the estimator's own registers, which
       alone set ``s`` and the isolation.
     - ``test=echo_change``, level, ``N`` and ``W`` written during an
       integration and a ``GAIN`` write during the estimate, with
       ``ISOLATION``, ``MARGIN``, ``ECHO`` and ``STATUS`` against the model.
     - covered
   * - R14
     - A cfg reset cleared the core's transfer control at once, so the write
       strobe could fall inside the setup window of a register clock gate
       and load part of a word (0x03FF after 0x01FF over 0x0200). A core
       reset could likewise glitch the load of the cfg side's hold
       registers.
     - high
     - Each side clears its transfer control synchronously from the other
       side's reset, stretched and synchronized. The held address and data
       are not reset. Only the request level, the acknowledge level and
       ``reg_ack`` fall at once.
     - ``make port-reset``, 10,160 writes cut by either reset at steps of
       0.25 ns, which checks that the strobe, the gate enables, the control
       and the hold registers change only on their clock's edges. It found
       29,354 changes between edges on the earlier RTL and none now.
     - fixed, covered
   * - R15
     - A slot ends 30 samples into a frame. No rule said whether the
       partial frame is kept, completed by the next slot or left pending,
       which would keep the FFT's gate open through the idle slot.
     - medium
     - None needed in the RTL. The specification and the interface now
       state that a partial frame is discarded at the slot's end, gives no
       ``gain_load``, is no pending work, and that each slot starts a new
       frame at sample 0, as the RTL and the model did.
     - ``test=settle``, slots cut 30 samples into a frame with a steady tone
       across the cuts, followed by a long idle stretch and by a short gap,
       with decisions and averages against the model.
     - covered
   * - R16
     - Found by ``make port-reset`` once it cut reads as well. A core reset
       cleared the acknowledge synchronizer at once, so a reset that fell
       in the ``cfg_clk`` cycle in which a read's data is taken could cut
       the enable of ``reg_rdata``'s gate between edges and leave it partly
       loaded. The core's read data register was also cleared at once while
       the cfg side could be taking it.
     - medium
     - Release 1.1. No reset of one domain acts between edges on what the
       other domain's capture reads: the acknowledge synchronizer and the
       core's read data register have no reset, and the core reset
       synchronizer on ``cfg_clk`` that served only the former is gone. A
       read taken after the reset loads its whole data without ``reg_ack``.
       Made as an ECO on the routed release 1.0 database.
     - ``make port-reset`` with a sweep of the core reset through the
       capture cycle in 0.05 ns steps for every read kind, 9,612 trials,
       and every load of ``reg_rdata`` held to one whole word. It fails with
       64,169 violations on release 1.0 and passes on release 1.1 (run r15).
     - fixed, covered
   * - R17
     - The ID register read version 0x01 in releases 1.0, 1.1 and 1.2,
       although release 1.1 changed what a register read returns under a
       core reset (R16). Software on the chip could not tell which
       behaviour it had.
     - medium
     - Release 1.3. Every release from 1.3 on reads its own version code,
       0x13 for release 1.3. The code's bits come from pairs of tie cells
       that synthesis and layout keep, one cell of each pair connected and
       the other beside it, so that a metal-only change can set any bit
       either way.
     - Every testbench run reads the ID and compares it with the model,
       which checks the whole word at 8, 16 and 32 lanes; ``make
       port-reset`` compares all 32 bits (0x0DC11310) and fails on release
       1.2's RTL. ``make spare-check`` holds each bit's pair side by side
       with one cell connected. The metal-only ECO stage's test change sets
       the code to 0x14 by metal alone, and its routed netlist is proved
       equal to the patched RTL (run r20).
     - fixed, covered (releases 1.4 to 1.7 all read 0x14; release 1.8
       reads 0x18 in every configuration, and every locked case and the
       port and memory-test benches expect 0x0DC1_1810, run r28)
   * - R18
     - A maintenance test with ``tx_in_slot`` low and every enable at 0.
       Each macro clock, and so the joined ``BIST_CLK``, is a unit's gated
       clock, whose coarse gate opens only on reset, slot, busy or a
       register access, so the March elements run with no memory edge.
       Inside a slot the capture registers load only on functional reads,
       so they hold 0 and ``r1`` fails on a good memory. Strip port B has no
       capture register.
     - high
     - Release 1.4. A registered test-active level joins the correlator,
       FFT and growth coarse-gate enables from one cycle before ``BIST_EN``
       rises to one cycle after it falls. A test read also loads the
       capture registers, and strip port B gets capture registers.
     - ``make mbist-faults``: the fault-free test passes and each of 46
       injected faults is flagged with its memory, port, address and bits,
       with the slot low and with it high, 102 runs (run r21).
     - fixed, covered
   * - R19
     - In shift, ``scan_en`` opens every gate and the macros are clocked,
       while ``MEN``, ``BIST_MEN`` and ``BIST_EN`` come from scan flops that
       carry shift data. ``BIST_EN`` then changes next to an enabled access
       on about half the edges, and the memories are written during shift.
     - high
     - Release 1.4. The wrappers AND every ``MEN`` and ``BIST_MEN`` with the
       inverse of ``scan_en``, and ``BIST_EN`` with the inverse of
       ``test_mode``.
     - ``make scan-shift`` through every chain of the routed netlist, with
       memory models that fail the run on any access on either pin set: no
       access (run r21). ``make scan-quiet-bad`` fails on release 1.3's
       netlist at the first shift edge.
     - fixed, covered
   * - R20
     - ``core_rst_n`` falls 2 ns after the edge that launched a March
       write. Both enables clear at once inside the access, with no cycle
       of both enables low before ``BIST_EN`` changes, and the test gate is
       not opened by the reset as the other coarse gates are.
     - high
     - Release 1.4. The reset clears ``BIST_MEN``, ``BIST_WEN`` and
       ``BIST_REN`` at once and drops ``BIST_EN`` two core edges later, and
       the test gate opens during reset. The reset lasts at least 160 ns
       (22 core cycles).
     - ``test=mbist_reset``, a core reset in mid-test with the wrapper
       assertions on, followed by a fault-free test and a normal case, and
       ``make mbist-faults`` with a core reset 2 ns after the edge that
       launched a test write.
     - fixed, covered
   * - R21
     - The core is 1,554,990 um^2 and release 1.3 starts at 52.6%. A
       register beside every BIST input pin is 594 scan flops, about
       37,700 um^2, and 2,500 cells at the design's mean of 16.6 um^2 give
       55.3% before hold buffers.
     - medium
     - Release 1.4. ``BIST_DIN`` and ``BIST_BM`` come from a few pattern
       registers fanned out, one collar serves both totals memories, and
       the test logic has a budget of 30,000 um^2 of synthesized cells,
       about 54.5% at the start.
     - Trial synthesis: 27,438 um^2, 1,859 cells, 272 flops; 54.4% at the
       start (run r21).
     - fixed, covered
   * - R22
     - The headroom to the power goal is 0.154 mW. The ``BIST_CLK`` pins sit
       on clocks that run in the sustained workload, and the typical
       Liberty view charges about 0.30 pJ an edge while ``BIST_REN`` is 1,
       even with both enables low: 7 x 0.30 pJ x 138.24 MHz = 0.29 mW.
       Compare gates on the capture outputs switch on every functional
       read.
     - medium
     - Release 1.4. ``BIST_MEN``, ``BIST_WEN`` and ``BIST_REN`` are 0 from
       reset and outside a test, checked by an assertion, and the compare
       inputs are ANDed with the test-active level.
     - Sustained power of the first layout 19.093 mW, 18.657 mW at
       sign-off once the spare gates hung on the test's clock; the test
       logic draws 0.020 mW at full load and 0.002 mW when idle (run r21).
     - fixed, covered
   * - R23
     - Review of the plan's change that keeps one failure record in the
       sequencer. In a read-only element (``up(r0)``, the bit-mask pass's
       last element) reads come every cycle, so a record loaded one cycle
       after a registered fail would take the next word and the next
       address.
     - medium
     - None needed. The collars' fail is combinational from the captured
       word, and the record loads on the compare's own edge from the same
       word and the counter less its fixed distance.
     - ``make mbist-faults``: the written-mask faults on even bits
       (``mask-m1``, ``mask-m2-b``) are first seen in the bit-mask pass's
       read-only element and report their address and failing bit.
     - covered
   * - R24
     - The same review: if the totals collar returned one fail line for
       both memories, a second failing totals memory would not be flagged.
     - low
     - None needed. The totals collar returns one fail line for each
       memory.
     - ``test=mbist_status``, a test under ``test_mode`` in which every
       selected memory, both totals memories among them, must be flagged.
     - covered
   * - R25
     - The same review: with the link down, a start refused while a
       completed integration waits on ``CTRL.hold`` could stay refused if
       clearing ``hold`` gave the correlator no clock edge.
     - medium
     - None needed. Every coarse gate opens for a register access, and
       clearing ``hold`` swaps a waiting integration at once (interface,
       section 5), so the correlator finishes and the next start is
       accepted.
     - ``test=mbist_hold`` (run r25) holds a completed integration on
       ``hold`` with the link down, has a start refused, clears ``hold``
       and then runs a test of all five memories, at nine and at ten cycles
       a sample. ``test=mbist_refuse`` covers refused starts while an
       estimate is in flight and with each enable set, and an accepted start
       with ``hold`` alone.
     - covered, run r25: the case passes at both cadences

The plan of the derivative with 64-word FFT strips (release 1.5,
specification, section 10) was reviewed in the same way, against the
requirements, the released RTL, model, case generator and documents, and the
kit's datasheets, Liberty views and abstracts of both two-port macros. The
review confirmed the macro areas, the read, write and idle-edge energies and
the saving of about 0.64 mW a strip. It corrected the idle-edge cost (about
0.11 mW a strip), the number of selects (164) and the die (about
1,512,000 um^2), and found the cases in Table 3. Each was fixed in the plan,
and the derivative's RTL follows the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 22 28 10

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R26
     - Release 1.4's strip wrapper ties ``A_WEN`` = 0, ``A_REN`` = 1,
       ``B_WEN`` = 1 and ``B_REN`` = 0. A select on address, data and
       ``MEN`` alone leaves them so. The test's first ``up(w0)`` on port A
       is then a read, and the next ``r0`` fails on a good strip at address
       0. Every test read on port B is a write of ``B_DIN``, so a read fault
       on port B alone is never seen.
     - high
     - Release 1.5. All five inputs of each port (``ADDR``, ``DIN``,
       ``MEN``, ``WEN``, ``REN``) go through the select. The functional side
       keeps the static values, the test side takes the collar's enables,
       and a wrapper assertion checks that no port has ``MEN``, ``WEN`` and
       ``REN`` high together.
     - ``make mbist-faults STRIP_WORDS=64``: every fault class on each strip
       port alone, flagged with its memory, port and address, with the slot
       low and with it high. The derivative's fault-free memory-test cases
       (``test=mbist_run_strip64`` and the other ``mbist_*_strip64``).
     - fixed, covered (run r23: 130 fault runs pass, fault-free cases pass in the sign-off bench)
   * - R27
     - The plan gated only ``MEN`` with ``scan_en``. A test under
       ``test_mode`` would reach the strips through the select and pass,
       where the model and cases expect every selected memory to fail with
       ``BIST_EN`` held off. The case that resets the core 9,000 cycles
       after a strips-only start would, with 64-word strips (about 2,930
       cycles), reset after the test had ended, so no reset fell inside the
       port B and cross-port passes.
     - medium
     - Release 1.5. The select is held off while ``test_mode`` is high, as
       ``BIST_EN`` is. The derivative's reset points come from the model's
       pass boundaries, and the case generator checks that the test is busy
       at each.
     - ``test=mbist_reset_strip64``, core resets inside the strips' port B
       and cross-port passes with the wrapper assertions on, each followed
       by a fault-free test. The ``test_mode`` runs of ``make mbist-faults
       STRIP_WORDS=64``, in which each selected strip must fail.
     - fixed, covered (run r23: mid-test resets in pass 4 and pass 6, test_mode runs fail every selected memory)
   * - R28
     - The specification puts the FFT in two 256x32 two-port SRAMs, and the
       repository holds one design. A second configuration with its own
       memories, outline and views could be read as a second design or as
       a changed requirement.
     - medium
     - Release 1.5. The derivative is a build-time configuration of the same
       RTL, testbench and flow, as ``LANES`` is (define ``ODC_STRIP64``,
       ``make STRIP_WORDS=64``). The reference configuration keeps release
       1.4's layout, views and manifest and heads the README, and the
       specification, section 10.1, states the one departure and its reason,
       64 of 256 words used.
     - ``make release-1.4``, release 1.4 rebuilt to its manifest from the
       same tree. ``make reference-equiv``, the reference configuration of
       the RTL of releases 1.5 and 1.6 proved equal to release 1.4's routed
       netlist. The README's first table is the reference configuration's.
     - fixed, covered (run r23: release 1.4 rebuilt to its 12 views, reference configuration equivalent; run r27: release 1.7 lays out the repaired RTL in every configuration, and releases 1.4 to 1.6 rebuild to their manifests)
   * - R29
     - The power check weighs ``MEN``, ``WEN`` and ``REN`` as independent.
       With ``B_WEN`` following the writes (high on 224 of 576 cycles,
       p = 0.39) it charges writes on p^2 = 0.15 of the cycles, about 1.5 mW
       low for each strip, so the 17.70 mW goal would be judged on a figure
       near 14.4 mW.
     - medium
     - Release 1.5. ``WEN`` and ``REN`` stay static in operation, as in
       release 1.4, and ``MEN`` alone marks an access. The plan's saving
       counts the idle edges at those values.
     - The derivative's sustained power run, with each strip's internal
       power in the power table beside the figure that 224 reads, 224 writes
       and 352 idle edges a frame give from the Liberty energies (``make
       power-table STRIP_WORDS=64``).
     - fixed, covered (run r23: 2.72 mW each in the check beside 2.62 mW by the Liberty energies)
   * - R30
     - Every locked case reads the ID word, and the register port check
       expects 0x0DC1_1410, so the derivative reads it too, although its
       memory test differs (8,062 cycles for all five memories in place of
       13,966). Software could not tell the derivative from release 1.4,
       against the rule of finding R17.
     - medium
     - Release 1.5. The read-only register ``CONFIG`` at 0x020 gives the
       strip size and the derivative's revision code, from pairs of tie
       cells that a metal-only change can set, and reads 0x0000_0140. It
       reads 0 in release 1.4, and no case reads 0x020 as unmapped. The
       interface document states that the ID word and ``CONFIG`` together
       name the design.
     - Every derivative case reads ``CONFIG``. The metal-only ECO stage's
       test change on the derivative (``make eco-metal STRIP_WORDS=64``,
       patch ``eco/strip64_change/change.patch``) changes its revision code.
     - fixed, covered (run r23: CONFIG reads 0x0000_0140; run r24: the test change sets revision 0x02)

Table 4 gives the findings on the plan of the speed grade at 153.6 MHz
(specification, section 11), which is release 1.6. The plan follows the
fixes, and release 1.6's sign-off run (run r26) covers them.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 22 28 10

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R31
     - The memory reads cannot meet 6.5104 ns as laid out. The slow Liberty
       view of the two-port 256x32 macro gives 5.25 to 5.57 ns from
       ``A_CLK`` to ``A_DOUT``, about 5.85 ns with the 5% derate. With
       0.22 ns of uncertainty and the capture flop's setup, about 0.3 ns of
       the period remain for the wire, the load and the skew to the capture
       flop, against about 1.0 ns at 138.24 MHz.
     - high
     - Speed grade. One capture flop for each memory output bit against its
       pin, with no buffer between them, and the readers fanned out after
       it. The memories' clock pins are clocked early by as much as the
       stage after the capture flop can give. Register changes that this
       needs go behind the grade's switch (R32).
     - The trial layout at 6.5104 ns (run r25) gives the slack of the read
       paths and of the stages after them, which sizes the early clock.
       The grade's sign-off timing at the slow corner holds the closure.
     - fixed, covered (run r26: release 1.6 meets 6.5104 ns with +0.196 ns
       of setup and +0.073 ns of hold, the strips' reads +0.40 and +0.38 ns
       and their next stage +0.27 and +0.21 ns, every memory output bit on
       its capture registers with no buffer; run r25: the trials)
   * - R32
     - Moving registers in the shared RTL breaks the proof against release
       1.4. A register moved, added or duplicated for timing in the RTL
       that every configuration shares changes the reference
       configuration's state, so it can no longer be proved equal to
       release 1.4's routed netlist, and the derivative no longer matches
       release 1.5.
     - medium
     - Speed grade. Register changes for timing go behind the grade's
       switch (define ``ODC_153MHZ``), so the reference configuration and
       the derivative keep the RTL of their releases. Logic between
       unchanged registers may be restructured in the shared RTL, where the
       proof holds it.
     - ``make reference-equiv``, the reference configuration of the RTL of
       releases 1.5 and 1.6 proved equal to release 1.4's routed netlist,
       and the rebuild of releases 1.5 and 1.6 to their manifests in ``make
       signoff``.
     - fixed, covered (run r26: release 1.6 needed no register change, and
       ``make signoff`` on a clean clone proves the reference configuration
       against release 1.4 and rebuilds release 1.5 to its manifest; run
       r25)
   * - R33
     - Only the top-level bench was to take the cadence. The plan gave ten
       cycles a sample to the top-level testbench alone, so the project's
       other benches would run the grade's RTL at the reference
       configuration's nine cycles and period, and a fault that shows only
       at ten cycles or at 6.5104 ns would pass them.
     - medium
     - Speed grade. Every bench takes the period and the cycles a sample
       (``+period_ns`` and ``+sample_cycles``), which ``make
       SPEED_GRADE=153`` sets to 6.5104 ns and 10.
     - Every bench of the grade's build at 6.5104 ns and ten cycles a
       sample, and of the reference configuration at 7.2338 ns and nine
       (run r25).
     - covered (run r25: every bench passes at both cadences and fails on
       a wrong one; run r26: release 1.6's sign-off run and its own benches
       at ten cycles and 6.5104 ns)
