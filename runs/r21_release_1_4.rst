.. r21_release_1_4.rst : release 1.4, memory built-in self-test signed off

r21 Release 1.4
===============

Release 1.4 is a new layout of the full flow on the RTL with the memory
built-in self-test (review findings R18 to R22), inside release 1.3's die and
pins. ``make signoff`` on a clean clone of commit 11266f2 with an empty build
folder and an empty ``HOME`` rebuilt releases 1.0, 1.1, 1.2 and 1.3 to their
manifests, ran the flow, built and read back the views, passed every own
check and ended in SIGNOFF PASS with 30 checks in 80 minutes, beside
other runs on the same machine (``excerpts/r21_make_signoff.txt``); the lock
comparison had nothing to compare in the clone's folder.
``signoff run signoff/odc.toml --release --out build/signoff/release14b`` on
the same layout in the working build took 18 minutes and ended in SIGNOFF
PASS with 31 checks, the release bars applied and nothing pending
(``excerpts/r21_release_summary.txt``). The routed DEF of the clean clone
equals the working build's, so the figures below, taken in the working build
and in the clean clone's reports, stand for release 1.4. ::

  release 1.0: all 12 views equal the release's
  release 1.1: all 12 views equal the release's
  release 1.2: all 12 views equal the release's
  release 1.3: all 12 views equal the release's
  PASS  frozen       4 of 4 items passed
  PASS  power        4 of 4 items passed
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS odc: 30 passed; not applicable: lock, rebuilt, levels, faults

Trial synthesis and placement
-----------------------------

Trial synthesis of the first RTL gave the test logic 36,772 um2 (2,217
cells, 390 flops), over its budget of 30,000 um2. The four collars' failure
records (about 190 flops) were merged into one record in the sequencer, the
collars' compares were written against the two-bit pattern, and the pattern
registers lost their enables. The released RTL gives 27,438 um2 (1,859
cells, 272 flops, five clock gates), and the whole design 503,403 um2 of
synthesized cells against 475,965 in release 1.3. The layout therefore starts
at 54.4% of release 1.3's core, against the specification's 52% for a new
outline. At the first global route 54 gcell edges exceeded their adjusted
capacity by 104 tracks, against 19 by 19 in release 1.3, all in the
butterfly band where the strip collars and the port B capture registers
sit; on the released layout 45 edges by 112 tracks, and 44 by 90 after
repair. Detailed routing ended with no violation in every layout.

Table 1 gives the layouts, each judged at the sign-off power check.

=================================================  ========  ========  ========
Layout                                             Power mW  Clock mW  Setup ns
=================================================  ========  ========  ========
release 1.3 (run r19)                              18.516    2.725     +0.528
first 1.4 layout, spare gates on the ungated tree  19.093    3.064     +0.457
spare gates on the memory test's clock             18.608    2.713     +0.303
BIST_EN bound left out (release)                   18.657    2.718     +0.535
=================================================  ========  ========  ========

The first layout drew 0.58 mW more than release 1.3: 0.33 mW in the clock
tree's buffers and inverters, 0.20 mW in other buffers and logic and
0.05 mW in flops. The spare gates' clock pins and the root branches that
reached them took 0.53 mW (the root tree fell from 0.643 to 0.199 mW and
the gates from 0.088 to 0 mW once they hung on the memory test's gated
clock, which is stopped in operation). The units' own trees below the
correlator, FFT and growth gates drew 0.23 mW more than in release 1.3, and
the test logic itself draws 0.020 mW on the released layout, 0.11% of the
sustained power, with 1,676 cells (``make power-table``). When idle, its
registers and coarse gate draw 0.002 mW, 0.57% of the standard cells' idle
power, nearly all in the gate's latch on the ungated tree.

The constraints first bounded the path to every ``BIST_EN`` pin with a
``set_max_delay``. The router took the pins as endpoints, but the sign-off
timing and the view read-back did not (``STA-1551``: not a valid endpoint),
and the read-back failed on that warning in the first clean-clone run. The
bound was left out, and the constraints give the written reason alone; that
layout is the release. It differs from the one before in repair buffers and
one antenna diode.

