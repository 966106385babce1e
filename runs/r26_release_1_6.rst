.. r26_release_1_6.rst : release 1.6, the speed grade at 153.6 MHz closed

r26 Release 1.6: the speed grade at 153.6 MHz closed
====================================================

Release 1.6 is the speed grade of the reference configuration at 153.6 MHz
(6.5104 ns, ten cycles a sample, specification section 11), closed inside
release 1.4's die, pins, pin order and grid. Its RTL is the present tree
with the define ``ODC_153MHZ``, which differs from the reference
configuration only in the configuration register, as in run r25. This run
makes the capture placement and the early memory clocks of run r25's
capture trial the grade's own flow, closes the layout, sets the power goal,
records the grade's figures and builds its views. Every figure below is
from the layout that ``make SPEED_GRADE=153 layout views`` builds from commit
193e34c onwards (the flow has not changed since), in ``build/odc_153mhz``,
whose DEF has the digest 6f08c31f...e928, unless a section names another
layout. Slack is the sign-off command's, setup at the slow corner and hold
at the fast one, with 5% OCV and 0.22 ns uncertainty.

The grade's flow
----------------

``flow/153mhz_settings.tcl`` holds every setting of the grade, each with
the reason and the run that measured it; the capture trial's overlay
(``flow/153mhz_capture_settings.tcl``) and the plain grade trial are gone.

Capture registers (``flow/capture.tcl``). In run r25 the capture step ran
after global placement and found 43 memory output bits without a register
as a direct load, whose registers it therefore did not move, and 27 with
more than one register or with other loads (its message called both
"other loads"), the averages memory's bits, which feed two registers, among
them. Timing-driven global placement repairs as it goes and keeps what it
adds: a global placement of the capture trial's database, repeated here
with the flow's settings, left a buffer or an inverter as the only load of
47 output bits, 40 of the averages memory and 7 of strip 1. The step now
works in two parts. Before global placement
every memory output net is kept from repair (``capture_hold_nets``); after
it, and before the scan chains are stitched, each bit's register loads are
moved to the rows just outside the macro's halo in line with the pin, the
nearest in the first row and a second one in the row beyond, then
legalized and held (``capture_move_registers``). The step lists every bit in
``capture_registers.rpt`` and stops if a held net carries a buffer or
inverter. In the release layout all 256 output bits drive their registers
directly: 320 registers moved, 64 bits with two registers (the averages
memory's word feeds both ``u_growth.stored_word`` and
``u_growth.reg_avg_data``), no bit with another load and none without a
register.

Scan chains. The chains are stitched after the move, so they are ordered
with the capture registers where they end up. ``scripts/scan_hops.tcl``
measures the hop from each flop's scan source: over the 315 capture
registers that have one the hops total 7.8 mm (mean 24.7 um) in the release
layout against 9.9 mm (31.2 um) in the capture trial rebuilt from commit
21ca557, and 106.4 mm against 110.5 mm over all flops. ``make
SPEED_GRADE=153 scan-shift`` passes on the release netlist: eight chains of
741 and 742 bits through 659 and 658 flops, no memory access (``SCAN SHIFT
PASS``).

Memory clocks (``flow/macro_clock.tcl``). Each memory's clock pins are
joined to a net up to two buffer stages nearer the root, now only where the
net's driver keeps the cells' fanout limit of 8 with the pins added: in the
first layout both strips joined one net two stages up, whose driver then
had nine loads and failed the sign-off fanout check. In the release layout
the averages memory and ``u_tot_i`` are two stages up, the strips and
``u_tot_q`` one (the net above holds too many loads or is reached through
one inverter). At the slow corner the memories' clock pins arrive at 1.332
to 1.781 ns (the strips at 1.781 ns) against a mean of 1.913 ns over the
flops.

