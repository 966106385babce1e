.. r15_release_1_1.rst : release 1.1, the R16 fix as an ECO on release 1.0

r15 Release 1.1
===============

Release 1.1 is commit 96d7d7a. ``make signoff`` was run on a clean
clone of that commit with an empty build folder, and then
``signoff run signoff/odc.toml --release --out build/signoff/release`` on the
same layout. The first rebuilt release 1.0 from its own RTL and compared
every view with the manifest of run r14, made the ECO on its routed database,
built and read back the views of the result, ran the project's own checks and
the sign-off command, and wrote the clock-tree and worst-path reports. It took
39.9 minutes and ended in SIGNOFF PASS with 31 checks, the frozen
comparison with release 1.0, the outline goal and the record check among
them. The release run took 10.5 minutes and ended in SIGNOFF PASS
with the release bars applied and nothing pending
(``excerpts/r15_release_summary.txt``)::

  PASS  frozen       7 of 7 items passed, 199 s
  PASS  drc          3 of 3 items passed, 499 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS odc: 31 passed; not applicable: rebuilt, levels, faults

Cause
-----

Finding R16 of the design review: a core reset cleared the acknowledge
synchronizer on the ``cfg_clk`` side at once, and the core's read data
register too. A core reset that fell in the cycle in which the cfg side takes
a read's data could therefore cut the enable of ``reg_rdata``'s clock gate
between edges, or change the data under the capture, and leave ``reg_rdata``
partly loaded. Release 1.0 documented the fault and left it in.

Test first
----------

``make port-reset`` was tightened before the fix (commit 569dccb). It no
longer excuses the read data load under a core reset, watches the cfg side's
acknowledge synchronizer and capture and the core's read data register, holds
every load of ``reg_rdata`` to one whole word, and adds a sweep that moves a
core reset through the capture cycle in 0.05 ns steps for every read kind
(9,612 trials, every 0.05 ns of the ``core_clk`` phase hit). On release 1.0's
RTL (``make port-reset BUILD=build/odc_1.0``, which takes that RTL) it fails
with 64,169 violations, and on release 1.1 it passes
(``excerpts/r15_port_reset.txt``)::

  release 1.0:
    capture     reg_rdata partly loaded                                 9588
    capture     u_reg_port.rdata_load between edges                     9588
    capture     u_regs.rdata_hold between edges                         9612
    core read   reg_rdata partly loaded                                  314
  PORT RESET FAIL (64169 violations)
  release 1.1:
  reg_rdata loaded without reg_ack: 0 withdrawn, 10420 under core_rst_n, 324 under cfg_rst_n
  capture sweep: core_clk phase at the reset 0.000 to 7.232 ns, 145 of 145 bins of 0.05 ns hit
  PORT RESET PASS

Fix
---

The acknowledge synchronizer and the core's read data register lost their
resets (commit b61914b), and the core reset synchronizer on ``cfg_clk``, whose
only load was the former, was removed. The core still clears its acknowledge
level at once, and the fall reaches the cfg side through the synchronizer on
its edges, so the capture and the gate enable change only on ``cfg_clk``
edges. A read whose acknowledge had crossed before the reset can be taken on
one of the next two edges, with its whole data and without ``reg_ack``. No
flop was added. The top-level testbench's read data check allows that load on
the first two edges after a core reset and compares it with the read's data.
The whole testbench (12 runs), coverage, mutants (27 of 30 and 18 of 20, the
same survivors as release 1.0), the four-state reset run, the clock-gate
check, the long margin run and the idle-power ratio (3.13%, 99.46% of flops
gated) pass on the new RTL, and both latencies are unchanged (369 cycles,
frame interval 576).

ECO on the routed database
--------------------------

