.. ============================================================================
.. README.rst : test change of the metal-only ECO stage on the speed grade
.. ============================================================================

============================================================
Test change of the metal-only ECO stage on the speed grade
============================================================

This change is a test of the metal-only ECO stage on the routed layout of
the 153.6 MHz speed grade (``SPEED_GRADE=153``, release 1.6). It is not a
release, and no release carries it. ``change.patch`` applies to ``rtl/``
with ``patch -p1`` from the repository root, and the stage applies it to a
copy of the sources alone.

1. Change
=========

The patch steps the grade's revision code in the CONFIG register and adds
the sticky zero-energy flag of the reference configuration's test change
(``eco/test_change/README.rst``) to the STATUS register. The ID word keeps
version 0x14 and CONFIG its clock plan field of 10.

===== ======== ============ ======= ====== ====== ===============================================
Addr  Register Field        Bits    Access Reset  Notes
===== ======== ============ ======= ====== ====== ===============================================
0x002 STATUS   zero_seen    [5]     RO     0      set while ``zero_energy`` is 1, cleared by a write of CTRL
0x020 CONFIG   revision     [15:8]  RO     0x02   0x01 in release 1.6, so CONFIG reads 0x000A_0200
===== ======== ============ ======= ====== ====== ===============================================

2. What the stage must do
=========================

The change needs a spare flop for the flag, spare gates for its next value
and for bit 5 of the read data, and a move of the tie cells of the two
revision bits that differ between 0x01 and 0x02, in the configuration
register's own tie pairs (``u_regs.g_config.u_rev``).

===== ======== ======== ==================================
Bit   0x01     0x02     Tie cell after the change
===== ======== ======== ==================================
8     1        0        ``g_config.u_rev.g_bit[0].u_low``
9     0        1        ``g_config.u_rev.g_bit[1].u_high``
===== ======== ======== ==================================

3. Use
======

With ``SPEED_GRADE=153`` the stage takes this patch and the grade's routed
layout (``build/odc_153mhz/final``):

.. code-block:: sh

   make eco-metal-patch SPEED_GRADE=153
   make eco-metal-patch-bad SPEED_GRADE=153
   make eco-metal eco-metal-base eco-metal-equiv SPEED_GRADE=153
   make eco-metal-signoff SPEED_GRADE=153
   make capture-check SPEED_GRADE=153 CAPTURE_DB=build/odc_153mhz/eco_metal/odc.odb \
     CAPTURE_RPT=build/odc_153mhz/eco_metal/capture_check.rpt