Memory test
-----------

The sequencer's registers lie in the centre of the core, west of the
register file, and the strip collars with their port B capture registers in
the butterfly band (``doc/odc_mbist.png``). ``make mbist-faults`` ran 102
runs, 51 cases with the slot low and with it high: 46 injected faults (eight
kinds on each memory, the written masked bit on port B and a read fault on
each strip port), each flagged with its memory, port, address, pass and
failing bits, and five fault-free cases, among them register accesses
during a test and a core reset 2 ns after the edge that launched a test
write. ``make mbist-faults-bad`` fails on all nine wrong expectations. The
test of all five memories takes 13,966 core cycles (101.0 us), of the
totals alone 6,466 and of the averages alone 1,666. ``make scan-shift``
shifted all eight chains of the routed netlist (658 or 659 flops) with
memory models that fail on any access: none came on either pin set.

Cells
-----

36,766 standard cells, of them 660 spares with their 220 tie cells and
1,676 cells of the memory test (its registers and the cells that reach them
first, as ``make power-table`` assigns them), so 34,210 without both,
against 33,387 in release 1.3 without its spares. Synthesis gave 30,689
cells against 28,830.

Timing
------

Table 2 gives the sign-off command's worst slack of each mode and corner.

=======  ======================  ==========  ==========
Mode     Corner                  Setup ns    Hold ns
=======  ======================  ==========  ==========
func     slow, 1.08 V, 125 C     +0.535      +0.177
func     typical, 1.2 V, 25 C    +2.475      +0.132
func     fast, 1.32 V, -40 C     +3.050      +0.064
shift    slow                    +19.063     +0.251
shift    typical                 +19.337     +0.157
shift    fast                    +19.493     +0.092
=======  ======================  ==========  ==========

The worst setup path runs from the butterfly's capture register of strip 1,
whose output now also feeds the strip collar, and the worst hold paths end
on the strips' BIST pins (``B_BIST_WEN`` at the fast corner, ``A_BIST_BM``
at the slow corner), which the test paths' hold repair holds. The port
budgets are held by the sign-off timing checks, with a port skew of
0.069 ns. ``make clock-tree`` on the sign-off extraction: ``core_clk``
reaches its flops at 1.754 ns on average at the slow corner (1.668 to
1.920 ns, a spread of 0.252 ns) and at 0.750 ns at the fast corner;
``cfg_clk`` at 0.208 ns. ``make port-slack``: the sign-off command reads the
output-port slack higher than the path report by 0.134 to 0.135 ns for
``core_clk`` ports and by up to 0.010 ns for ``cfg_clk`` ports at the slow
corner's setup, and by 0.057 to 0.058 ns and up to 0.005 ns at the fast
corner, for the cause traced in run r15.

Power
-----

Table 3 gives the sign-off power check of the sustained workload at each
corner (``make power-corners`` for slow and fast), and the idle run.

=====================  ============  ============
Corner                 Release 1.4   Release 1.3
=====================  ============  ============
slow, 1.08 V, 125 C    15.816 mW      15.679 mW
typical, 1.2 V, 25 C   18.657 mW     18.516 mW
fast, 1.32 V, -40 C    23.236 mW      23.067 mW
idle, typical          0.398 mW       0.818 mW
=====================  ============  ============

``make idle-power``: 3.88% of full load, 99.50% of flops gated. The
static drop is 0.052% on VDD and 0.063% on VSS.

Function and testbench
----------------------

The sign-off command's mutant check catches 29 of 30 mutants and 19 of 20 in
control logic, with line coverage 99.3% and branch coverage 98.0%. Of the
first RTL's survivors in the test logic, the start check that ignored every
unit but the gain controller, a bit of the totals' failure record and a
strip write during the drain are caught by the new cases. The survivor
``u_mbist_strip0.address_q`` without a reset changes no port, since every
element loads the counter before its first access, and ``u_fft.bin_index``
survives as before. The review of the plan's changes (R23 to R25) showed
no fault.

Not run
-------

The power that a running test draws was not measured. No case holds an
integration on ``hold`` with the link down and then starts a test (R25).
