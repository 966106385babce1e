.. r25_grade_153mhz.rst : speed grade at 153.6 MHz, cadence and trial layouts

r25 Speed grade at 153.6 MHz: cadence and trial layouts
=======================================================

The speed grade runs the reference configuration at 153.6 MHz (6.5104 ns)
and takes one sample every ten cycles within a slot (specification, section
11). This run qualifies the cadence in the model and every testbench, gives
the grade its build and sign-off configuration, and sizes the timing closure
with trial layouts at 6.5104 ns. The trials use release 1.4's RTL, die,
pins, grid and floorplan; the only RTL difference of the grade is the
configuration register. The grade is not closed or released here, and its
sign-off configuration has no power goal yet. The figures come from the
working tree of commit 943ca0c unless a section names another.

Build configuration
-------------------

``make SPEED_GRADE=153`` builds the grade in ``build/odc_153mhz`` with the
define ``ODC_153MHZ``, the constraints ``constraints/odc_153mhz_func.sdc``
(period 6.5104 ns, 6.5 ns on the crossings and reset releases), the flow
overlay ``flow/153mhz_settings.tcl`` and the design description
``designs/odc_153mhz.json``, whose twelve bench runs take ``+sample_cycles=10``.
``signoff/odc_153mhz.toml`` (``odc-153mhz``) includes the locked
``odc_153mhz.limits.toml`` and freezes the ports, pins, pin order and outline
of release 1.4. ``CONFIG`` reads 0x000A_0100 in the grade: 10 in the clock
plan field [19:16] and revision 0x01 from tie pairs of its own
(``u_regs.g_config.u_rev``). The reference configuration still reads 0 at
0x020, the derivative 0x0000_0140, and the ID word is 0x0DC1_1410 in all
three.

``odc_func.sdc`` now takes its period and crossing bound from two variables
that the grade's file sets before reading it, with the reference values as
defaults. The derivative built from this tree in a folder of its own
(``make STRIP_WORDS=64 BUILD=build/s64_check layout views``) equals all 12
views of ``release/1.5/manifest.txt``, after the flow's new hooks too, and
``make reference-equiv`` proves the present RTL's reference configuration
equal to release 1.4's routed netlist (verdict in
``tools/logs/proofs_1_6_trial.txt``).

Cadence in the model and the benches
------------------------------------

Every bench takes the period from ``+period_ns`` and the cycles a sample
from ``+sample_cycles``, 7.2338 ns and 9 by default, and the Makefile passes
the configuration's pair (``CADENCE_ARGS``). The benches refuse a pair that
does not give 15.36 MS/s. Table 1 lists the constants that were found tied
to nine cycles or to 7.2338 ns and what became of them.

===============================  ==============================================  ==============================================
File                             Found                                           Now
===============================  ==============================================  ==============================================
``tb/odc_tb.sv``                 period layout of 4 + 1 + 4 edges, release       valid in the fifth cycle and N - 5 idle cycles
                                 period of 9 edges, watchdog counted at nine     after it; release period of N edges; watchdog
                                                                                 scaled by N/9; valid spacing checked
``model/odc_model.py``           first decision sample 41, estimate window       first sample 367 cycles after the frame's last
                                 of 40 samples, nine-cycle test bounds           valid (41 or 37), window from cycles, bounds
                                                                                 per cadence, ``config_word`` of the grade
``tests/cases/make_cases.py``    records timed at nine cycles                    timed at nine, checked against a second model
                                                                                 at ten; ``cadence_cases.txt`` lists the rest
``tb/odc_gate_tb.sv``            ``PERIOD_CYCLES = 9`` (idle marks)              ``+sample_cycles``
``tb/odc_port_tb.sv``            ``CORE_PERIOD = 7.2338``, fine band 94 to       ``+period_ns``; band from 80 + 2T to 80 + 5T
                                 117 ns, 145 phase bins                          (93 to 113 ns at 6.5104), 1 + T/0.05 bins
