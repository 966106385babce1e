.. r23_release_1_5.rst : release 1.5, the derivative with 64-word FFT strips

r23 Release 1.5
===============

Release 1.5 is the derivative of the block with the kit's two-port 64x32
macro as its FFT strips, built with ``make STRIP_WORDS=64`` (define
``ODC_STRIP64``) from the same RTL, testbench, constraints and flow as the
reference configuration, on an outline of its own (specification, section
10). ``make signoff`` on a clean
clone of commit 1400d46 with an empty build folder and an empty ``HOME``
rebuilt releases 1.0 to 1.4 to their manifests, proved the reference
configuration of the RTL equal to release 1.4's routed netlist, checked the
cases against their generator, built the derivative and its views (equal to
those of the working build, ``release/1.5/manifest.txt``), passed every own
check and ended in SIGNOFF PASS with 29 checks in 86 minutes,
beside other runs on the same machine (``excerpts/r23_make_signoff.txt``,
with the proofs' verdicts in ``tools/logs/proofs_1_5.txt``); the lock
comparison had nothing to compare in the clone's folder.
``signoff run signoff/odc_strip64.toml --release --out
build/signoff/release15`` on the same layout in the working build took 17
minutes and ended in SIGNOFF PASS with 30 checks, the release bars applied
and nothing pending (``excerpts/r23_release_summary.txt``). The figures
below come from the working build's whole run with ``--record``, which
passed 29 checks and wrote the derivative's rows of ``signoff.csv``, and from
the own checks on the same layout. ``.ci/run`` passed on a clean clone of
1400d46 with an empty ``HOME`` in 1,806 s, beside the two runs above, and on
a clean clone of 9d3287f in 1,374 s with the machine otherwise idle. ::

  release 1.4: all 12 views equal the release's
  reference configuration against release 1.4: equivalent (make reference-equiv)
  CASES CHECK PASS                       (27 of 27 files as generated)
  SIGNOFF PASS odc-strip64: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

RTL difference
--------------

The derivative's RTL differs from release 1.4's in the strip wrappers, the
memory test's handling of the strips and one register, all behind the define
and the parameter ``STRIP_WORDS`` that it sets. ``git diff 11266f2 -- rtl`` (release 1.4)
gives it in full, 216 lines added and 18 changed in five files::

  rtl/odc.sv              |  48 ++++++++++++++++-----
  rtl/odc_mbist.sv        |  35 +++++++++++++--
  rtl/odc_mbist_collar.sv |  15 +++++--
  rtl/odc_regs.sv         |  25 ++++++++++-
  rtl/odc_sram_dp64x32.sv | 111 ++++++++++++++++++++++++++++++++++++++++++++++++

Table 1 gives what each file changes.

=================================  ================================================
File                               Change
=================================  ================================================
``rtl/odc_sram_dp64x32.sv`` (new)  strip wrapper: the 64x32 macro, a select in
                                   front of ADDR, DIN, MEN, WEN and REN of both
                                   ports, MEN gated by ``scan_en`` after it, and
                                   eight assertions
``rtl/odc.sv``                     ``STRIP_WORDS`` from the define; the derivative
                                   instantiates the new wrapper, its strip collars
                                   count 6-bit addresses and rest at 0
``rtl/odc_mbist.sv``               no bit-mask phases for the strips, 6-bit strip
                                   failure address
``rtl/odc_mbist_collar.sv``        parameter ``REST_AT_ZERO``: address and pattern
                                   at 0 between elements and outside a test
``rtl/odc_regs.sv``                ``CONFIG`` at 0x020 with the derivative's
                                   revision code from tie pairs
=================================  ================================================

Without the define every change folds to release 1.4's logic. ``make
reference-equiv`` proves the present RTL's reference configuration equal to
release 1.4's routed netlist (rebuilt by ``make release-1.4``, all 12 views
equal to its manifest): the proof ends equivalent with exit 0, the five
memories compared at their pins (``tools/logs/proofs_1_5.txt``).

Trial synthesis and floorplan
-----------------------------

Synthesis of the derivative gives 30,624 cells and 501,998 um2 against
release 1.4's 30,689 cells and 503,403 um2: the select adds what the strips'
bit-mask logic and two address bits took away. Synthesized alone, one strip
wrapper's select is 112 cells and 1,117 um2 (a21o, and2, a22oi and buffers
for the 41 inputs of each port, since port A's data and enables fold to
gates), 2,234 um2 for both strips before hold buffers.

