.. README.rst : table of implementation runs of the odc block

Implementation runs
===================

Every run below was made from the commit named in its row, with the flow's
pinned thread count of eight, at the slow corner (1.08 V, 125 C) with 5%
derates and 0.22 ns setup uncertainty. Timing before the clock tree uses ideal
clocks and parasitics estimated from placement. A dash means the stage was not
reached, so the figure does not exist yet.

The run table lists the stage reached and the main figures of each run. From
r03 on the slack is the sign-off command's, with extracted parasitics, setup at
the slow corner and hold at the fast corner.

====  =========  ===========  ========  =======  ========  ========  =====  ==========  =======
Run   Commit     Stage        WNS ns    TNS ns   Hold ns   Overflow  DRC    Cells       Area um2
====  =========  ===========  ========  =======  ========  ========  =====  ==========  =======
r01   1256db0    synthesis    --        --       --        --        --     28,103      466,532
r02   1256db0    placement    +0.553    0.000    -0.549    --        --     31,632      563,326
r03   f08621e    routed       +0.532    0.000    +0.024    0         0      33,930      592,460
r04   229d8ab    sign-off     +0.308    0.000    +0.062    0         0      34,448      596,486
r06   3f00abb    release      +0.308    0.000    +0.062    0         0      34,448      596,486
r07   c2b0813    sign-off     +0.525    0.000    +0.057    0         0      33,292      587,652
r08   d3d69d5    release      +0.525    0.000    +0.057    0         0      33,292      587,652
r10   9601b5f    sign-off     +0.525    0.000    +0.057    0         0      33,292      587,652
r11   261ff3e    routed       +0.606    0.000    +0.061    0         0      32,791      589,785
r12   261ff3e    supply       --        --       --        --        --     32,791      589,785
r13   c607410    sign-off     +0.606    0.000    +0.061    0         0      32,791      589,785
r14   96574a4    release      +0.606    0.000    +0.061    0         0      32,791      589,785
r15   96d7d7a    release ECO  +0.606    0.000    +0.061    0         0      32,792      589,669
r16   96d7d7a    power        --        --       --        --        --     32,792      589,669
r17   bee8d81    sign-off     +0.571    0.000    +0.065    0         0      33,523      592,198
r18   cd74ba2    release      +0.571    0.000    +0.065    0         0      33,523      592,198
r19   355682c    release      +0.528    0.000    +0.055    0         0      34,287      605,300
r20   81830f0    metal ECO    +0.528    0.000    +0.055    0         0      34,287      605,300
r21   11266f2    release      +0.535    0.000    +0.064    0         0      36,766      644,034
r22   e4ac8cf    metal ECO    +0.426    0.000    +0.056    0         0      36,766      644,034
r23   1400d46    release      +0.526    0.000    +0.038    0         0      36,605      639,788
r24   1400d46    metal ECO    +0.526    0.000    +0.038    0         0      36,605      639,788
r25   943ca0c    grade trial  +0.047    0.000    +0.065    0         0      37,481      647,211
r26   01cad7d    release      +0.196    0.000    +0.073    0         0      38,092      651,417
r27   218eab5    release      +0.294    0.000    +0.070    0         0      36,783      644,782
r28   f423ab2    release      +0.312    0.000    +0.051    0         0      37,006      650,101
====  =========  ===========  ========  =======  ========  ========  =====  ==========  =======

Cells count standard cells without the five memories (341,999 um2, not in the
area column; 254,708 um2 on the derivative with 64-word strips, runs r23 and
r24). The hold figure at placement is before any hold repair. Run r27's row
gives release 1.7's reference configuration; its derivative kept +0.253 and
+0.051 ns (36,883 cells) and its grade +0.375 and +0.056 ns (37,516 cells).
Run r28's row gives release 1.8's reference configuration; its derivative
kept +0.191 and +0.062 ns (37,713 cells) and its grade +0.428 and +0.059 ns
(37,532 cells).

The records below give the cause and the decision of each run.

- r01_lane_count.rst: trial synthesis and placement at 8, 16 and 32 lanes.
- r02_first_placement.rst: the designed floorplan placed at 16 lanes.
- r03_clock_tree_and_route.rst: clock tree, routing and the first sign-off checks.
- r04_signoff.rst: the whole sign-off run and the idle-power ratio.
- r05_own_checks.rst: the project's own checks, each seen to fail on a bad input.
- r06_release.rst: the release run after the longer testbench runs.
- r07_review_cases_and_freeze.rst: the second review's cases, the register
  port's synchronous clear, shared tie cells, the whole sign-off run and the
  RTL freeze.