``tb/odc_reset_tb.sv``           ``CORE_PERIOD = 7.2338``, 8 idle edges          ``+period_ns``, N - 1 edges
``verif/odc_mbist_tb.sv``        ``CORE_PERIOD``, settle of 2.5T, a valid every  plusargs, and ``CONFIG`` of the grade
                                 nine cycles
``verif/odc_memory_tb.sv``       frame closed at 400 cycles                      closed 4 cycles after the last valid within
                                                                                 400 cycles (400 at nine, 404 at ten)
``scripts/power_table.py``       full rate 2 x 138.24e6, 576-cycle frame         from the run's ``core_clk`` period and its
                                                                                 workload's cadence, which must agree
``scripts/idle_ratio.py``        none                                            refuses runs of different cadence
===============================  ==============================================  ==============================================

``tb/odc_scan_tb.sv`` shifts at its own 40 ns and was left as it was.
``signoff/odc.limits.toml``, ``design.json``, ``designs/odc_strip64.json``
and the defaults of ``constraints/odc_func.sdc`` keep the reference period,
which is theirs. ``verif/test_power.mk`` keeps 7.2338 ns, since it measures
release 1.4. The generator's comments that give nine-cycle timing now also
give the ten-cycle one, but for two that concern the derivative's reset
case and the long margin run, which run at nine cycles alone.

At the defaults every bench prints what it printed at commit 5cb1f33. The
logs of the twelve top-level runs, the four-state, port-reset, gate,
memory-access, memory-test fault and long-margin runs, and their failing
copies, were compared with those of a worktree of 5cb1f33: they are equal
but for two new lines, ``FIGURE test_start_ns`` and ``FIGURE test_end_ns``,
one source line number in a failing copy's message, and the lines of the new
case ``mbist_hold``. ``make cases-check`` regenerates all 31 case files byte
for byte. The power table gives the same output on all 34 earlier sign-off
runs that hold its inputs.

At ten cycles and 6.5104 ns every run passes. ``make cadence-compare`` runs
the twelve runs of ``design.json`` at both cadences and compares every gain
decision. ::

  workload             pass / pass   frame interval 576 / 640   latency 369 / 369   decisions 120 = 120
  margin_long          pass / pass                              latency 369         decisions 2084 = 2084
  ...
  cadence-compare: 12 passed, 0 failed
  CADENCE COMPARE PASS

The grade's own bench (``signoff run signoff/odc_153mhz.toml --only
lock,design,bench``) passes 16 of 16 items with
``bench_frame_interval_cycles=640`` and ``bench_gain_latency_cycles=369``,
in 46 s of runs. At ten cycles the four-state run, the gate check, the
port-reset sweep (131 of 131 phase bins), the memory-access count (121
counts exact), the memory-test fault bench (102 runs) and its failing copy,
and the long integrations pass. The memory-access bench first failed at ten
cycles on ``u_strip0 B``: its frame close at 400 cycles fell on a sample's
valid, which was then counted in one frame and written in the next, so the
close now follows the cadence.

Each new or changed check was seen to fail on a bad input
(``verif/cadence.mk``, ``verif/grade_benches.mk``): decisions that differ,
a frame interval of 576 at ten cycles, valids nine cycles apart at ten, no
test window, refused plusargs, gate marks kept at nine cycles, the port
bench's band kept at 94 to 117 ns, five faulty power runs and an idle run of
the other cadence.

The generator flags five core resets of ``reset_core`` at frame phase 28 as
within its reach of a decision at ten cycles. The bench passes them, with the
reset 13 to 67 cycles ahead of that frame's ``gain_load`` (50 to 98 at nine);
they are listed in ``tests/cases/cadence_cases.txt`` and not failed.

Review finding R25
------------------

The case ``mbist_hold`` completes an integration, sets ``hold``, lets the
next one complete and wait, ends the slot, reads the held results, has a
test start refused, clears ``hold`` and then runs a test of all five
memories, which passes with the estimate registers unchanged. It is in the
twelfth bench run and passes at nine and at ten cycles
(``cadence-compare``); its derivative copy passes in the derivative's bench.