``make release-1.0`` rebuilt release 1.0 in ``build/odc_1.0``, and all 12
views equalled the manifest of run r14 in size and SHA-256. ``make eco`` then
compared the register cones of release 1.0's synthesis with the new RTL's
(16,373 cone ends, 13,812 of equal structure, 2,527 restructured by synthesis
and equal in 4,096 random patterns) and found two registers removed and 34
reset pins changed to a constant. It applied these to the routed, filled
database: five tie cells for the 34 pins, four cells swept as dead, chain 3
closed around the removed flops, the new cells placed with every other cell
locked, and the 16 nets whose pins changed rerouted incrementally, two clock
leaf nets that lost a sink among them. No antenna violation came up, timing
needed no repair, and the stage took 10 s after 5 s for the change list
(``excerpts/r15_eco.txt``).

=========================  =================  ========================
Frozen figure              ECO report         Sign-off command
=========================  =================  ========================
cells added                5                  5
cells removed              4                  4
cells resized              0                  0
cells moved                0                  0
nets rerouted              16                 25
=========================  =================  ========================

The sign-off command counts the four nets removed and the five added as
rerouted, the ECO report does not. ``[frozen]`` keeps ports, pins, pin order,
outline, placement and clock tree against release 1.0's DEF, with the four
removed cells as its only exceptions, two of them clock sinks. All seven
items passed. The ECO's netlist is proved equal to the new RTL by ``make
equiv-final`` (7 s, with release 1.0's synthesis stages as hints) and to the
new RTL's synthesis by the sign-off command's equiv check.

Timing of the ECO
-----------------

The ECO stage times both modes at both corners with its own extraction, and
the sign-off command with its own. Neither changed from release 1.0.

=================  ==================  ==================
Figure             ECO stage           Sign-off command
                   (1.0 / 1.1)         (1.0 / 1.1)
=================  ==================  ==================
setup, func slow   +0.647 / +0.647 ns  +0.606 / +0.606 ns
hold, func fast    +0.052 / +0.052 ns  +0.061 / +0.061 ns
setup, shift slow  +19.031 / +19.031   +19.010 / +19.010
=================  ==================  ==================

The worst paths in the register port, from ``make worst-paths`` on the
sign-off run's extraction and constraints (``excerpts/r15_register_port_paths.txt``):

- setup, slow corner: the register read multiplexer from
  ``u_gain.gain_word[0]`` into ``u_regs.rdata_hold[15]``, +1.120 ns; the read
  data crossing into ``reg_rdata[2]``, +6.346 ns against its 7.2 ns maximum
  delay; the held write data into the core, +4.357 ns.
- hold, fast corner: ``reg_wdata[13]`` into its hold register, +0.098 ns;
  ``u_regs.rdata_hold[2]`` on the scan path to ``scan_out[2]``, +0.106 ns;
  ``reg_ack`` to its port, +0.130 ns in this report (the sign-off command's
  reading is higher, see below); the release of ``u_reg_port.req_level``
  from the transfer reset synchronizer, +0.237 ns.

Strict antenna deck
-------------------

``make antenna-strict`` runs the kit's antenna deck with no credit for a
diode that only a higher metal joins. It found no violation on release 1.0's
GDS and none on release 1.1's (31 rules, 0 items, 635 s on four threads,
``excerpts/r15_antenna_strict.txt``).
``make antenna-strict-bad`` builds an inverter with a 2,000 um2 Metal1 plate
on its input, which the same run reports at a ratio of 8,280. The memories
are black boxes here as in DRC and LVS.

Output-port slack
-----------------

Run r13 found that paths to output ports read 0.05 to 0.16 ns less slack in
the project's report than in the sign-off command. The cause is the budget's
reference clock. Each output budget counts from the clock arrival at a
reference register, and the project's report, on the layout tool's timer,
takes that arrival as a capturing clock (early for setup, late for hold, with
credit for the shared trunk). The sign-off command takes it on the launching
side, so the 5% spread of that register's own branch cancels. Loads, units,
parasitics, budgets and the launching path agree within 0.3 ps. With all
derates set to 1 in both sessions, six ports at both corners agreed within
0.6 ps, and with the reference replaced by its arrival as the project's timer
computes it, 79 output paths agreed with the sign-off command within 1 ps.
The offset is 0.159 ns (``core_clk``) and 0.051 ns (``cfg_clk``) at the slow
corner, 0.067 and 0.022 ns at the fast corner. The timing models carry only
clock-to-output arcs, where the two agree, so they follow neither reading
(integration notes, section 4).