Port nets. In the first layout the placement's repair took the buffer off
``core_rst_n`` and the port met an AND gate, which the sign-off electrical
check refuses. The grade keeps every signal port's net from repair once the
port has its buffer (``hold_port_nets``); 202 nets.

Clock skew limit and repair margin. These two came from the layouts of
Table 1 and are explained there.

Layouts and the causes read from them
-------------------------------------

Table 1 gives the layouts made on the way. The first is the flow above
with release 1.4's skew limit of 0.15 ns and no repair margin; each other
row changes the settings named, as ``make grade-variant`` rebuilds them
(``flow/grade_trials.mk``, at six threads; the first layout ran at eight).
Each was judged by the sign-off power, slack, clock and electrical checks.

=========================================  ==========  ========  ========  ==========  =======================
Layout                                     Setup ns    Hold ns   Power mW  Clock mW    Electrical
=========================================  ==========  ========  ========  ==========  =======================
first: skew 0.15 ns, margin 0              +0.149      +0.073    18.736    2.778       pass (fanout and port
                                                                                       buffer fixed first)
first, capture registers at 2x drive       +0.156      +0.068    18.771    2.863       pass
2x drive, skew 0.25 ns                     +0.066      +0.076    18.594    2.654       pass
skew 0.25 ns                               +0.290      +0.071    18.594    2.629       one net over its slew
skew 0.25 ns, margin 0.2 ns (release)      +0.196      +0.073    18.560    2.631       pass
=========================================  ==========  ========  ========  ==========  =======================

Power. The first layout drew 18.736 mW, above the grade's goal of
18.67 mW, against 18.569 mW in the capture trial; against that trial's
power table (rebuilt from commit 21ca557) the clock tree's buffers and
inverters drew 0.094 mW more, mostly internal power, with 39 fewer cells
but 10 more of the largest buffer. The derivative's skew limit of 0.25 ns,
which saved 0.38 mW there (run r23), took the clock network from 2.778 to
2.629 mW and the total to 18.594 mW, with hold at +0.071 ns and port skew at
0.067 ns.

Setup. In the first layout the flow's own timing kept +0.484 ns and
sign-off +0.149 ns. The worst path ran from strip 0's memory-test capture
register ``u_mbist_strip0.g_port_b.capture_b_q[7]``, a 1x flop now at the
pin, whose output drove 0.28 pF with a slew of 1.74 ns and 1.50 ns of delay,
across the die to the failure record ``u_mbist.record_data_q[5]``. The
flow's extraction is the rules' nominal one, while sign-off times the slow
corner with 1.12 times its capacitance, so repair had not seen the path as
failing. The layout at 0.25 ns kept +0.290 ns, but one butterfly net
(``_44347_``) was over its slew limit of 2.507 ns at the slow corner in
sign-off's extraction, the same gap. Repair now aims 0.2 ns past zero
(``setup_margin``): sign-off keeps +0.196 ns with no pin over a limit.

Capture drive. Run r25 planned the capture registers at 2x drive. The
first layout's worst path did start at a 1x capture register, so the 2x
drive was tried on all 320 (``capture_register_cell``): the strips' reads
fell from +0.686 and +0.526 to +0.394 and +0.391 ns, the worst path moved
only from +0.149 to +0.156 ns, and the power rose to 18.771 mW, and with the
skew limit of 0.25 ns the 2x drive gave +0.066 ns. The cause of the slow path
is the long net behind the register, which the repair margin buffers, not
the register's drive, so the capture registers keep the drive that
synthesis gave them and repair sizes them as paths need: 58 of the 320 are
2x in the release layout (27 at strip 0, 20 at strip 1, 3 at ``u_tot_i``,
5 at ``u_tot_q`` and 3 at the averages memory).

Release layout
--------------

Table 2 gives the release layout beside run r25's capture trial and
release 1.4 (run r21).