The outline follows the die rule: the core is ``(501,998 + 254,708) / 0.52``
at 1.5:1, snapped to 1480.80 x 982.80 um, and the die with the 10 um margin
is 1500.96 x 1005.48 um, 1,509,185 um2 against release 1.4's 1,611,142 um2
(6.3% less). The layout starts at 52.0% of the core. The floorplan of
release 1.4 serves with the thinner strips: they face each other across the
butterfly band (0.2 of the core height) in the west half, so the band and
both strips take 337 um in place of 474 um, and the region between the upper
strip and the averages memory holds the growth unit and the drain. The ports
keep their edges and their order along each edge; each group moves with the
feature it faces (west and east pins 65.10 um lower with the butterfly band,
south pins 24.48 um west with the core's middle, the north groups 7.20 to
13.92 um west with the centre gap and the totals memory). ``make lef-diff
STRIP_WORDS=64`` compares the abstract with release 1.4's ::

  outline     1549.92 x 1039.50 um -> 1500.96 x 1005.48 um
  west     30 pins, order kept, shift -65.10 to -65.10 um
  east     29 pins, order kept, shift -65.10 to -65.10 um
  south    29 pins, order kept, shift -24.48 to -24.48 um
  north   116 pins, order kept, shift -13.92 to -7.20 um
  LEF PINS PASS

and ``make lef-pins-bad`` shows it refusing a swapped pair, a changed
direction and a renamed pin.

Clock tree and power
--------------------

A trial layout of the 64x32 strips on release 1.4's RTL, with release 1.4's
skew limit of 0.15 ns, drew 17.549 mW in the sign-off power check. The tree
builder balanced the longer branches of the west half with 1,412 clock nets
against release 1.4's 1,205 (skew 153 ps), and the clock tree's buffers and
inverters drew 2.80 mW against 2.48 mW. With a limit of 0.25 ns the same
layout drew 17.165 mW, with a port skew of 0.07 ns and fast hold of
+0.053 ns, so the derivative's settings take 0.25 ns. Table 2 gives the
layouts.

=================================================  ========  ========  ========
Layout                                             Power mW  Clock mW  Setup ns
=================================================  ========  ========  ========
release 1.4 (run r21)                              18.657    2.718     +0.535
trial, 64x32 strips, skew limit 0.15 ns            17.549    3.035     +0.384
trial, skew limit 0.25 ns                          17.165    --        +0.528
release 1.5, first layout of the derivative's RTL  17.040    2.536     +0.526
=================================================  ========  ========  ========

The first layout of the derivative's RTL is the release. Global routing
first found 41 gcell edges over their adjusted capacity by 108 tracks and
25 by 69 after repair, with no overflow; detailed routing ended with no
violation.

Timing
------

Table 3 gives the sign-off command's worst slack of each mode and corner.

=======  ======================  ==========  ==========
Mode     Corner                  Setup ns    Hold ns
=======  ======================  ==========  ==========
func     slow, 1.08 V, 125 C     +0.526      +0.187
func     typical, 1.2 V, 25 C    +2.357      +0.102
func     fast, 1.32 V, -40 C     +2.793      +0.038
shift    slow                    +18.771     +0.238
shift    typical                 +19.177     +0.148
shift    fast                    +19.406     +0.060
=======  ======================  ==========  ==========

The worst setup path runs inside the growth unit
(``u_growth.stored_word[5]`` to ``u_growth.long_difference[36]``), as before
the memory test, and the worst hold path ends on the averages memory's
address (``u_growth.difference_index[2]`` to ``u_avg.u_macro/A_ADDR[2]``).
No path through the strips' select is among the worst: the select adds one
level to the butterfly's address and data paths, which had room. The port
budgets are held by the sign-off timing checks, with a port skew of
0.134 ns. ``make clock-tree STRIP_WORDS=64`` on the sign-off extraction:
``core_clk`` reaches its flops at 1.834 ns on average at the slow corner
(1.693 to 2.110 ns, a spread of 0.417 ns, against 0.252 ns in release 1.4
with its skew limit of 0.15 ns) and at 0.762 ns at the fast corner;
``cfg_clk`` at 0.547 and 0.220 ns. ``make port-slack STRIP_WORDS=64``: the
sign-off command reads the ``core_clk`` output ports' slack higher than the
path report by 0.042 to 0.043 ns at the slow corner's setup, for the cause
traced in run r15. The gain loop's worst path is ``gain_word[0]`` to
``gain_word[14]`` within one cycle.

