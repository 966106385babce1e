.. r19_release_1_3.rst : release 1.3, revision code and spare cells signed off

r19 Release 1.3
===============

Release 1.3 is a new layout of the full flow on the RTL with the revision
code (review finding R17), with 45 groups of spare cells in the base layers,
inside release 1.2's die and pins. ``make signoff`` on a clean clone of
commit 355682c with an empty build folder and an empty ``HOME`` rebuilt
releases 1.0, 1.1 and 1.2 to their manifests, ran the flow, built and read
back the views, passed every own check and ended in SIGNOFF PASS with
31 checks in 74 minutes, beside other runs on the same machine (``excerpts/r19_make_signoff.txt``).
``signoff run signoff/odc.toml --release --out build/signoff/release`` on
the same layout then took 20 minutes and ended in SIGNOFF PASS with 31
checks, the release bars applied and nothing pending
(``excerpts/r19_release_summary.txt``). The views of the clean clone equal
those of the working build in size and SHA-256, so every figure below, taken
in the working build (``build/signoff/odc13`` and the own checks' reports),
stands for release 1.3. ::

  release 1.0: all 12 views equal the release's
  release 1.1: all 12 views equal the release's
  release 1.2: all 12 views equal the release's
  PASS  frozen       4 of 4 items passed, 261 s
  PASS  power        4 of 4 items passed, 531 s
  PASS  drc          3 of 3 items passed, 2082 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS odc: 31 passed; not applicable: rebuilt, levels, faults

Three layouts came before the released one, each judged at the sign-off
power check. Table 1 gives them.

==========================================  ============  ========  ========
Layout                                      Power mW      Clock mW  Setup ns
==========================================  ============  ========  ========
release 1.2 (run r17)                       18.167        2.434     +0.571
spares, tree builder's own cells            19.368        3.567     +0.394
spare gates hung on leaves after the tree   not measured  --        --
spares, tree held to 1.2's cells (release)  18.516        2.725     +0.528
==========================================  ============  ========  ========

With the spare gates as sinks, the tree builder kept the whole tree to
buffers alone and reported that it did so to keep the ways to the registers
alike. Release 1.2's tree was mostly inverters, and the buffer tree drew
1.13 mW more. Hanging the gates on the nearest leaf after the tree was tried
next, but nearly all leaves lie behind the units' coarse gates, and the 16
ungated nets were up to 690 um from the gates, so that layout was dropped
without a power check. The released tree is built with the list of cells that release
1.2's tree used (``cts_buf_list``), with the spare gates as sinks. Its
insertion delay is 0.25 ns shorter than release 1.2's.

Spare cells
-----------

``make spare-check`` on the released layout: 675 spares (1.97% of 34,287
standard cells), all 15 kinds in each of the 45 groups, inputs tied, outputs
open, flops behind their group's gate, gates on the ``core_clk`` tree (44)
and the ``cfg_clk`` tree (1), and each revision bit's pair side by side.
``make spare-check-bad`` fails on a removed XOR2, on an inverter resized to
``sg13g2_inv_2`` and on a NAND2 input moved onto ``core_rst_n``. Table 2
gives the distance from each unit's registers to the nearest group of their
clock. The map is ``doc/odc_spares.png``.

=======================  =========  =========  =========  =========
Unit                     Registers  Mean um    95% um     Max um
=======================  =========  =========  =========  =========
correlator lanes         1,872      65.2       106.0      128.4
drain and estimator      989        63.9       106.8      127.2
FFT butterfly            667        63.9       106.2      138.6
FFT datapath             315        66.5       112.3      132.3
growth detector          454        67.3       104.1      124.6
gain controller          202        65.4       103.3      123.4
register file, core      277        60.3       94.1       116.0
register port, cfg_clk   86         48.4       102.7      113.3
=======================  =========  =========  =========  =========

Cells: 34,287 standard cells, of them 675 spares and their 225 tie cells,
so 33,387 without them, against 33,523 in release 1.2. Synthesis gave 28,830
cells against 28,766, the 16 revision tie cells among them.

Timing
------

Table 3 gives the sign-off command's worst slack of each mode and corner.

=======  ======================  ==========  ==========
Mode     Corner                  Setup ns    Hold ns
=======  ======================  ==========  ==========
func     slow, 1.08 V, 125 C     +0.528      +0.204
func     typical, 1.2 V, 25 C    +2.362      +0.116
func     fast, 1.32 V, -40 C     +2.855      +0.055
shift    slow                    +19.011     +0.204
shift    typical                 +19.312     +0.116
shift    fast                    +19.482     +0.055
=======  ======================  ==========  ==========

The port budgets are held by the sign-off timing checks, with a port skew of
0.084 ns. ``make clock-tree`` on the sign-off extraction: ``core_clk``
reaches its flops at 1.650 ns on average at the slow corner (1.549 to
1.788 ns, a spread of 0.239 ns, 0.248 ns over all sinks) and at 0.715 ns at
the fast corner; ``cfg_clk`` at 0.544 ns. The 90 spare flops have no clock
arrival, since their gates are held off, and the report counts them apart.

``make port-slack`` compares the output-port slack of the project's path
report with the sign-off command's on release 1.3's tree. The sign-off command
reads higher by 0.126 to 0.127 ns for ``core_clk`` ports and by up to
0.052 ns for ``cfg_clk`` ports at the slow corner's setup, and by 0.055 to
0.056 ns and up to 0.022 ns at the fast corner; on release 1.1's tree the
figures were 0.159, 0.051, 0.067 and 0.022 ns (run r15). The cause is the one
traced in run r15.

Power
-----

Table 4 gives the sign-off power check of the sustained workload at each
corner (``make power-corners`` for slow and fast), and the idle run.

=====================  ============  ============
Corner                 Release 1.3   Release 1.2
=====================  ============  ============
slow, 1.08 V, 125 C    15.679 mW     15.397 mW
typical, 1.2 V, 25 C   18.516 mW     18.167 mW
fast, 1.32 V, -40 C    23.067 mW     22.658 mW
idle, typical          0.818 mW      0.379 mW
=====================  ============  ============

``make power-table``: the spare cells draw 0.090 mW, nearly all in their 45
clock gates' clock pins, and the clock tree's buffers and inverters 2.486 mW
against 2.194 mW in release 1.2. The spares cost 0.35 mW (1.9%) at full load
and 0.44 mW when idle, where the coarse gates stop the rest of the tree.
``make idle-power``: 8.11% of full load, 99.47% of flops gated (5,056 of
5,083, the spare flops among the gated ones). The static drop is 0.073% on
VDD and VSS.

Function and testbench
----------------------

The testbench, cases and model changed as follows, each to follow R17 or to
make a check stricter.

- ``model/odc_model.py`` builds the ID from ``VERSION_CODE = 0x13``, and
  ``model/check_model.py`` expects ``0x0DC11320`` at 32 lanes and checks the
  whole ID word at 8, 16 and 32 lanes; that new check fails three times on a
  copy of the model with code 0x01.
- ``tb/odc_port_tb.sv`` expects ``0x0DC11310`` and compares all 32 bits of
  the ID, where it compared bits 31:8. It fails on release 1.2's RTL with
  ``ID read wrong ... 'h0dc10110``.
- ``tests/cases/*.hex`` were regenerated by ``tests/cases/make_cases.py``;
  only the expected reads of address 0x000 changed.
- The four-state simulator now stops at the first error
  (``tools/tools.mk``), so a failed RTL assertion fails the run with no BENCH
  PASS line. ``make bench-assert-bad`` shows it with the mutant that holds
  ``u_corr.u_iso.stage_valid_q[3]`` at 1: the run stops at
  ``swap_after_estimate``. The sign-off bench in Verilator already stopped at
  that assertion (``$stop``). The row ``testbench:assertions`` was removed
  from ``signoff/pending``, which is gone.

The sign-off command's mutant check caught 26 of 30 mutants and 19 of 20 in
control logic, with 99.8% line and 98.3% branch coverage. The survivors are
``drain_active_q`` and ``u_corr.u_iso.stage_valid_q[3]`` held at 1 in the
coarse gates' busy terms and ``fft_enable`` held at 1 (caught by ``make
gate-check``), ``s1_rd_en`` held at 1 at the strip's ``A_MEN`` (caught by
``make memory-access``), and ``u_fft.bin_index`` without a reset (caught by
nothing). The outputs of all twelve bench runs, unknown bits included, are
the same with each of these mutants as with the RTL, so no bench case can
show them, and the bench may not look inside the design; no bench test was
added for them.

Equivalence
-----------

``make equiv-final`` proved release 1.3's routed netlist equal to the RTL
(exit 0), the spare cells and their flops left as logic without loads.
``make equiv-fault`` changed gate ``_28034_`` (the NAND2 before
``u_regs.rdata_hold[4]``) to a NOR2 and, with both resets named, the proof
ended not equivalent (exit 1) in 37 s and named ``u_regs.rdata_hold[4]`` and
the gate (``tools/logs/equiv_fault_reset.txt``). Release 1.2's fault deep in
the rise test stays undecided with the same setup (exit 2 after 1,036 s).

Views
-----

``make lef-diff``: every statement equals release 1.2's LEF except the
antenna figures of 194 of the 206 pins; the largest ratio falls from 113.1
to 43.7. ``make check-views`` passed, model figures within 3.1 ps of the
block's own timing, with 702 drivers without load or wire (the spares' open
outputs, the idle revision ties and the memories' unused outputs) left out
of the parasitics check. The manifest is ``release/1.3/manifest.txt``.

CI
--

``.ci/run`` on a clean clone of aaec437 with an empty ``HOME`` stopped at
``make check-floorplan``: its scan coverage counted the 90 spare flops,
which are in no chain (4,993 of 5,083). Commit ac44230 counts the design's
scan flops alone and reports the spare flops apart, and ``.ci/run`` then
passed on a clean clone of ac44230 with an empty ``HOME`` in 18 minutes,
releases 1.0 to 1.2 rebuilt, release 1.3's routed netlist proved and its
spares checked. That commit changes no view of release 1.3.

Not run or open
---------------

- The spare gates' branches double the idle power (above).
- The open items of the README stand as listed there.