=================================  ===============  ===============  ===============
Figure                             Release 1.4      Capture trial    Release 1.6
=================================  ===============  ===============  ===============
period                             7.2338 ns        6.5104 ns        6.5104 ns
setup slack                        +0.535 ns        +0.281 ns        +0.196 ns
hold slack, fast corner            +0.064 ns        +0.070 ns        +0.073 ns
placed cells                       36,766           37,318           38,092
utilization of the core            63.5%            63.6%            63.9%
global route, edges over capacity  --               33 by 74 tracks  36 by 77 tracks
clock insertion, mean at flops     1.754 ns         1.728 ns         1.913 ns
insertion spread at flops          0.252 ns         0.348 ns         0.214 ns
memories' clock pins               --               1.337-1.463 ns   1.332-1.781 ns
port skew                          0.069 ns         0.059 ns         0.054 ns
power, sustained workload, typ     18.657 mW        18.569 mW        18.560 mW
power, slow and fast corners       15.82, 23.24 mW  --               15.734, 23.12 mW
idle, share of full load, gated    3.88%, 99.50%    --               3.21%, 99.50%
=================================  ===============  ===============  ===============

Every global-route edge over its adjusted capacity still has free tracks,
so there is no overflow, and the detailed route is clean.

The project's own figures of the same layouts: the flow's placement report
gives 64.4% utilization of the core after global routing in release 1.6
against 64.0% in release 1.4 (the table gives the sign-off command's
figure). ``make clock-tree`` with the sign-off run's slow extraction gives
the flops' insertion delay as a mean of 1.913 ns with a spread of 0.214 ns
in release 1.6, against 1.754 ns and 0.252 ns in release 1.4 (with the
extraction of ``build/signoff/slack_1_4``), and the memories' clock pins at
1.332 to 1.781 ns against 1.620 to 1.671 ns. The sign-off command's clock
check gives a skew of 0.204 ns over the grade's sinks and a port skew of
0.054 ns.

Slack by class
--------------

``make slack-classes CLASS_STAGE=final`` times each class of path in a
session of its own per corner, with the sign-off run's extraction
(``CLASS_SIGNOFF``). Table 3 gives the worst setup slack of each class in
the release layout, in run r25's capture trial, and in release 1.4 at its
own period of 7.2338 ns (the sign-off command's slack check on release 1.4
as ``make release-1.4`` rebuilds it, ``build/signoff/slack_1_4``). Classes
overlap, as in run r25. No class has a failing endpoint.

========================  ============  =============  ============
Class                     Release 1.4   Capture trial  Release 1.6
========================  ============  =============  ============
strip 0 read              +0.696        +0.513         +0.400
strip 0 next stage        +0.542        +0.280         +0.270
strip 1 read              +0.636        +0.486         +0.378
strip 1 next stage        +0.535        +0.333         +0.214
totals I read             +1.308        +0.818         +1.045
totals I next stage       +1.051        +0.754         +0.698
totals Q read             +1.253        +0.824         +0.841
totals Q next stage       +0.879        +0.901         +0.877
averages read             +0.823        +0.823         +1.025
averages next stage       +0.727        +0.468         +0.287
butterfly                 +0.535        +0.280         +0.214
growth                    +0.727        +0.468         +0.287
correlator                +0.721        +0.483         +0.196
estimator                 +0.790        +0.499         +0.350
gain                      +0.772        +0.524         +0.463
memory test               +0.669        +0.367         +0.260
memory inputs             +1.248        +1.426         +1.269
west inputs               +1.252        +0.659         +0.899
south inputs              +1.721        +1.236         +1.145
east outputs              +1.880        +0.990         +1.028
north gain word           +2.245        +1.463         +1.674
north register port       +18.857       +18.941        +18.890
cfg_clk to core_clk       +4.729        +4.235         +3.688
core_clk to cfg_clk       +1.886        +1.348         +1.164
reset release             +6.177        +5.189         +5.425
all, hold at fast         +0.064        +0.066         +0.062
========================  ============  =============  ============

