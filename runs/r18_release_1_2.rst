.. r18_release_1_2.rst : release 1.2, the power recovery signed off

r18 Release 1.2
===============

Release 1.2 is the layout of run r17, built again from a clean clone of
commit cd74ba2 with an empty build folder and an empty ``HOME``.
``make signoff`` rebuilt releases 1.0 and 1.1 to their manifests, ran the full
flow on the current RTL inside release 1.1's die and pins, built and read
back the views, passed every own check, and ended in SIGNOFF PASS with 31
checks, the record check among them, in 56 minutes
(``excerpts/r18_make_signoff.txt``)::

  release 1.0: all 12 views equal the release's
  release 1.1: all 12 views equal the release's
  PASS  frozen       4 of 4 items passed, 207 s
  PASS  power        4 of 4 items passed, 333 s
  PASS  drc          3 of 3 items passed, 1495 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS odc: 31 passed; not applicable: rebuilt, levels, faults

``signoff run signoff/odc.toml --release --out build/signoff/release`` on the
same layout then took 13 minutes and ended in SIGNOFF PASS with the release
bars applied and nothing pending (``excerpts/r18_release_summary.txt``)::

  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS odc: 31 passed; not applicable: rebuilt, levels, faults

The views of the clean clone equal those of run r17's build in size and
SHA-256, so the flow gives the same layout from the same commit. Every
figure of run r17 (power, slack, clock tree, corners, worst paths) therefore
stands for release 1.2, and the record check found all 21 recorded figures
unchanged. ``.ci/run`` passed on a clean clone of the same commit with an
empty ``HOME`` in 12 minutes.

Own checks
----------

Table 1 lists the project's own checks of ``make signoff`` in this run.

=======================  ===========================================================
Check                    Result
=======================  ===========================================================
``check-views``          CHECK VIEWS PASS, model figures within 3.4 ps of the block's
``fourstate``            22,500 checks, 0 failures
``port-reset``           PORT RESET PASS
``gate-check``           GATE CHECK PASS
``long-margin``          BENCH PASS
``scan-shift``           8 passed, 0 failed
``idle-power``           3.88% of full load, 99.46% of flops gated
``antenna-strict``       ANTENNA STRICT PASS, and the faulty plate reported
``equiv-final``          equivalent (exit 0), 68 s (``tools/logs/equiv_rise_test.txt``)
``power-corners``        15.397 mW slow, 22.658 mW fast
``memory-access``        MEMORY ACCESS PASS, and the faulty copy fails
``lef-diff``             only antenna figures differ, on 190 of 206 pins
=======================  ===========================================================

``make memory-access-bad`` fails as it must, with ``u_strip1`` port A at 69,559
accesses against the 26,880 needed. ``scripts/lef_diff.py``, which
``make lef-diff`` runs, was seen to fail by hand on two faulty copies of the
new LEF: with the die's width changed to 1550.00 um it exits 2 and prints the
changed SIZE statement, and with a line that is no LEF statement it exits 1
with ``unparsed line: FOO bar ;``. A missing file also ends in exit 1.

Equivalence
-----------

The proof of a full-flow netlist against the RTL had left two compare points
of the growth unit's rise test (``u_growth.rise_any``,
``u_growth.rise_collect``, about 6,400 gates each) undecided within its
1,200 s budget, with every stage of the synthesis ladder as hints. In the
netlist the product is Booth-encoded and merged with the compare, so there is
no product word to match, and the whole ladder spent the budget on its other
links. Cut down to the stages of word sums and bit cells, the
hints decide both points. The budget is unchanged and the proof claims nothing
new (``tools/logs/equiv_rise_test.txt``).

=================================  ==================  ==========  ==============================
Netlist                            Hints               Time        Verdict
=================================  ==================  ==========  ==============================
routed, release 1.2                all 23 stages       1,195 s     no answer, 2 points open
routed, release 1.2                sums and cells      63 s        equivalent
placed, release 1.2                sums and cells      120 s       equivalent
ECO, release 1.1                   sums and cells      21 s        equivalent
routed, one compare gate changed   sums and cells      599 s       no answer, exit 2
=================================  ==================  ==========  ==============================

On the faulty copy the proof finds both rise-test points differing and names
the changed gate first among its suspects, but finds no run from power-up
that reaches the difference without a named reset, and so ends with no
answer. The flow counts that as a failure, as every exit but 0. A faulty
netlist was therefore seen to fail, but not with a verdict of not equivalent.
The run with the faulty copy is not part of ``make signoff`` or CI, because
it takes ten minutes.

Manifest
--------

``release/1.2/manifest.txt`` is a copy of the manifest of this run's views.

.. code-block:: text

  odc.gds                    41335020  2d9831d8f4b567c9fd0d92d6fb66bd3d1959bf77706a641ae5f24369fe5d8f74
  odc.lef                      101140  c9feea042ae6dd5a445ca918d237306a9911d3f4df9a17b43ffbcfdcbe1ea9a1
  odc.sdc                       96927  6ae5e32bdc189da3be5b1b597f877f17facfb34753f6796043305416681bc12c
  odc.v                       4312385  6fa774227e7e66ce1ca774f105e7aa792ddfa00f2718810106fd556f5df239f6
  odc_fast_1p32V_m40C.lib      676039  967bead691acd3f4ab3c6274493413add2bf6a5a6eb2f2cd23fb4bec3a31efff
  odc_fast_1p32V_m40C.spef   46535979  9ca07c60a7a9e552c70a33c4d06cbbfa381c769cc1a09de985427ba36e1a4612
  odc_scan_chains.txt            1394  a5cc0a7d409d21dd6ecc321c4b332b76430575fbaf60f4d2110e84d38834481f
  odc_shift.sdc                 96415  1c5e53b4113e49d9fa27c7df9c207e47dd7af259770e3e8f4f9b0eb762d330d2
  odc_slow_1p08V_125C.lib      663067  3e31debffdd4f2a75bbcc8383ddf6b5482be8f5c6b01226d3c8af3ba4acaf112
  odc_slow_1p08V_125C.spef   46535979  f6bb87cc4b8bfe4b2facf580b74d5aa00af5f06ed32e64e448dcf3460454f4b0
  odc_typ_1p20V_25C.lib        672467  00cde19e77d3f39c2d0522028192c007cffdc059e01c160681e8c2e8f8b8e860
  odc_typ_1p20V_25C.spef     46535976  c5e381fed1c2ab3f5dcc799605f4aa692573a2646779e80ebcfa8085e399706e

``make ir-pitch`` on the same layout repeated the static drop with chip
straps at 151.2 to 1209.6 um, each a sign-off ir run of its own: the worst
drop is 0.069%, 0.072%, 0.116% and 0.285% of the supply, all within the
block's 1% (``excerpts/r18_ir_pitch.txt``, integration notes, section 6).

The whole sign-off run of ``make signoff`` ran 862 rules of the kit's DRC
deck, its extra rules among them, and the release run 590, since it leaves
the extra rules out for a block of over 10,000 cells. Neither checks density.

After this run, the testbench's pass line was found to ignore a failed RTL
assertion (README, open items), and the row ``testbench:assertions`` was put
into ``signoff/pending``. The release run was repeated on the same layout in
the working tree with that row (``--out build/signoff/release_pending``) and
gave SIGNOFF PASS again, 31 checks, with the lock check reading no pending
row outside the locked list.

Not run or open
---------------

- No ``make release-1.2`` target rebuilds this release yet; the manifest is
  kept for one.
- The mutant ``u_fft.bin_index`` without a reset survives every check (run
  r17).
- The open items of the README stand as listed there.
