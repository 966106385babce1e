.. r24_metal_eco_1_5.rst : the metal-only ECO stage on the derivative

r24 Metal-only ECO on the derivative
====================================

This run shows the metal-only ECO stage on the derivative's routed database
of run r23, with the change ``eco/strip64_change``, which is not released. It
steps the derivative's revision code in CONFIG from 0x01 to 0x02 (finding
R30) and adds the sticky flag ``zero_seen`` to STATUS bit 5, as the
reference configuration's test change does. Every step ran in
``build/odc_strip64`` with ``make eco-metal-patch``, ``make
eco-metal-patch-bad``, ``make eco-metal``, ``make eco-metal-base``, ``make
eco-metal-equiv`` and ``make eco-metal-signoff``, each with
``STRIP_WORDS=64``.

Patch
-----

``scripts/eco_spare.py`` compared 11,525 endpoints of the routed netlist with
the patched RTL's synthesis and found one changed (``u_regs.rdata_hold[5]``
D), one new register (``u_regs.zero_seen``) and two revision bits to move,
both in the configuration register's own tie pairs::

  bit                       net      from                                   to
  u_regs.g_config.u_rev[0]  _05541_  u_regs.g_config.u_rev.g_bit[0].u_high  u_regs.g_config.u_rev.g_bit[0].u_low
  u_regs.g_config.u_rev[1]  _05561_  u_regs.g_config.u_rev.g_bit[1].u_low   u_regs.g_config.u_rev.g_bit[1].u_high

The revision tie pairs were known to the stage, the placement and the spare
check only under the version code's name, so the settings now list both
codes (``revision_codes``). Every match of a new net to a routed net was
confirmed by an exact proof (5 candidates refuted), and the check of the
patched netlist found every one of the 11,527 endpoints equal to the new
netlist's. ``make eco-metal-patch-bad`` refused the list without the edit
that feeds ``zero_energy`` to a spare gate.

Hold
----

The first ECO layout took the new flop's clock from the ungated leaf
``clknet_leaf_3_core_clk``, which reaches it 0.45 ns ahead of the gated
register ``u_regs.rdata_hold[5]`` at the fast corner. With two spare buffers
behind the flop, as on release 1.4, the stage's own timing read::

  spare_19_flop1/CLK 0.289  ->  u_regs.rdata_hold[5]/CLK 0.743
  func_fast hold  start 0.056  eco -0.030

The stage now takes the count of buffers as an option, and the derivative
uses four (``ECO_METAL_HOLD_BUFFERS``), which left every scene's worst
slack at its start value::

  scene             setup                  hold
                    start        eco      start        eco
  func_slow         0.545      0.545      0.148      0.148
  func_fast         2.700      2.698      0.056      0.056
  shift_slow       18.833     18.833      0.224      0.224
  shift_fast       19.397     19.397      0.076      0.076

Result
------

41 edits rewired 29 nets of spare cells and tie cells, with no instance
changed, no antenna violation and no design rule marker in the stage's own
checks. ``make eco-metal-base`` found no difference in any base layer
against the start's GDS and passed its five faulty copies. ``make
eco-metal-equiv`` proved the patched synthesis equal to the patched RTL
(EQUIVALENT, exit 0), and ``make eco-metal-signoff`` passed all 13 checks
that it runs (frozen with placement kept, equiv, DRC, LVS, antennas and
timing) with setup +0.526 ns and hold +0.038 ns, the start's figures
(``excerpts/r24_eco_signoff.txt``).

Not run
-------

The ECO layout's netlist was not simulated with the derivative's cases; its
function rests on the two proofs.
