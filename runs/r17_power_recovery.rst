.. r17_power_recovery.rst : power recovery for release 1.2

r17 Power recovery for release 1.2
==================================

Release 1.1 draws 20.744 mW in the sign-off power check of the sustained
workload at the typical corner (run r15, table of run r16). Release 1.2 must
draw at most 18.67 mW in the same check, 10% less, with the function, the
timing targets and the block's die and pins unchanged. The goal stands as a
``[[goal]]`` on ``power_mw`` in ``signoff/odc.toml``.

Four changes were made, each a commit of its own, and each was measured by a
full layout of its commit and the sign-off power check alone
(``signoff run signoff/odc.toml -D layout=flow --only power``). The last
layout, of commit bee8d81, then passed a whole sign-off run with
``--record`` at 18.167 mW, 12.4% below release 1.1
(``excerpts/r17_signoff_summary.txt``)::

  PASS  frozen       4 of 4 items passed, 299 s
  PASS  power        4 of 4 items passed, 864 s
  PASS  drc          3 of 3 items passed, 2159 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS odc: 30 passed; not applicable: rebuilt, levels, faults, record

Where the power went
--------------------

The table of run r16 gave the causes, in this order.

- The clock network took 3.96 mW (19%), 3.78 mW of it in the tree's buffers
  and inverters. Of these, 95 were ``sg13g2_buf_16`` and 208
  ``sg13g2_buf_8``, which the tree builder used to hold the skew limit of
  0.05 ns across gated and ungated branches.
- 269 flops on ``core_clk`` clocked in every cycle and took 1.58 mW, 168 of
  them in the correlator's drain and estimate control and 44 in the FFT.
  Their gates stayed open through the workload although most of the
  registers change only a few times a frame.
- The butterfly took 3.58 mW, its multiplier switching on every butterfly.
- The SRAMs took 8.43 mW (41%), but every port's accesses equalled what the
  algorithm needs (224 a strip port, 128 averages accesses a frame), so no
  access could be saved. ``make memory-access`` now holds every port to its
  need, frame by frame.

Changes and their savings
-------------------------

Table 1 gives the power check of each layout, each built from a clean build
folder at its commit (build folders ``/var/cache/odc/s1`` to ``s3`` and
``build/odc`` of this session). The first row is release 1.1 rebuilt by
``make release-1.1`` and measured the same way (``-D layout=eco``), which
gives run r15's figure exactly.

=====================================  =========  ======  =====  =====  =====  =====  =======
Layout                                 Commit     Total   Clock  Seq.   Comb.  SRAM   Saving
=====================================  =========  ======  =====  =====  =====  =====  =======
release 1.1, rebuilt                   96d7d7a    20.744  3.959  6.014  2.345  8.427  --
enables on change                      804fe23    19.850  3.908  5.056  2.457  8.430  0.895
butterfly bypass for twiddles 1, -j    645eeed    19.538  3.781  4.916  2.411  8.430  0.312
tree skew limit 0.15 ns                5bef7bc    18.518  2.730  4.907  2.451  8.430  1.020
release 1.1's die and pins             bee8d81    18.167  2.434  4.920  2.382  8.432  0.350
=====================================  =========  ======  =====  =====  =====  =====  =======

All figures are in mW at the typical corner. Commit 119ca75 set the die and
pins, and bee8d81 changed only the sign-off configuration and the rebuild of
the earlier releases, so its layout is that of 119ca75.

- Enables on change (804fe23): the registers that loaded in every cycle got
  fine clock gates enabled by a change of their input or by the condition that
  updates them, in the correlator (input, control, tag, drain, command,
  estimate and register groups), the estimator's state, the gain controller's
  limits and pipeline, the FFT's counters and the growth unit's valid flags.
  Synthesis then gives 87 clock gates in place of 71. Release 1.2 has 43
  flops at the full rate against 269, taking 0.27 mW against 1.58 mW.
- Butterfly bypass (645eeed): for the twiddles 1 and -j, 94 of the 192
  butterflies of a frame, the product is taken by a multiplexer, the
  multiplier's operands are held at zero and its partial product registers
  are not clocked. The six-cycle timing holds, and the locked testbench's
  butterfly assertion passes.
- Tree skew limit (5bef7bc): with 0.15 ns, the tree builder drives the
  leaves through small inverters. The tree now holds 14 ``sg13g2_buf_16`` and
  38 ``sg13g2_buf_8`` (table 2). Release 1.2's setup slack is 35 ps below
  release 1.1's, and its hold slack 4 ps above.
- Release 1.1's die and pins (119ca75): the floorplan takes the die and
  every pin position from release 1.1's routed DEF
  (``flow/interface_1_1.tcl``, written by ``make interface``) in place of a
  die sized from the new synthesis at 52%. The die is 11 x 3.8 um smaller
  and the clock network's power falls by a further 0.30 mW. The cause of
  that share was not traced beyond the class figures.

Table 2 gives the clock tree's buffers and inverters by size, from the power
check's instance list of the rebuilt release 1.1 and of run r17.

=====================  ==========  ===========  ==========  ===========
Cell                   1.1 count   1.1 mW       1.2 count   1.2 mW
=====================  ==========  ===========  ==========  ===========
``sg13g2_buf_16``      95          0.950        14          0.402
``sg13g2_buf_8``       208         1.310        38          0.428
``sg13g2_buf_4``       52          0.317        10          0.094
``sg13g2_buf_1/2``     64          0.203        26          0.096
``sg13g2_inv_16``      34          0.183        17          0.160
``sg13g2_inv_8``       248         0.366        160         0.292
``sg13g2_inv_4``       419         0.390        718         0.638
``sg13g2_inv_1/2``     60          0.055        125         0.085
total                  1,180       3.775        1,108       2.194
=====================  ==========  ===========  ==========  ===========