The hold figure of the class report (+0.062 ns, ``res_in_i[2]`` to
``u_corr.residual_i_q[2]``) is timed in the report's own session; the
sign-off run's hold check gives +0.073 ns on the same layout. Table 4 gives
the worst path of each class in the release layout, read from the class
report (``build/odc_153mhz/reports/classes_final_slow.rpt`` and
``_fast.rpt``), setup first.

========================  =======  ==========================================================================
Class                     Slack    Worst path
========================  =======  ==========================================================================
strip 0 read              +0.400   ``u_strip0.u_macro`` to ``u_fft.u_butterfly.captured0[22]``
strip 0 next stage        +0.270   ``u_fft.u_butterfly.captured0[30]`` to ``u_fft.u_butterfly.re_by_im_high[22]``
strip 1 read              +0.378   ``u_strip1.u_macro`` to ``u_mbist_strip1.g_port_b.capture_b_q[21]``
strip 1 next stage        +0.214   ``u_fft.u_butterfly.captured1[14]`` to ``u_fft.u_butterfly.im_by_im_low[21]``
totals I read             +1.045   ``u_tot_i.u_macro`` to ``u_corr.rdata_i_q[16]``
totals I next stage       +0.698   ``u_corr.rdata_i_q[0]`` to ``u_corr.u_iso.rounded_i_q[31]``
totals Q read             +0.841   ``u_tot_q.u_macro`` to ``u_corr.rdata_q_q[21]``
totals Q next stage       +0.877   ``u_corr.rdata_q_q[1]`` to ``u_corr.tot_wdata_q_q[31]``
averages read             +1.025   ``u_avg.u_macro`` to ``u_growth.stored_word[15]``
averages next stage       +0.287   ``u_growth.stored_word[37]`` to ``u_growth.short_difference[26]``
butterfly                 +0.214   as strip 1 next stage
correlator, all           +0.196   ``u_corr.probe_select_q_q[9]`` to ``u_corr.g_group[2].g_lane[1].u_lane.partial_q[23]``
estimator                 +0.350   ``u_corr.u_iso.shift_q[0]`` to ``u_corr.u_iso.rounded_i_q[31]``
gain                      +0.463   ``u_gain.trigger`` to ``u_gain.frames_since_change[7]``
memory test               +0.260   ``u_mbist.element_q[1]`` to ``u_mbist.record_data_q[13]``
memory inputs             +1.269   ``u_growth.long_shift_frame[3]`` to ``u_avg.u_macro``
west inputs               +0.899   ``tx_in_slot`` to the gate ``u_cg_tx``
south inputs              +1.145   ``res_in_q[7]`` to the gate ``u_corr.u_gate_input``
east outputs              +1.028   ``u_probe.tx_out_q[9]`` to ``tx_out_q[9]``
north gain word           +1.674   ``u_gain.gain_load`` to ``gain_load``
hold, strip reads' next   +0.111   ``u_fft.u_butterfly.captured1[1]`` to ``u_mbist_strip1.g_port_b.capture_b_q[3]``
hold, memory inputs       +0.073   ``u_mbist_avg.address_q[0]`` to ``u_avg.u_macro``
hold, all                 +0.062   ``res_in_i[2]`` to ``u_corr.residual_i_q[2]``
========================  =======  ==========================================================================

The class report prints, for each class, the worst path of each path
group; the table takes the one with the least slack. The strips' reads
lost about 0.1 ns against the capture trial, where their clock pins were
reached two stages early, and their next stage is where it was; the growth
unit's next stage after the averages memory, now with both of its registers
at the pins, kept +0.287 ns against +0.468 ns. The correlator's worst path
is the lanes' accumulator, which the capture step does not touch.

Clock network power
-------------------

