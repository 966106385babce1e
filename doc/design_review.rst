==================================================================
Reuss-ODC design review
==================================================================

The plan was reviewed before design work by reviewers who had no part in it and
who received only the requirements and the plan. They worked concrete cases
through it and reported the faults that they could show with a failing case.
Table 1 gives each finding, its severity, the fix made to the plan, and the
testbench run or layout run that covers it. A run marked planned has not been
run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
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
     - ``test=slot_edge``, a frame ending on the slot's last sample, and
       ``test=reg_idle``, accesses outside and before any slot. Planned.
   * - R2
     - A core reset after the configuration synchronizer caught the
       acknowledge raised ``reg_ack`` with read data 0. A configuration
       reset just before the core saw the request let the core write a
       cleared or mixed address.
     - high
     - Both synchronizers and the core's transfer control are cleared by
       either reset and released in their domain. The interface document
       states the outcome in each handshake phase.
     - ``test=reset_core`` and ``test=reset_cfg``, each reset in every
       phase, in mid-traffic, then an access in the first cycle after
       release. Planned.
   * - R3
     - ``u_avg`` is not cleared, so the simulation model holds X and
       ``gain_word`` is unknown from the first ``gain_load``. Zeroed
       contents make every bin with signal rise for about 177 frames.
     - high
     - The first frame after reset or enable seeds both averages with the
       bin power, and rise decisions wait for the settling frames.
     - The four-state run with no control output unknown after reset, and
       ``test=settle`` on a steady spectrum. Planned.
   * - R4
     - Rounding totals at bits 31 to 16 gives 0 for every total at
       ``N = 1``, ``W = 64``, ``L = 255``, and loses an echo 36 dB below
       the probe at ``N = 16``, ``W = 256``. A level of 0 made the
       reference infinite.
     - high
     - Rounding at ``s = max(0, log2(N*W) - 6)`` with saturation, ``2s``
       added back in the log. Zero energy and level 0 give defined codes.
     - ``test=iso_corners``, margin against the model for ``N*W`` from 16
       to 65,536, levels 0, 1 and 255, echo 0 to 50 dB below the probe.
       Planned.
   * - R5
     - With 16 lanes, ``W = 256`` and ``N = 64`` an integration spans 2,048
       frames, and a release every 480 frames voided every integration. A
       write of ``N``, ``W`` or level in mid-integration referred the
       totals to the wrong scale, 42 dB off for ``N`` from 4 to 256.
     - medium to high
     - A gain change restarts the integration, a release waits for one
       completed integration at the present gain, and ``N``, ``W`` and
       level are latched at its start.
     - ``test=gain_track``, an echo change while regulating, and
       ``test=cfg_midway``, writes in mid-integration. Planned.
   * - R6
     - With fine gates alone an idle cycle still clocked the tree and about
       120 gate latches, about 7 pJ against 43 pJ at full load (16%), or
       29% with 5% of flops ungated, against the limit of 14%.
     - high
     - One coarse gate for each unit next to the root, about 20 flops
       outside them, and the ratio budgeted in clock events.
     - ``test=idle`` and the sustained workload ``test=workload`` on the
       final netlist, with the power ratio and gated-flop fraction from the
       project's script. Planned.
   * - R7
     - Margin subtract, threshold compare, OR, 16-bit subtract and clamp
       compare in series came to about 10.3 ns at the slow corner against
       7.23 ns.
     - medium
     - The decision and ``isolation - margin_min`` are registered, the
       clamp limits precomputed, and the loop ends in a 3:1 select.
     - Placed timing at the slow corner, with the loop's worst path in the
       run record. Planned.
   * - R8
     - An integer long average with shift 8 and a steady power of 300 stops
       at 173, and with ratio 1.5 and floor 256 the bin rises on every
       frame.
     - medium
     - The averages carry 4 and 14 fraction bits, as many as their largest
       shift.
     - ``test=steady_tone``, the long average converges and no bin rises.
       Planned.
   * - R9
     - With 16 lanes, ``N = 1`` and ``W = 16`` the finished half changes
       every 1,152 cycles, so a profile read over the register port mixes
       several integrations. The halves of an averages word can straddle an
       update.
     - medium
     - ``CTRL.hold`` defers the swap, and an ``AVG_LOW`` read latches the
       high half.
     - ``test=profile_read``, a profile and the averages read while the
       engines run, against one integration and one update. Planned.