- r08_release.rst: the release run on the layout of r07.
- r09_new_own_checks.rst: the register port reset check, the idle clock-gate
  check and the long margin run, each seen to fail on a bad input.
- r10_make_signoff.rst: the whole make signoff once more, with the new own
  checks.
- r11_clock_tree.rst: the clock tree's skew and insertion delay, their cause
  and the tree builder's new settings.
- r12_supply_pitch.rst: the static drop with chip straps at 151.2 to
  1209.6 um, an analysis apart from the sign-off run.
- r13_signoff_outline.rst: the whole sign-off with the outline goal from a
  clean clone, the worst paths, the gain loop and the surviving mutant.
- r14_release_1_0.rst: the release 1.0 run with the release bars, and the
  manifest of its views.
- r15_release_1_1.rst: release 1.1, the fix of R16 made as an ECO on the
  routed release 1.0 database, the register port reset check before and
  after, the frozen figures, the strict antenna deck and the output-port
  slack traced.

- r16_power_1_1.rst: release 1.1's power by class, unit and memory port,
  from the release run of r15.
- r17_power_recovery.rst: the power recovery for release 1.2, each change
  with its measured saving, and the whole sign-off run of its layout.
- r18_release_1_2.rst: release 1.2 from a clean clone, its own checks, the
  equivalence proof's new hints and the manifest of its views.
- r19_release_1_3.rst: release 1.3, with the revision code and 45 groups of
  spare cells, the clock tree held to release 1.2's cells, and the make
  signoff and release runs.
- r20_metal_eco_test.rst: the metal-only ECO stage on its test change, the
  base-layer check, the sign-off checks of the ECO layout and its proofs.
- r21_release_1_4.rst: release 1.4 with the memory built-in self-test, its
  trial synthesis, the power of each layout on the way and the spare gates
  moved onto the test's clock, the fault runs, and the make signoff and
  release runs.
- r22_metal_eco_1_4.rst: the metal-only ECO stage on release 1.4, the
  fanout, slew and hold rules that the stopped spare clock needed, and the
  ECO layout's checks.

- r23_release_1_5.rst: release 1.5, the derivative with 64-word FFT strips:
  the RTL difference, trial synthesis, outline and pin order, the clock
  tree's skew limit and power, timing, cells and the fault runs.
- r24_metal_eco_1_5.rst: the metal-only ECO stage on the derivative, its
  second set of revision tie pairs and the hold buffers it needed.
- r25_grade_153mhz.rst: the speed grade at 153.6 MHz in qualification: the
  cadence in the model and every bench, the grade's build and sign-off
  configuration, trial layouts at 6.5104 ns with slack by class, the
  capture trial, the derivative at the grade's period, power, the power of
  a running memory test on release 1.4, and the closure plan. The row gives
  the grade trial, timed at 6.5104 ns; the capture trial reached +0.281 ns
  and +0.070 ns.
- r26_release_1_6.rst: release 1.6, the speed grade at 153.6 MHz closed:
  the capture registers and early memory clocks as the grade's flow, the
  layouts on the way with their causes, the capture drive, slack by class
  beside the capture trial and release 1.4, the clock network's power by
  part, the memory test's power, the views against release 1.4's, the
  metal-only ECO stage's test change, and the sign-off, make signoff and
  release runs.
- r27_release_1_7.rst: release 1.7, three RTL faults and the memory test
  pins repaired in all three configurations: the faults and their repair,
  the new cases and their failures before the repair, the derivative's and
  the grade's layouts on the way, the ``BIST_EN`` arrival and clock pin
  checks on the earlier and the new layouts, the frozen releases, and the
  sign-off runs.
- r28_release_1_8.rst: release 1.8, where integrations start after a
  change of gain, probe level or probe enable, and version 0x18, in all
  three configurations: the fault and its repair, the new cases and their
  failures before the repair, the layouts on the way with the tie pair and
  routed-net repair steps, slack by class, the frozen releases, and the
  sign-off runs.

``signoff.csv`` holds the figures that the sign-off command's record check
compares later runs with: under ``odc``, ``odc-strip64`` and
``odc-153mhz`` those of release 1.8's three layouts, each written by a whole
``--record`` run of r28. Those of releases 1.4 to 1.7 (runs r21, r23, r26
and r27) are in the file's history.