``make clock-power`` (``scripts/clock_power.py``) splits the clock network
of two sign-off power runs of the sustained workload (``make
clock-power-runs``: release 1.4 as ``make release-1.4`` rebuilds it, and the
release layout) into the tree above the clock gates, the gates, the gated
branches and the memories' clock pins. A memory's clock edges are its clock
pins' internal power with MEN low, from the kit's Liberty views at the run's
rates and duties; the rest of those pins' power is the accesses'. Whether a
part follows the clock or the samples is read from release 1.4's activity:
90% or more of its power at the full core rate is the clock. Table 5 is the
script's first table (``build/clock_power/clock_power.rst``).

==============================================  ==============  ========  =====  ===============
Part                                            Release 1.4 mW  Grade mW  Ratio  Follows
==============================================  ==============  ========  =====  ===============
1. Tree above the gates                                 0.2865    0.2039  0.712  clock
Clock gates                                             0.2425    0.2604  1.074  clock
2. Gated branches                                       2.1423    2.1189  0.989  both, 54% clock
   of which below one gate                              1.1569    1.2005  1.038  clock
   of which below two gates                             0.9854    0.9183  0.932  samples
3. Memory clock pins                                    0.4178    0.4567  1.093  clock
   of which clock edges of the macros                   0.3706    0.4085  1.102  clock
   of which clock cells serving only macros             0.0471    0.0483  1.024  clock
Clock network (sign-off class)                          2.7184    2.6314  0.968  both, 62% clock
==============================================  ==============  ========  =====  ===============

The gates of the first level (``u_cg_corr``, ``u_cg_fft``, ``u_cg_growth``,
``u_cg_tx``) are open on every cycle of the sustained workload, so the
branches below them run at the full rate and follow the clock, as do the
tree above the gates, the gates themselves and the memories' clock edges.
The gates below them open a fixed number of cycles a sample, so their
branches follow the samples. The full-rate part drew 12.27 pJ a cycle in
release 1.4 and 10.97 pJ in the grade, so 1.696 mW at 138.24 MHz and
1.685 mW at 153.6 MHz: the 11.1% more cycles are paid by a smaller tree.
The tree above the gates has no 16x buffer in the grade and draws 1.24 pJ
a cycle against 1.93 pJ, and the branches below one gate hold 130 cells
against 170. The branches below two gates drew 65.2 pJ a sample in release
1.4 and 60.7 pJ in the grade, mostly less in the butterfly's capture and
stage branches. The grade's clock network draws less than release 1.4's
because its tree is smaller, not because less of it follows the clock.
Which setting made the tree smaller was not isolated; the skew limit of
0.25 ns is the one that changed between the first layout (2.778 mW) and
the release (2.631 mW). The memories' clock edges (0.371 and 0.409 mW) are
counted by the sign-off run with the macros, not in its clock class.

Power
-----

The sustained workload at ten cycles a sample and 153.6 MHz draws
18.560 mW at the typical corner in the release layout, against the grade's
goal of at most 18.67 mW, the reference configuration's budget, which
``signoff/odc_153mhz.toml`` now holds. ``make SPEED_GRADE=153
power-corners`` gives 15.734 mW at the slow corner and 23.12 mW at the fast
one (release 1.4: 15.82 and 23.24 mW). Table 6 gives the power by class
(``make SPEED_GRADE=153 power-table``) beside release 1.4's (run r21) and the
capture trial's (run r25).

=============  ============  =============  ============
Class          Release 1.4   Capture trial  Release 1.6
=============  ============  =============  ============
Clock network  2.718         2.680          2.631
Sequential     4.995         4.979          4.983
Combinational  2.512         2.444          2.479
SRAM (macros)  8.432         8.467          8.467
Total          18.657        18.569         18.560
=============  ============  =============  ============

``make SPEED_GRADE=153 idle-power`` runs the idle workload at ten cycles a
sample: the standard cells draw 0.324 mW, 3.21% of their 10.09 mW at full
load, and 5,328 of 5,355 flops (99.50%) sit behind a clock gate (limits 14%
and 90%).