Tried and left out
------------------

Three further attempts were measured in an earlier session's experiment
copies, whose build folders were not kept, so their figures cannot be read
again here.

- The SRAM wrappers' read and write enables tied to the accesses alone read
  14.78 mW, but the saving was an artefact: the power check weighs the
  conditions of a memory's internal power as independent, so a lower duty on
  one pin lowered every state. The real saving, from the memories' own
  tables, was about 0.2 mW, and the change was reverted.
- The clock tree without its non-default rule saved 0.02 mW.
- Timing repair with power recovery saved 0.08 mW and took the setup slack
  from +0.684 to +0.235 ns.

Power by unit, before and after
-------------------------------

Table 3 compares the largest units of run r16's table (release 1.1) with
run r17's (``excerpts/r17_power_table.rst``, ``make power-table``).

===========================================  ==========  ==========  ========
Unit                                         1.1 mW      1.2 mW      Change
===========================================  ==========  ==========  ========
Clock tree buffers and inverters             3.775       2.194       -1.581
Drain and estimator (rest of u_corr)         1.796       1.095       -0.701
FFT datapath (u_fft)                         4.135       3.925       -0.210
of which u_fft.u_butterfly                   3.582       3.459       -0.124
Gain controller (u_gain)                     0.115       0.003       -0.112
Growth detector (u_growth)                   0.601       0.568       -0.033
Lanes together                               1.165       1.194       +0.029
Clock gates                                  0.184       0.239       +0.056
SRAM macros (class figure)                   8.427       8.432       +0.005
Total                                        20.744      18.167      -2.577
===========================================  ==========  ==========  ========

The memories' figures stay estimates for the reason above. Their accesses
per frame are unchanged and equal the need at every port.

Timing, clock tree and corners
------------------------------

Table 4 gives the sign-off run's worst slack for each mode and corner, between
registers and from inputs (setup, hold) and to outputs.

==========  ======  ===========  ===========  ==========  ==========
Mode        Corner  Setup ns     Hold ns      Out setup   Out hold
==========  ======  ===========  ===========  ==========  ==========
func        slow    +0.571       +0.236       +1.854      +0.480
func        typ     +2.324       +0.140       +2.496      +0.276
func        fast    +2.976       +0.065       +2.859      +0.163
shift       slow    +19.075      +0.236       +18.981     +0.481
shift       typ     +19.350      +0.140       +19.296     +0.276
shift       fast    +19.506      +0.065       +19.474     +0.163
==========  ======  ===========  ===========  ==========  ==========

The worst setup path runs from ``u_strip0``'s read data to the butterfly's
capture register, and the worst hold path from the correlator's totals
address to ``u_tot_q`` at the fast corner (``excerpts/r17_worst_paths.txt``).
The port budgets are held at every corner. The port registers' clock skew is
0.075 ns on ``core_clk`` and 0.005 ns on ``cfg_clk`` at the slow corner
(limits 0.5 and 1.2 ns). The mean insertion delay of ``core_clk`` is 1.812 ns
at the slow corner by the sign-off command's count and 1.903 ns over the
flops by ``make clock-tree``. The arrivals spread over 0.282 ns across flops,
latch and memories (0.137 ns in release 1.1) and over 0.203 ns across the
flops alone (specification, section 2).

The sustained power at the slow corner (1.08 V, 125 C) is 15.397 mW and at
the fast corner (1.32 V, -40 C) 22.658 mW (``make power-corners``). The same
checks on the rebuilt release 1.1 (``-D layout=eco -D power_corner=...``)
read 17.435 and 25.845 mW. The idle run draws 0.379 mW (release 1.1
0.386 mW), and ``make idle-power`` gives 3.88% of full load and 99.46% of
flops gated.

Checks
------

On the layout of bee8d81 the project's own checks passed: view read-back
(``CHECK VIEWS PASS``), four-state reset, register port reset
(``PORT RESET PASS``), idle clock gates (``GATE CHECK PASS``), long margin
(``BENCH PASS``, latency 369 cycles), scan shift (8 of 8 chains), idle
power, the strict antenna deck (no violations, 829 s) and memory access.
``make release-1.1`` rebuilt releases 1.0 and 1.1, and all 12 views of each
equalled its manifest.

The sign-off command's mutants caught 26 of 30 (the bar is 85%). Of the four
survivors, the two that hold a coarse gate's busy term at 1
(``u_corr.drain_active_q`` and ``u_corr.u_iso.stage_valid_q[3]``) fail
``make gate-check``, whose gates then stay open through the idle stretch.
The read enable of ``u_strip1`` held at 1 fails the new
``make memory-access`` (69,559 accesses against 26,880), which
``make memory-access-bad`` repeats. ``u_fft.bin_index`` without a reset stays
uncaught, as in release 1.1, because it is read only with its valid.

The LEF view equals release 1.1's except for the antenna figures of 190 of
its 206 pins (``make lef-diff``).

Not run or open
---------------

- The proof of the full flow's netlist against the RTL is recorded with the
  release run, run r18.
- The attempts under "Tried and left out" cannot be read again.
