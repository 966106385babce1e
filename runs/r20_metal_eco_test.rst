.. r20_metal_eco_test.rst : the metal-only ECO stage on its test change

r20 Metal-only ECO test
=======================

This run shows the metal-only ECO stage on ``eco/test_change``, a change made
only to test the stage and not released. It adds a sticky flag to STATUS bit
5 (``zero_seen``, set while ``zero_energy`` is 1, cleared by a write of CTRL)
and sets the version code to 0x14. The start is release 1.3's routed
database of run r19. Every step below ran in ``build/odc`` on the layout of
run r19, with the stage as committed in 81830f0 and the commands ``make eco-metal``,
``make eco-metal-base``, ``make eco-metal-equiv`` and the sign-off run of
``make eco-metal-signoff``.

Patch
-----

``scripts/eco_spare.py`` compared 11,427 endpoints of the routed netlist with
the patched RTL's synthesis and found one changed (``u_regs.rdata_hold[5]``
D), one new register (``u_regs.zero_seen``) and three version bits to move.
Table 1 gives the spares it took; every match of a new net to a routed net
was confirmed by an exact proof, and 66 candidates were refuted, the CTRL
write decode ``_04024_`` among them, which random patterns alone took for a
constant 0.

===================  ====================  ==================================================
Spare                Cell                  Use
===================  ====================  ==================================================
``spare_25_flop1``   ``sg13g2_sdfrbpq_1``  ``u_regs.zero_seen``, clock pin on the leaf net
                                           ``clknet_leaf_7_core_clk`` beside its group's gate
``spare_25_nor1``    ``sg13g2_nor2_1``     ``zero_seen | zero_energy``, inverted
``spare_25_nor0``    ``sg13g2_nor2_1``     next value, cleared by the CTRL write decode
``spare_34_andor0``  ``sg13g2_a21o_1``     read data bit 5: old bit 5 or (``zero_seen`` and
                                           the STATUS select)
===================  ====================  ==================================================

Bits 0 and 1 of the version code moved from their tie-high cell to their
tie-low cell and bit 2 the other way; each idle cell takes the other's empty
net, as in the start. The edit list of 28 connections was checked against the
new netlist: 11,429 endpoints equal in 4,096 patterns, and the 20 reached by
an edited net equal by an exact proof. The stage refuses a list with one
spare gate input dropped (``make eco-metal-patch-bad``), and with the exact
proof turned off the CTRL write decode was taken for a constant and the
check of that list failed with ``u_regs.zero_seen D differs in the exact
check``.

Layout
------

``flow/eco_metal.tcl`` applied the list in 17 s: 0 of 85,545 instances
changed, 22 nets with new pins, 20 rerouted, no antenna violation and no
marker of the router's checker. The stage's own timing is unchanged from the
start (setup +0.712 ns at the slow corner, hold +0.084 ns at the fast
corner). ``make eco-metal-base`` compared the ECO's GDS with release 1.3's:
the seven base layers (Activ, GatPoly, Cont, pSD, DigiBnd, SRAM, NWell) are
equal, 509 cells compared with no difference, and the 85,545 instances of
cells with base geometry neither moved, swapped, added nor removed. The same
target built faulty copies of release 1.3's GDS: the check passed an
unaltered copy and one with a Metal2 rectangle added, and failed an inverter
moved by one site (``FAIL instance moved: sg13g2_inv_1 from (920.160,
41.580) r0 to (920.640, 41.580) r0``), a NAND2 swapped for a NOR2 and an
Activ rectangle added.

Sign-off
--------

``signoff run signoff/odc.toml -D layout=eco_metal --only
frozen,drc,lvs,antenna,timing --out build/signoff/eco_metal`` passed DRC
(2,017 s), LVS, antennas and every timing check: setup +0.528 ns and hold
+0.055 ns, as release 1.3, and 0 cells added, removed, moved or resized with
20 nets rerouted. Its frozen check failed one item, the clock tree, on
``spare_25_flop1`` (was on ``spare_25_gate.GCLK``, is on
``clkbuf_leaf_7_core_clk.X``): a spare flop taken into use on the ungated
clock leaves its gate for the leaf beside it. The ECO layout file
(``signoff/odc_eco_metal.toml``) now keeps ports, pins, pin order, outline
and placement, with that reason, and the frozen check alone passed 5 of 5
(``--out build/signoff/eco_metal_frozen``). ``make eco-metal-signoff``, with
the equiv check added, was then run once more on the same layout: all 13 checks it ran passed
(frozen 5 of 5, equiv 6 of 6, DRC in 2,356 s, LVS, antennas and the eight
timing checks), and it ended in SIGNOFF PARTIAL, as every run with
``--only`` does
(``excerpts/r20_signoff.txt``; the first run is in
``excerpts/r20_signoff_first.txt``).

Equivalence
-----------

The routed ECO netlist is proved equal to the patched RTL in two steps.
``make eco-metal-equiv`` proved the patched RTL's synthesis equal to the
patched RTL (equivalent, about a minute on four threads), and the sign-off
command's equiv check proved the routed ECO netlist equal to that synthesis
(6 of 6 items, in the sign-off run below and alone with ``--out
build/signoff/eco_metal_equiv``). Table 2 gives the attempts to prove the
routed netlist against the RTL in one step.

===  =================================  ==========================  =======  ==========================================
Run  Spare flop's clock                 Hints, threads              Exit     Result
===  =================================  ==========================  =======  ==========================================
1    behind its gate, enable tied high  patched synthesis, 4        2        no relation found, the gate without partner
2    on the leaf beside its gate        patched synthesis, 4        2        2 rise-test points out of budget
3    on the leaf, both resets named     patched synthesis, 3        2        27 points out of budget
4    on the leaf                        start's synthesis, 4        2        2 rise-test points out of budget
5    on the leaf                        start's synthesis, 8        2        2 rise-test points out of budget
6    on the leaf                        both, 6, 2,400 s            2        2 rise-test points out of budget
===  =================================  ==========================  =======  ==========================================

After run 1 the stage hangs a flop for an ungated register on the tree's
leaf instead of opening its group's gate. The two points left open in runs
2, 4, 5 and 6 are the growth unit's rise test (``u_growth.rise_any`` and
``u_growth.rise_collect``, about 6,800 gates each), which the release's own
proof decides only with the word-sum and bit-cell stages of the synthesis
that made its netlist. The patch does not touch the growth unit, but the
ECO's netlist comes from the start's synthesis and its golden from the
patched RTL, so neither synthesis' stages fit both. The verdict lines are in
``tools/logs/eco_metal_proofs.txt``.

Not run or open
---------------

- The routed ECO netlist was not proved against the patched RTL in one step
  (Table 2); the two-step proof stands in for it.
- The testbench was not run on the patched RTL, since the model does not
  know the test flag.
- The stage was not tried on a change that needs a stronger driver, a
  change of a clock or a memory, or an antenna repair.
