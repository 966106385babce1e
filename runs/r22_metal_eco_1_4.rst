.. r22_metal_eco_1_4.rst : the metal-only ECO stage on release 1.4

r22 Metal-only ECO on release 1.4
=================================

This run shows the metal-only ECO stage again on ``eco/test_change``, now on
release 1.4's routed database of run r21. The change is not released. It
adds a sticky flag to STATUS bit 5 (``zero_seen``, set while ``zero_energy``
is 1, cleared by a write of CTRL) and sets the version code to 0x15. Every
step ran in ``build/odc`` with the commands ``make eco-metal``,
``make eco-metal-patch-bad``, ``make eco-metal-base``,
``make eco-metal-equiv`` and ``make eco-metal-signoff``, with the stage as
committed in e4ac8cf.

Spare groups on a stopped clock
-------------------------------

Release 1.4 hangs the spare groups' clock gates on the memory test's gated
clock, which is stopped in operation (run r21), so a spare flop that a fix
puts on the ungated clock needs a clock pin on the ungated tree. The first
edit list, with the flop on the nearest ungated net, failed the fanout and
clock slew checks of the ECO's sign-off run, and the second, with the rules
below for fanout and drive, failed hold (``excerpts/r22_signoff_first.txt``)::

  fail fanout/func/slow_1p08V_125C: 1 pins over; worst remap5494/X 9 (at most 8)
  fail slew/func/typ_1p20V_25C: 153.67 ps (at most 150), spare_20_flop1/CLK
  fail hold/func/fast_1p32V_m40C: -0.00929 ns (at least 0), spare_20_flop1/Q to u_regs.rdata_hold[5]$_DFF_P_/D

The and-or's second input had taken a routed net that already drove eight
loads, the flop hung on a net driven by a ``sg13g2_buf_1`` 110 um away, and
the ungated leaf reaches the flop about 0.4 ns ahead of the register file's
read data register at the fast corner. The stage now takes an ungated net
only where a cell of drive 4 or more drives it with fewer than eight loads,
reads a net at its fanout limit through a spare buffer that takes over its
nearest load, and reads a new ungated register out through two spare
buffers. One buffer left hold at -21 ps in the stage's own timing; two gave
+66 ps.

Patch
-----

``scripts/eco_spare.py`` compared 11,981 endpoints of the routed netlist with
the patched RTL's synthesis and found one changed (``u_regs.rdata_hold[5]``
D), one new register (``u_regs.zero_seen``) and one version bit to move
(bit 8, from its tie-low to its tie-high cell). Table 1 gives the spares it
took; every match of a new net to a routed net was confirmed by an exact
proof, and 18 candidates were refuted.

===================  ====================  ==================================================
Spare                Cell                  Use
===================  ====================  ==================================================
``spare_20_flop1``   ``sg13g2_sdfrbpq_1``  ``u_regs.zero_seen``, clock pin on the ungated
                                           leaf ``clknet_leaf_4_core_clk``
``spare_20_buf0``    ``sg13g2_buf_4``      ``zero_seen`` delayed for hold
``spare_12_buf0``    ``sg13g2_buf_4``      ``zero_seen`` delayed for hold
``spare_20_nor0``    ``sg13g2_nor2_1``     ``zero_seen | zero_energy``, inverted
``spare_20_nor1``    ``sg13g2_nor2_1``     next value, cleared by the CTRL write decode
``spare_26_buf0``    ``sg13g2_buf_4``      copy of ``net5136``, which drove eight loads
``spare_26_andor0``  ``sg13g2_a21o_1``     read data bit 5: old bit 5 or (``zero_seen`` and
                                           the STATUS select)
===================  ====================  ==================================================

The edit list of 32 connections was checked against the new netlist: 11,983
endpoints equal in 4,096 patterns, and the 21 reached by an edited net equal
by an exact proof. The stage refuses a list with one spare gate input
dropped: ``make eco-metal-patch-bad`` dropped ``connect spare_20_nor0 B
u_corr.u_iso.zero_energy``, and the check failed with ``u_regs.zero_seen D
differs``.

Layout and checks
-----------------

``flow/eco_metal.tcl`` applied the list: 0 of 86,831 instances changed, 23
nets with new pins, 26 rerouted, no antenna violation and no marker of the
router's checker. The stage's own timing: setup +0.645 ns at the slow
corner, hold +0.066 ns at the fast corner, against +0.645 and +0.080 ns at
the start. ``make eco-metal-base`` compared the ECO's GDS with release 1.4's: the
seven base layers (Activ, GatPoly, Cont, pSD, DigiBnd, SRAM, NWell) and the
recognition layer are equal, 508 cells compared with no difference, and the
86,831 instances of cells with base geometry neither moved, swapped, added
nor removed. On faulty copies of release 1.4's GDS made by the same target,
the check passed an unaltered copy and one with a Metal2 rectangle added,
and failed an inverter moved by one site, a NAND2 swapped for a NOR2 and an
added Activ shape (``excerpts/r22_base_layers.txt``). ``make eco-metal-equiv`` proved the patched synthesis equal
to the patched RTL (EQUIVALENT, exit 0, in 101 s).

``make eco-metal-signoff`` ran the sign-off command's frozen comparison
with placement kept (ports, pins, pin order, outline and placement, 0
changes), the equivalence of the routed netlist with the patched synthesis,
DRC, LVS, antennas and timing on the ECO layout, and all 13 checks passed
(``excerpts/r22_signoff.txt``). Its worst slack is setup +0.426 ns at the
slow corner and hold +0.056 ns at the fast corner, against +0.535 and
+0.064 ns on release 1.4. The worst setup path is now the patched one, from
the register file's access address to ``u_regs.rdata_hold[5]`` through the
spare AND-OR 132 um away.

The routed netlist is proved equal to the patched RTL in two steps, as in
run r20: the patched synthesis against the patched RTL (``make
eco-metal-equiv``) and the routed netlist against that synthesis (the
sign-off command's equiv check). The whole testbench was not run on the
patched RTL, since the change is not a release.