Views
-----

The LEF and both SDC views are identical to release 1.0's. ``make
check-views`` passed with the same largest differences as release 1.0 (2.1 ps
slow, 0.7 ps fast, 1.3 ps typical). The models differ from release 1.0's by
at most 3 ps except at ``reg_wdata[28]`` (10 ps slow) and ``core_rst_n``,
whose release arcs are up to 57 ps easier. The manifest of the release run:

::

  # manifest.txt : hand-off views of odc, written by scripts/view_manifest.py
  # file                        bytes  sha256
  odc.gds                    40442266  b40fb63319172dee55ed717c2ee12841410d764d2ed571c8f7398039b40de63a
  odc.lef                      102398  81b9574d1b578e197005a7fbc12451cd02b52ba440c713907e7a36fefb8f6a89
  odc.sdc                       93253  3a792de960e852aad3e3007a1e94d1aca67bdfcc047fdeeeb3a97e50adeb84a3
  odc.v                       4241090  f372b3b2082a9eade37e0324feb33845ffe8e5b543f40bea921852be9311a019
  odc_fast_1p32V_m40C.lib      679068  8571606238dee095ddca2a94a910114aea43ae6acf89b5dec22412f64aabb87f
  odc_fast_1p32V_m40C.spef   44853150  5c0f1d6e88f7939914a36911b85bbfdcd7736fccc5223ec329e979d79a510e02
  odc_scan_chains.txt            1395  d9d729a66306e57700bcb4ac01164635f6d8eeb8709425e810b417139daa6058
  odc_shift.sdc                 92741  3219a9bcfef120287ee27240a865c2f6da9b7ee318d3a853cff5f9df2d7b94f6
  odc_slow_1p08V_125C.lib      673227  d940ccc465adcdf99a563faa8a67f729c5f72f54657561f755832e0aff6efb75
  odc_slow_1p08V_125C.spef   44853150  7cb3a904eaead991e00d010e90c6db2446c7d6ee73013e5f7b2306fec7023e3c
  odc_typ_1p20V_25C.lib        677982  5e2881d53aae58da4fb485507dadd063d072c259d1422a8151ba2f414d8fe53a
  odc_typ_1p20V_25C.spef     44853147  fa3774e2f17d9c1564a0eee27035987d6ff79ba52b2a3fede0ddd035f2b034da

Testbench and CI
----------------

The top-level testbench's ``test=reset_core`` and ``test=reset_cfg`` failed
under the team's simulator on both releases, because each reset read its
record only after the command loop had moved on to a later one. The sign-off
command's simulator copied the record at the fork, so the sign-off bench was
not affected. Commit 35a7aea gives each reset a copy of its record, and both
runs now pass in both simulators.

CI first ran ``make equiv`` on a full-flow placement of the new RTL, as
before. The equivalence tool left two compare points of the growth unit's
rise test (``u_growth.rise_any`` and ``u_growth.rise_collect``, about 6,400
gates each) undecided after its 1,200 s budget, and CI failed at 25 minutes.
That netlist is not the release, so CI now proves the ECO's netlist with
``make equiv-final`` and runs the frozen check (``make eco-frozen``); it passed
on a clean clone of 96d7d7a with an empty home in 508 s. The undecided proof
stays listed in the README.

What was not run
----------------

The memories are black boxes in DRC, LVS and both antenna runs, and the
kit's extra DRC rules and density check were not run for a block of over
10,000 cells. 176 of 16,461 compare points of the sign-off command's register
comparison with the RTL rest on 20,000 random cycles; its equiv check against
the new RTL's synthesis is a proof. The ECO's repair steps for timing and
antennas did not run, since nothing needed them. ``runs/signoff.csv`` was
written by a ``--record`` run on the same layout in the working tree before
this run, whose record check then passed against it.