Trial layouts
-------------

``make grade-trial`` lays out the grade at 6.5104 ns and runs the sign-off
command's layout, timing and power checks (``build/signoff/grade_trial``).
``make grade-capture-trial`` does the same with
``flow/153mhz_capture_settings.tcl`` (R31): after global placement each
memory output bit's nearest register moves to the row outside the halo in
line with its pin and is held there with its net unbuffered
(``flow/capture.tcl``), and after the clock tree each memory's clock pins
join a tree net two buffer stages nearer the root (``flow/macro_clock.tcl``).
213 registers moved; 27 output bits also feed other cells, and 43 feed no
register directly. Both are flow changes alone. Table 2 gives the two
trials beside release 1.4 (run r21). Slack is the sign-off command's, setup
at the slow corner and hold at the fast one, with 5% OCV and 0.22 ns
uncertainty.

=================================  ===============  ===============  ===============
Figure                             Release 1.4      Grade trial      Capture trial
=================================  ===============  ===============  ===============
period                             7.2338 ns        6.5104 ns        6.5104 ns
synthesis cells, area              30,689, 503,403  31,124, 506,713  31,124, 506,713
placed cells, cell area um2        36,766, 644,034  37,481, 647,211  37,318, 646,923
utilization of the core            63.5%            63.6%            63.6%
global route, edges over capacity  --               29 by 89 tracks  33 by 74 tracks
setup slack                        +0.535 ns        +0.047 ns        +0.281 ns
hold slack                         +0.064 ns        +0.065 ns        +0.070 ns
clock insertion, mean at flops     --               1.696 ns         1.728 ns
insertion spread at flops          --               0.276 ns         0.348 ns
memories' clock pins               --               1.564-1.602 ns   1.337-1.463 ns
port skew                          --               0.137 ns         0.059 ns
power, sustained workload          18.657 mW        18.544 mW        18.569 mW
=================================  ===============  ===============  ===============

Both trials pass size, structure, crossings, frozen, placement, macros,
grid, routing, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions and power, 17 checks each
(``excerpts/r25_grade_trials.txt``). Every global-route edge over its
adjusted capacity still has free tracks, so neither has overflow, and the
router reports no violation. Both trials' routed netlists are proved equal to
the grade's RTL (``make equiv-final``, verdicts in
``tools/logs/proofs_1_6_trial.txt``). DRC, LVS, antennas, the static drop
and the bench-based checks were not run on the trials. The congested edges lie
along the west edge beside strip 0 and at its inner corner
(``doc/odc_153mhz_congestion.png``); the layout picture is
``doc/odc_153mhz_layout.png``.

Slack by class
--------------

``make slack-classes`` (``scripts/slack_classes.tcl``) times every class of
path at the slow corner for setup and at the fast corner for hold, with the
sign-off run's extraction of each corner. A memory's read class holds the
paths from its clock pins, which end at its capture registers; the next
stage holds the paths from those registers. Other classes are named by
where their paths end or start, and they overlap. Table 3 gives the worst
setup slack of each class, and Table 4 of the classes that touch the
memories. No class has a failing endpoint in either trial.

========================  ============  =============
Class                     Grade trial   Capture trial
========================  ============  =============
butterfly                 +0.047        +0.280
growth                    +0.523        +0.468
correlator                +0.220        +0.483
estimator                 +0.733        +0.499
gain                      +0.446        +0.524
memory test               +0.353        +0.367
memory inputs             +1.560        +1.426
west inputs               +0.881        +0.659
south inputs              +1.395        +1.236
east outputs              +0.918        +0.990
north gain word           +1.542        +1.463
north register port       +18.952       +18.941
cfg_clk to core_clk       +4.276        +4.235
core_clk to cfg_clk       +1.332        +1.348
reset release             +5.010        +5.189
all, hold at fast         +0.065        +0.066
========================  ============  =============