Power
-----

Table 4 gives the sign-off power check of the sustained workload at each
corner (``make power-corners STRIP_WORDS=64`` for slow and fast), and the
idle run.

=====================  ============  ============
Corner                 Release 1.5   Release 1.4
=====================  ============  ============
slow, 1.08 V, 125 C    14.685 mW     15.816 mW
typical, 1.2 V, 25 C   17.040 mW     18.657 mW
fast, 1.32 V, -40 C    20.953 mW     23.236 mW
idle, typical          0.322 mW       0.398 mW
=====================  ============  ============

``make idle-power STRIP_WORDS=64``: 3.26% of full load, 99.50% of flops
gated. The static drop is 0.044% at the chip strap crossings of the
derivative's own DEF.

``make power-table STRIP_WORDS=64`` gives the power by class, unit, clock
rate and memory port (``excerpts/r23_power_table.rst``), and sets each
strip's internal power in the check beside the power that its Liberty view gives for 224 reads, 224 writes
and 352 idle edges on each port a frame (finding R29) ::

  Strip     Memory                  Read pJ  Write pJ  Idle pJ A / B  Idle mW  Liberty mW  Check mW  Difference
  u_strip0  RM_IHPSG13_2P_64x32_c2    20.36     26.46  0.274 / 0.981    0.106       2.623     2.723      +0.100
  u_strip1  RM_IHPSG13_2P_64x32_c2    20.36     26.46  0.274 / 0.981    0.106       2.623     2.723      +0.100

Release 1.4's strips read 3.363 mW in the check against 3.264 mW by the same
rule, so the check weighs both macros alike, 0.1 mW above the Liberty
figure, and the strips save 1.28 mW of the 1.62 mW between the releases.
The rest lies in the clock tree (2.30 against 2.48 mW in its buffers and
inverters) and the shorter wires of the smaller die.

Cells
-----

36,605 standard cells, of them 705 spares with their 235 tie cells and
clock gates' ties (940 cells in all), and 1,622 cells of the memory test, so
34,043 without both, against 34,210 in release 1.4. The spares are 1.93% of
the standard cells, and every unit's registers lie within 130 um of a group
(``make spare-check STRIP_WORDS=64``). The derivative's own revision code
has its eight tie pairs side by side as the version code has.

Function and testbench
----------------------

The locked testbench passes unchanged on both configurations. On the
derivative the six memory-test cases are replaced by the generator's own
(``tests/cases/*_strip64.hex``, with each differing word and its reason in
``tests/cases/strip64_cases.txt``); every other locked case passes
unchanged. The sign-off command's bench runs all twelve runs, the mutant
check catches 29 of 30 mutants and 19 of 20 in control logic, and coverage
is 99.3% of lines and 98.0% of branches. The two survivors are release
1.4's: ``u_fft.bin_index`` and ``u_mbist_strip0.address_q`` without a
reset, neither of which changes a port.

``make mbist-faults STRIP_WORDS=64`` ran 130 runs, with the slot low and
with it high: eight fault classes (stuck at 0 and 1, no rise, no fall,
coupling, forced, aliasing, read) on each port of each strip alone, each
flagged with its memory, port, address under 64 and failing bits, the
faults of the other memories as in release 1.4, core resets inside strip 0's
port B March and strip 1's cross-port pass followed by a fault-free test,
and ``test_mode`` runs that fail every selected memory with no strip access.
``make mbist-faults-bad`` fails on all 14 wrong expectations. ``make
scan-shift STRIP_WORDS=64`` shifted all eight chains of the routed netlist
(657 flops each) with memory models that fail on any access: none came.
``make cases-check`` finds all 27 case files as the generator writes them.

Not run
-------

The power that a running test draws was not measured, on either
configuration. The derivative's memory test was run against the kit's
behavioural 64x32 model and the project's own fault model; the macro is a
black box in DRC and LVS.
