.. ============================================================================
.. README.rst : test change of the metal-only ECO stage
.. ============================================================================

========================================
Test change of the metal-only ECO stage
========================================

This change is a test of the metal-only ECO stage (``make eco-metal-patch``
and the routing rules after it). It is not a release, and no release carries
it. ``change.patch`` applies to ``rtl/`` with ``patch -p1`` from the
repository root, and the stage applies it to a copy of the sources alone.

1. Change
=========

The patch adds a sticky flag to the STATUS register and steps the version
code. ``zero_energy`` follows the last isolation estimate alone, so a poll of
STATUS can miss an estimate with zero energy that a later one has replaced.
The new flag keeps it until software writes CTRL. The table below lists the
register fields that the patch changes.

===== ======== ============ ====== ====== ====== ===============================================
Addr  Register Field        Bits   Access Reset  Notes
===== ======== ============ ====== ====== ====== ===============================================
0x000 ID       version      [15:8] RO     0x15   0x14 in release 1.4
0x002 STATUS   zero_seen    [5]    RO     0      set while ``zero_energy`` is 1, cleared by a write of CTRL
===== ======== ============ ====== ====== ====== ===============================================

The flag is a register on ``core_clk`` (``sync_clk`` in ``odc_regs``) with
the core reset. Its next value is ``(zero_seen | zero_energy) & ~write_ctrl``,
where ``write_ctrl`` is the existing decode that enables the CTRL register's
clock gate.

2. What the stage must do
=========================

The change needs at least one spare flop (the flag), spare gates for the
flag's next value and for bit 5 of the read data, and a move of the tie cell
of the one version bit that differs between 0x14 and 0x15. The following
table gives that bit. On release 1.3 the same change set 0x14, which moved
the ties of bits 8, 9 and 10.

===== ======== ======== =========================
Bit   0x14     0x15     Tie cell after the change
===== ======== ======== =========================
8     0        1        ``u_rev.g_bit[0].u_high``
===== ======== ======== =========================

``write_ctrl`` is 1 for one address out of 1,024 in write accesses only, so
random patterns alone take it for a constant. The stage must match it to the
routed netlist's own decode by an exact check, and its report lists the
rejected candidates.

3. Use
======

``ECO_METAL_PATCH`` names this patch by default. The start is given by
``ECO_METAL_START``, a folder with the routed ``odc.v``, ``odc.def`` and
``odc.odb`` of release 1.4 (``build/odc/final`` by default):

.. code-block:: sh

   make eco-metal-patch
   make eco-metal-patch-bad