==========  ==============  ==============  ==============  ==============
Memory      Read, trial     Next, trial     Read, capture   Next, capture
==========  ==============  ==============  ==============  ==============
u_strip0    +0.191          +0.047          +0.513          +0.280
u_strip1    +0.187          +0.184          +0.486          +0.333
u_tot_i     +0.500          +1.009          +0.818          +0.754
u_tot_q     +0.500          +1.018          +0.824          +0.901
u_avg       +0.560          +0.523          +0.823          +0.468
==========  ==============  ==============  ==============  ==============

In the grade trial the worst path starts at strip 0's capture register
``u_fft.u_butterfly.captured0[25]`` and ends at the multiplier's register
``re_by_im_high[22]``. The capture register is a 1x flop whose output drives
four loads and 0.149 pF, with a slew of 0.94 ns and 0.99 ns from clock to
output. Moving the capture registers to the pins and the memory clocks two
stages earlier gave the strip reads 0.3 ns and, with the readers placed
round the registers that now stand at the pins, the next stage 0.23 ns.

The same classes on release 1.4's routed layout, timed with the grade's
constraints and the flow's extraction, show what R31 predicted: the strips'
reads keep +0.020 ns and their next stage misses by 0.079 ns, and one
correlator path by 0.007 ns: 9 endpoints miss, by 0.234 ns in all. At
7.2338 ns the same layout keeps +0.645 ns in that extraction, against
+0.535 ns in the sign-off command's. A layout placed and repaired at
the grade's period does not miss.

Derivative at 6.5104 ns
-----------------------

``make derivative-grade-trial`` lays out the derivative in release 1.5's die
at 6.5104 ns (``STRIP_WORDS=64`` with the grade's constraints, in
``build/odc_strip64_153mhz``). Through the clock tree, with the placement's
estimate, the worst class keeps +0.314 ns, and the 64x32 strips' reads
+0.314 and +0.405 ns. Routed and timed by the sign-off command against the
grade's limits (a configuration written by
``scripts/derivative_trial_config.py``), setup misses by 0.060 ns at 10 of
11,210 endpoints, from strip 1's capture register
``u_fft.u_butterfly.captured1[7]`` to the memory test's failure record
``u_mbist.record_data_q[10]``; the strip reads keep +0.254 and +0.424 ns,
hold +0.062 ns. Its sustained power at ten cycles is 17.850 mW, against
17.040 mW for release 1.5 at 138.24 MHz.

Power
-----

The sustained workload at ten cycles a sample and 153.6 MHz draws 18.544 mW
at the typical corner in the grade trial and 18.569 mW in the capture trial.
The idle run at ten cycles draws 0.381 mW, 3.78% of full load, with 99.50%
of flops behind a gate (``make SPEED_GRADE=153 idle-power``; limits 14% and
90%). Table 5 gives the power by class beside release 1.4's at 138.24 MHz.

=============  ============  ============  =============
Class          Release 1.4   Grade trial   Capture trial
=============  ============  ============  =============
Clock network  2.718         2.680         2.680
Sequential     4.995         4.974         4.979
Combinational  2.512         2.420         2.444
SRAM (macros)  8.432         8.470         8.467
Total          18.657        18.544        18.569
=============  ============  ============  =============

The plan expected about 3.4 mW to follow the clock and the grade to draw
about 19.0 mW. It draws less than release 1.4. The memories' clock pins run
at the full rate (307.2e6 transitions a second), and the memories draw
0.04 mW more than in release 1.4. 5,132 of the 5,266 flops sit behind a
gate and toggle with the samples, and only 43 run at the full rate
(0.30 mW). The clock network draws 0.04 mW less than release 1.4's; the
difference between the two trees was not analysed. The memories' access
energy and the gated flops follow the samples, as expected.

Memory test power
-----------------