Memory test power
-----------------

``make SPEED_GRADE=153 test-power`` runs the sign-off power check over the
first test of ``mbist_run`` on the release layout at ten cycles a sample,
between the acknowledge of the starting write and the end of the test, as
run r25 did on release 1.4 (``verif/test_power.mk``, which now takes the
grade's layout, configuration and period). The window is 90.9 us, 13,966
core cycles at 153.6 MHz. Table 7 gives each corner beside release 1.4's
at 138.24 MHz (run r25).

=====================  ============  ============  ==============  ==============
Corner                 Release 1.6   Release 1.4   Energy, 1.6     Energy, 1.4
=====================  ============  ============  ==============  ==============
typical, 1.2 V, 25 C   17.398 mW     15.806 mW     1.582 uJ        1.597 uJ
slow, 1.08 V, 125 C    14.524 mW     13.193 mW     1.321 uJ        1.333 uJ
fast, 1.32 V, -40 C    22.409 mW     20.356 mW     2.038 uJ        2.057 uJ
=====================  ============  ============  ==============  ==============

The test draws 10.1% more than on release 1.4 at every corner, about the
clock ratio of 1.111, since it clocks all five memories on every cycle,
and 0.9% less energy a test, which is shorter. At the typical corner the
memories draw 11.163 mW (64.2%: the strips 4.377 mW each, the totals
memories 1.057 mW each, the averages memory 0.295 mW), the clock network
2.762 mW (15.9%), the flops 2.305 mW (13.3%) and the other logic 1.169 mW
(6.7%). The test stays below the sustained workload at every corner (93.7%
of it at the typical one). As in run r25 the window starts at the
acknowledge of the starting write, 18 cycles after the test.

Views
-----

``make SPEED_GRADE=153 views`` writes the GDS, abstract, netlist with its
scan chains, the constraints of both modes, and the timing models and
parasitics of each corner into ``build/odc_153mhz/views``;
``release/1.6/manifest.txt`` is their manifest, and ``make release-1.6``
rebuilds them and compares. ``make SPEED_GRADE=153 check-views`` reads each
view back and times the models against the routed block: ``CHECK VIEWS
PASS``.

Abstract. ``make SPEED_GRADE=153 lef-diff`` compares the abstract with
release 1.4's: all 1,794 statements other than antenna figures are equal
(size, pins, pin order, layers, obstructions), and the antenna figures of
189 of the 206 pins differ (largest ANTENNAMAXAREACAR 47.22 in release 1.4,
58.87 in the grade). ``make lef-pins-bad`` refuses three faulty copies.

Timing models. ``make SPEED_GRADE=153 lib-diff`` (``scripts/lib_diff.py``)
compares each corner's model with release 1.4's: the same 204 pins, 12
buses and 408 arcs, ``LIB DIFF PASS`` in all three corners. Table 8 gives
the largest value of each group of tables at the slow corner, where the
timing differs; each is a table's largest entry, at its largest slew and
load. ``make lib-diff-bad`` refuses four faulty copies.

=============================  ===========  ===========  =========================
Group, slow corner             Release 1.4  Release 1.6  Largest change, pin
=============================  ===========  ===========  =========================
core_clk minimum period        6.780 ns     6.411 ns     -0.369 ns
core_clk clock to output       4.849 ns     5.215 ns     +0.773 ns, ``tx_out_i[0]``
core_clk input setup           1.484 ns     1.068 ns     -0.944 ns, ``tx_in_i[1]``
core_clk input hold            1.536 ns     2.025 ns     +1.091 ns, ``scan_in[0]``
core_clk clock tree, max       2.128 ns     2.458 ns     +0.394 ns
core_clk clock tree, min       1.838 ns     1.789 ns     -0.049 ns
cfg_clk minimum period         2.572 ns     2.749 ns     +0.176 ns
cfg_clk clock to output        2.832 ns     2.833 ns     +0.102 ns, ``reg_rdata[19]``
=============================  ===========  ===========  =========================

The grade's port registers sit later on the clock tree than release 1.4's,
so its outputs leave later and its inputs need less setup and more hold
after the clock pin; the port budgets hold in the sign-off timing checks
(Table 3). Capacitance figures differ by at most 0.009 pF.

Spare cells, revision code and metal-only changes
--------------------------------------------------

The grade takes release 1.4's spare groups and their clock gates on the
memory test's clock, and both sets of revision tie pairs, the ID word's and
the configuration register's. ``make SPEED_GRADE=153 spare-check`` passes:
675 spare cells (1.77% of 38,092 standard cells), every unit's registers
within 135 um of a group (the check's reach is 150 um), and both codes'
tie pairs. ``make spare-check-bad`` refuses three faulty copies.

No violation was left on the routed database, so the metal-only ECO stage
made no fix on the grade. Its test change on the grade,
``eco/153mhz_change`` (CONFIG revision 0x02 and the sticky zero-energy flag
of the reference configuration's test change), was made on the release
layout (``runs/excerpts/r26_eco_signoff.txt``). The patch finder maps it
onto one spare flop in group 20, spare gates and the moves of the two
revision tie cells of ``u_regs.g_config.u_rev``; its check compares all
11,983 endpoints in 4,096 patterns, and ``make eco-metal-patch-bad`` refuses
the list without one spare gate's input. The stage rerouted 23 nets with no
antenna violation or design rule marker, and the slack of every scene is as
before (setup +0.243 ns, hold +0.089 ns at the fast corner, in the flow's
extraction). ``make eco-metal-base`` finds no difference in any base layer
or cell against the release layout and fails on its three faulty copies,
``make eco-metal-equiv`` proves the patched synthesis equal to the patched
RTL, and ``make eco-metal-signoff`` passes the frozen (placement kept),
proof, DRC, LVS, antenna and timing checks, 13 in all, with +0.196 ns of
setup and +0.073 ns of hold. The capture check passes on the ECO database
with the same figures as on the release layout. The stage takes each
configuration's own test change by default now; the derivative's
(``eco/strip64_change``) no longer applied to the configuration register's
present comment, and its first hunk was renewed with the same edit (not
run again on the derivative).

Capture registers in the final layout
--------------------------------------

``make SPEED_GRADE=153 capture-check`` (``scripts/capture_check.tcl``)
reads the routed database and the placement's list: every one of the 256
memory output pins drives only its listed registers, with no buffer or
other cell on the net after repair, clock tree, routing and antenna repair,
and each of the 320 registers lies within four rows outside the halo
(at most 34.0 um from the macro) and within 10.0 um of its pin along the
edge (limit 12 um): ``CAPTURE CHECK PASS``. ``make capture-check-bad``
fails it on a copy with one register moved 100 um and on one with a buffer
between a pin and its register.

Equivalence
-----------

``make SPEED_GRADE=153 equiv-final`` proves the routed netlist equal to the
grade's RTL in functional mode, every compare point decided, in the working
build and again in ``make signoff`` on a clean clone, where ``make
reference-equiv`` also proves the reference configuration of the present
RTL equal to release 1.4's routed netlist (verdicts in
``tools/logs/proofs_1_6.txt``).

Sign-off
--------

``signoff run signoff/odc_153mhz.toml`` on the release layout, before the
power goal was added to the configuration, passed 30 checks: DRC (no
violation, 1,898 s), LVS, antennas, the static drop (0.062%), the bench at
ten cycles (frame interval 640 cycles, latency 369 cycles, within 400),
the gate-level runs, coverage (99.3% of lines, 98.0% of branches), mutants
(29 of 30 and 19 of 20, the survivors ``u_fft.bin_index`` and
``u_mbist_strip0.address_q`` as on the other configurations), equivalence,
the frozen comparison with release 1.4's ports, pins, pin order and
outline, and the goals of 640 cycles, 400 cycles and the die. The record
check ended in ERROR, since ``runs/signoff.csv`` had no figures of
``odc-153mhz``; ``rebuilt``, ``levels`` and ``faults`` have nothing to judge
in this configuration.

The power goal of at most 18.67 mW then went into the configuration, and
``signoff run signoff/odc_153mhz.toml --record`` on the same layout wrote
the grade's figures to ``runs/signoff.csv`` and gave SIGNOFF PASS with 30
checks, the four goals among them (power 18.560 mW). With the figures
committed (commit 01cad7d), ``signoff run signoff/odc_153mhz.toml
--release`` gave SIGNOFF PASS with 31 checks and the release bars, the lock
comparison and the record check among them
(``runs/excerpts/r26_release_summary.txt``).

Make signoff and CI
-------------------

``make signoff`` on a clean clone of commit 803d5f3, with an empty build
folder and an empty ``HOME``, took 5,285 s (88 minutes) beside the CI run,
the release run and the ECO stage's sign-off run below
(``runs/excerpts/r26_make_signoff.txt``). It rebuilt releases 1.0 to 1.5 to
their manifests, proved the reference configuration of the present RTL
equal to release 1.4's routed netlist, checked every case against its
generator (and failed on a changed copy), rebuilt release 1.6 equal to all
12 views of ``release/1.6/manifest.txt``, ran the grade's own checks (view
read-back, four-state, port-reset, gate, long margin, scan shift, idle
power, the strict antenna deck and its failing copy, the proof of the
routed netlist, the power corners, memory access and its failing copy, the
abstract and model comparisons and their failing copies, the capture check
and the spare check with theirs, the failed-assertion run and the memory
test's fault runs with theirs), all passing, and gave SIGNOFF PASS
``odc-153mhz`` with 30 checks, the four goals and the record check among
them; the lock comparison had nothing to compare in the clone's folder.
``.ci/run`` passed on a clean clone of 803d5f3 with an empty ``HOME`` in
2,102 s, beside ``make signoff`` and the release run; it now rebuilds
release 1.6 to its manifest and runs the proof, capture, spare, abstract
and model checks on it. The later commits change records, documents, tool
notes and comments of ``flow/capture.tcl`` and ``flow/153mhz_settings.tcl``;
after each comment change ``make release-1.6`` rebuilt the grade in the
working build equal to its manifest.

Released layouts
----------------

With the tree of commit d0a64b2, ``signoff run signoff/odc.toml -D
layout=flow_1_4`` on release 1.4 as ``make release-1.4`` rebuilds it gave
SIGNOFF PASS with 31 checks (+0.535 ns, +0.064 ns, 18.657 mW), once
``make release-1.3`` had rebuilt the layout that its frozen check compares
with (a first run without it ended the frozen check in ERROR: no release
1.3 DEF in the working build), and ``signoff run signoff/odc_strip64.toml``
on release 1.5 as ``make release-1.5`` rebuilds it gave SIGNOFF PASS with 30
checks (+0.526 ns, +0.038 ns, 17.040 mW), the record check among them in
both: the figures of runs r21 and r23
(``runs/excerpts/r26_released_signoff.txt``). ``.ci/run`` passed on a clean
clone of d0a64b2 with an empty ``HOME`` in 3,032 s, beside both of those
runs.

What was not run
----------------

The layouts of Table 1 other than the release were judged by the power,
slack, clock and electrical checks alone. The capture trial's column is run
r25's; its power table was rebuilt from commit 21ca557 for the comparison of
the first layout. The clock network's split was not repeated with each
setting alone, so which setting made the grade's tree smaller is not
isolated. The memory test's power was measured at the three corners on the
release layout; a test of fewer memories and a test under ``test_mode`` were
not. The derivative's renewed ECO test change was not run. Glitch power is
left out of every power figure, as the sign-off command notes.