The power that a running memory test of all five memories draws was
measured on release 1.4's layout (commit 11266f2, ``build/odc_1.4``) with
the sign-off power check over the first test of ``mbist_run``, between the
figures ``test_start_ns`` and ``test_end_ns`` that the testbench prints
(``make test-power``, ``verif/test_power.mk``). The target checks the
layout's GDS and netlist against the release's manifest, requires a window
of 13,966 cycles within 2%, and writes the power table of the window. Table
6 gives the figures at each corner.

=====================  ============  ==============  ============  ==========
Corner                 Test mW       Energy a test   Sustained mW  Test share
=====================  ============  ==============  ============  ==========
slow, 1.08 V, 125 C    13.193        1.333 uJ        15.816        83.4%
typical, 1.2 V, 25 C   15.806        1.597 uJ        18.657        84.7%
fast, 1.32 V, -40 C    20.356        2.056 uJ        23.236        87.6%
=====================  ============  ==============  ============  ==========

Table 7 gives the test's power by class at the typical corner.

=============  ========  =======  =============  =======
Class          Test mW   Share    Sustained mW   Share
=============  ========  =======  =============  =======
Clock network  2.585     16.36%   2.718          14.57%
Sequential     2.126     13.45%   4.995          26.77%
Combinational  1.030     6.52%    2.512          13.47%
SRAM (macros)  10.065    63.68%   8.432          45.19%
Total          15.806    100%     18.657         100%
=============  ========  =======  =============  =======

The strips draw 3.944 and 3.949 mW, the totals memories 0.952 and 0.953
mW and the averages memory 0.266 mW, whose test ends after 1,666 cycles. The
test logic with its collars and gate draws 1.40 mW. The test stays below
the sustained workload at every corner, so the sustained figures remain the
bound for the chip's thermal budget. The testbench prints ``test_start_ns``
at the acknowledge of the starting write, which trails the test's start by
18 cycles, so the window leaves out the first 16 accesses of each memory and
counts 18 idle cycles after the end. A run over the test's own busy window
(through a copy of the configuration with times as numbers) gave 15.846,
13.226 and 20.405 mW, 0.25% above Table 6. ``make test-power-bad`` names a
window figure that the run never prints, and the target fails. Glitch
power, tests of fewer memories, tests under ``test_mode``, the static drop
at the test's power, and the derivative's and the grade's tests were not
measured.

Closure plan
------------

No class fails in either trial at the sign-off command's slow corner. The
closure is therefore about margin, and Table 8 gives for each thin or
failing class its cause and the fix planned.

==========================  ===========================================  ============================================
Class                       Cause read from the paths                    Fix planned
==========================  ===========================================  ============================================
strip reads and next stage  1x capture flops placed among their          flow: capture registers at the pins and the
(+0.047 ns, trial)          readers, with 0.15 pF and 0.94 ns slew on    memory clocks two stages early, as in the
                            their outputs                                capture trial (+0.280 ns); capture flops at
                                                                         2x drive
correlator (+0.220 ns)      residual copy registers into the lanes'      none needed; logic between unchanged
                            accumulators (``res_sum_copy_q`` to          registers may be restructured in the shared
                            ``partial_i``)                               RTL if margin is wanted
memory test's failure       strip 1's capture register to the failure    not in the grade, whose record paths keep
record (-0.060 ns,          record's data register across the die        +0.35 ns; a derivative at 153.6 MHz would
derivative)                                                              need the record's input closer to the strips
hold (+0.065 ns fast)       short paths at the memory inputs and the     flow: hold margin kept at 0.10 ns in repair
                            averages' next stage
port skew                   registers on the port budgets against the    the capture trial's 0.059 ns; no change
                            mean arrival
==========================  ===========================================  ============================================

No register change is needed for the reference-configured grade, so R32's
rule (register changes behind the grade's switch) stays unused so far, and
the proof of the reference configuration against release 1.4 holds. With
the capture trial's settings the closure is estimated at +0.28 ns of setup
and +0.07 ns of hold at sign-off, and at about 18.6 mW in the sustained
workload before ECO buffers, from which the grade's power goal is to be set.

Release 1.4's die and floorplan hold the grade (R31: go). The figures that
decide it are the strip reads' +0.49 and +0.51 ns and their next stage's
+0.28 and +0.33 ns in the capture trial, the utilization of 63.6% against
release 1.4's 63.6%, a global route without overflow (33 edges over their
adjusted capacity, all with free tracks) and a clean detailed route.

Released layouts
----------------

With the changed benches the sign-off command still passes release 1.4 and
release 1.5 with their recorded figures. The first whole runs passed every
check but the record check, which listed the testbench's two new figures
``bench_test_start_ns`` and ``bench_test_end_ns`` as missing from
``runs/signoff.csv``. ``--only bench --record`` on each layout added them,
with the other bench figures unchanged (commit d996640), and the whole runs
made again gave SIGNOFF PASS: ``signoff run signoff/odc.toml -D
layout=flow_1_4`` on release 1.4 as ``make release-1.4`` rebuilds it, 31
checks, and ``signoff run signoff/odc_strip64.toml`` on release 1.5, 30
checks (``excerpts/r25_released_signoff.txt``). Every recorded figure is
within the record check's 2%, and setup, hold and power equal those of runs
r21 and r23: +0.535 and +0.526 ns, +0.064 and +0.038 ns, 18.657 and
17.040 mW. Mutants are 29 of 30 and 19 of 20 on both, with the same two
survivors.

``make signoff`` on a clean clone of commit aecc098, with an empty build
folder and an empty ``HOME``, rebuilt releases 1.0 to 1.5 to their
manifests (release 1.5 with the new ``make release-1.5``), proved the
reference configuration against release 1.4, checked every case against its
generator, passed every own check on the derivative and gave SIGNOFF PASS
``odc-strip64`` with 29 checks, the record check among them, in 80 minutes
beside the CI run below and the trials' runs; the lock comparison had
nothing to compare in the clone's folder (``excerpts/r25_make_signoff.txt``).
``.ci/run`` passed on a clean clone of d8fd557 with an empty ``HOME`` in
1,849 s, beside ``make signoff``, and on a clean clone of d72373c in
1,748 s, beside the capture trial's rebuild for its first ten minutes.

Whole sign-off run of the capture trial
---------------------------------------

``signoff run signoff/odc_153mhz.toml -D layout=flow_153mhz_capture --out
build/signoff/grade_capture_full`` ran every check on the capture trial. 30
checks pass, DRC (no violation, 54 minutes beside other runs), LVS, antennas,
the static drop (0.059%), the bench at ten cycles, the gate-level runs, the
goals of 640 cycles, 400 cycles and the die, coverage (99.3% of lines, 98.0%
of branches) and mutants (29 of 30 and 19 of 20, the survivors
``u_fft.bin_index`` and ``u_mbist_strip0.address_q`` as on the other
configurations) among them. The record check ends in ERROR, since
``runs/signoff.csv`` has no figures of ``odc-153mhz``; they are to be
recorded from the grade's release layout, not from a trial. ::

  PASS  drc          3 of 3 items passed, 3254 s
  PASS  mutants      2 of 2 items passed, 951 s
  PASS  goals        3 of 3 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for odc-153mhz: run once with --record, and commit it
  SIGNOFF FAIL odc-153mhz (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

What was not run
----------------

The grade trial was judged by the layout, timing and power checks alone;
DRC, LVS, antennas, the static drop and the bench-based checks ran on the
capture trial only. The grade's spare groups, views and
metal-only ECO were not built. The scan bench shifts at its own 40 ns and
does not depend on the core period or the cadence; it was run on the
capture trial's final netlist alone, rebuilt from commit d72373c (``make
SPEED_GRADE=153 BUILD=build/odc_153mhz_capture
FLOW_OVERLAY=flow/153mhz_capture_settings.tcl layout scan-shift``), and
passed through all eight chains of 741 and 742 bits with no memory access
(``SCAN SHIFT PASS``). The grade trial's netlist was not shifted.
