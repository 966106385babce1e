==================================================================
Reuss-ODC integration notes
==================================================================

Reuss-ODC is a hard macro, cell ``odc``, that the repeater chip places twice,
once for each link direction. Each instance takes the transmit stream from the
relay filter on its west edge, returns it with the probe added to the
upsampler on its east edge, takes the echo canceller's residual on its south
edge, and drives the gain stage from its north edge. The outline is a
rectangle of 1.5:1, long from west to east, and its size is that of the LEF
view. What the block does at its ports and registers is specified in the
interface document.

1 Pins
======

Every pin lies on the edge that faces its partner on the chip, and the port
budgets of the interface document, section 1, assume that partner. Table 1
lists the pins by edge. The edges are named for the macro in R0, and the
budgets hold only for that orientation, because any other moves a group of
pins away from its partner.

===== ========================= =================================================================================================
Edge  Partner                   Ports
===== ========================= =================================================================================================
west  relay filter              ``tx_in_i[13:0]``, ``tx_in_q[13:0]``, ``tx_in_valid``, ``tx_in_slot``
east  upsampler, across the die ``tx_out_i[13:0]``, ``tx_out_q[13:0]``, ``tx_out_valid``
south echo canceller            ``res_in_i[13:0]``, ``res_in_q[13:0]``, ``res_in_valid``
north gain stage                ``gain_word[15:0]``, ``gain_load``
north configuration master      ``reg_req``, ``reg_we``, ``reg_addr[9:0]``, ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``
north clock and reset           ``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``
north test controller           ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
===== ========================= =================================================================================================

2 Sample streams
================

The sample strobes must follow the rules of the interface document, section
2.1. One of them binds the timing of the chip. The strobes ``tx_in_valid`` and
``res_in_valid`` come in the same cycle, so the echo canceller must deliver
each residual sample on a transmit strobe. ``tx_in_slot`` may rise in the cycle
of a slot's first valid, since it opens the block's transmit and correlator
clock gates directly. The strobes carry the phase of the 15.36 MS/s sample
rate, and no divided clock crosses into the block.

The correlator measures lags of 0 to 127 samples (8.3 us) between a probe
sample on ``tx_out`` and the residual on ``res_in``. The loop from the east
edge through the upsampler, the air path, the receiver and the echo canceller
back to the south edge must therefore be shorter than 128 samples for its echo
to be measured.

3 Clocks and resets
===================

``core_clk`` at 138.24 MHz is derived from the sample clock (153.6 MHz in
the speed grade of section 12), and ``cfg_clk`` at 25 MHz is asynchronous to
it. Both pins sit at the centre of the north edge, and the block's clock tree
starts at them. In the ``shift`` mode the tester drives both clocks at 40 ns
from one source.

``core_rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released
through synchronizers inside the block. Either may be asserted alone. Each must
stay low for at least four ``cfg_clk`` cycles (160 ns). The first sample after
``core_rst_n`` rises must keep the rule of the interface document, section
2.1. With ``test_mode`` high the synchronizers are bypassed and the reset pins
act directly.

4 Timing at the chip
====================

The block's clock tree is inside the macro, so the chip must time the block
with propagated clocks. Table 2 gives the insertion delay from the clock pins
to the flops of the routed block, with the sign-off extraction (run r21).

============ ============ =================== ===================
Clock        Corner       Mean over flops     Earliest to latest
============ ============ =================== ===================
``core_clk`` slow         1.754 ns            1.668 to 1.920 ns
``core_clk`` fast         0.750 ns            0.705 to 0.822 ns
``cfg_clk``  slow         0.209 ns            0.185 to 0.219 ns
============ ============ =================== ===================

The port budgets of the interface document, section 1, count from the mean
clock arrival at the block's own port registers, not from the clock pin. The
timing models carry this latency in their arcs, so a chip that balances its
tree to the models' clock pins needs no further allowance. A chip that times
the netlist view flat with the SPEF view and the SDC view gets the same
result, because the SDC view names the reference registers of each budget.

An output budget counts from a reference register's clock, and the two
timers that read the SDC view differ in which side of that clock's on-chip
variation they take. OpenSTA, as the layout tool and the project's path
report run it, times the reference as a capturing clock, early for setup and
late for hold, with credit for the shared trunk. The sign-off command takes it
from the launching side, where the 5% early and late spread of that
register's own branch cancels. Its output-port slack therefore reads higher by
that spread less the trunk credit. On release 1.4's tree ``make port-slack``
measured 0.135 ns for ``core_clk`` and up to 0.010 ns for ``cfg_clk`` at the
slow corner's setup, and 0.058 ns and up to 0.005 ns at the fast corner (run
r21), against 0.127, 0.052, 0.056 and 0.022 ns on release 1.3's tree (run
r19).
Both readings meet every budget, and the project's report is the conservative
one. The timing models follow neither, because they carry only the
clock-to-output arcs, on the launching side, where the two timers agree
within 1 ps. The chip times the outputs against its own capturing clock.

Both modes are given. The ``func`` SDC view holds the two clocks at their
periods, the port budgets, and ``scan_en`` and ``test_mode`` at 0. The
``shift`` SDC view holds both clocks at 40 ns, ``scan_en``, ``test_mode`` and
both resets at 1, and the scan ports at budgets of 10 ns. The timing models
cover the ``func`` mode alone, so the chip times scan shift through the block
with the netlist, SPEF and ``shift`` SDC views.

The two clocks cross inside the block only through the register port's
handshake. The ``func`` SDC view bounds those paths and the release of both
resets by a maximum delay of 7.2 ns (one core period) and drops hold between
the clocks, so the chip needs no exception of its own for them. In the
``shift`` view both clocks come from one source, and the crossing paths are
timed as ordinary paths at 40 ns. No path crosses the block's boundary from
one clock to the other.

5 Register port under reset
===========================

The register port follows the four-phase handshake of the interface document,
section 3. Under ``cfg_rst_n``, ``reg_ack`` and ``reg_rdata`` clear at once.
Under ``core_rst_n``, ``reg_ack`` falls and ``reg_rdata`` keeps its value. An
access that the core has taken is always made whole, and an access that is
cut is served again or dropped as the interface document, section 7.2,
states for each phase. After either reset rises, the first request is
acknowledged at ``cfg_clk`` edge ``n + 10``, or later when ``cfg_rst_n`` cut a
read of the totals or averages that still holds the core (interface document,
section 7.3).

``reg_rdata`` changes only on a ``cfg_clk`` edge, and under a core reset it
either keeps its value or takes the whole data of the read in flight, never a
mix of the two. A read whose data the core had already taken can still be
loaded on one of the first two ``cfg_clk`` edges after ``core_rst_n`` falls,
without ``reg_ack``, and the held request is then served again after the
release. The master sees ``reg_ack`` fall at once and rise again only for that
new access, with the value after reset. In release 1.0 such a reset could
leave ``reg_rdata`` partly loaded (finding R16 of the design review). Release
1.1 removes that at its cause, as the specification, section 2, describes, and
changes nothing else at the ports.

6 Power
=======

Table 3 gives the power of one instance in the sustained workload of the
sign-off testbench, which keeps every unit at its specified full load, and in
its idle run, in which the other direction's slots leave the block with no
work. The chip places two instances, so its budget takes twice these figures.
Each is the sign-off power check at one corner, with the activity of the
routed netlist's simulation and the extracted parasitics of release 1.4
(run r21). Glitch power is left out, because the activity comes from a
simulation without cell delays.

====================== =============== ================= =================
Corner                 Sustained, mW   Of it SRAMs, mW   Release 1.3, mW
====================== =============== ================= =================
slow, 1.08 V, 125 C    15.82           7.20              15.68
typical, 1.2 V, 25 C   18.66           8.43              18.52
fast, 1.32 V, -40 C    23.24           10.84             23.07
idle, typical          0.40            0.00              0.82
====================== =============== ================= =================

The memory test draws 0.020 mW at full load and 0.002 mW when idle, with its
gate closed. The
spare groups' clock gates hang on the memory test's gated clock, which is
stopped in operation, so the spares draw no clock power; in release 1.3 they
hung on the ungated tree and cost 0.35 mW at full load and 0.44 mW when
idle. A running memory test's power is not part of these figures.

The SRAMs' share is an estimate, because the power check weighs the
conditions of a memory's internal power as independent of one another, and
the fast figure takes the SRAMs' -55 C model. Leakage is under 0.04 mW at
every corner.

The block's supply pins are vertical TopMetal1 straps, VDD and VSS in pairs
2.2 um wide every 75.6 um across the whole core. The chip joins them from its
horizontal TopMetal2 straps. The block uses no TopMetal2, so that layer stays
with the chip over the block, and signals cross the block only on TopMetal2.

The specification's static drop limit of 3% on each rail covers the block and
the chip together, because their drops add. The block is designed to drop at
most 1% of the supply from the points where the chip's TopMetal2 straps cross
its TopMetal1 pins, which leaves 2% to the chip from its pads to those
crossings. The sign-off run feeds the block at chip straps in VDD and VSS
pairs every 75.6 um, VDD at 18.9 um and VSS at 56.7 um above the block's lower
edge. Table 4 gives the block's worst drop with sparser chip straps, from
release 1.2's layout and the sustained workload's activity (``make ir-pitch``
on the layout of run r17), beside release 1.1's (run r12). On release 1.4
the sign-off run's drop at 75.6 um is 0.052% on VDD and 0.063% on VSS (run
r21); the sparser pitches were not run again on it.

=================== ================ ================ ================
Chip strap pitch    Worst drop       Release 1.1      Within 1%
=================== ================ ================ ================
75.6 um (sign-off)  0.067%           0.061%           yes
151.2 um            0.069%           0.063%           yes
302.4 um            0.072%           0.067%           yes
604.8 um            0.116%           0.102%           yes
1209.6 um           0.285%           0.325%           yes
=================== ================ ================ ================

At 1209.6 um, more than the block's height, a single VDD and VSS pair crosses
the block at its lower edge, so every TopMetal1 pin is fed from its lower end
alone. The block then drops 3.4 mV, under a third of its share. Any chip grid that
crosses the block with at least one VDD and one VSS TopMetal2 strap therefore
keeps the block within 1%, and 1209.6 um is the coarsest pitch analysed. The
chip's own drop to the crossings grows with its pitch and is the chip's to
analyse.

7 Scan
======

Every flop of the block is a scan flop in one of eight chains, from
``scan_in[7:0]`` to ``scan_out[7:0]``. The chains hold 624 or 625 flops each
and are stitched in placement order. The 90 ``cfg_clk`` flops lead chain 3,
and a lockup latch passes that chain on to its ``core_clk`` flops. No chain
inverts. The scan chain view lists each
chain's ports, length, and first and last flop, and the netlist view holds the
chains. ``scan_en`` high shifts the chains and opens all clock gates through
their test enable. ``test_mode`` high bypasses the reset synchronizers so that
the reset pins act directly. In functional operation both must be held at 0.

8 Hand-off views
================

``make views`` builds every view from the released database into
``build/odc/views``, and none of them is committed. Table 5 lists them. The
manifest of the release run gives each file's size and checksum.

=================== ==============================================================================
View                Content
=================== ==============================================================================
``odc.gds``         the routed block merged with the SRAM layouts, cell ``odc``
``odc.lef``         outline, signal pins on Metal2 (north and south) and Metal3 (west and east),
                    VDD and VSS pins on TopMetal1, obstructions on Metal1 to Metal5, nothing on
                    TopMetal2
``odc_slow_*.lib``  timing model at ``slow_1p08V_125C``, for setup
``odc_typ_*.lib``   timing model at ``typ_1p20V_25C``
``odc_fast_*.lib``  timing model at ``fast_1p32V_m40C``, for hold, with the SRAMs at their -55 C
                    model
``odc.v``           the routed netlist with the scan chains stitched and the five SRAM instances
``odc_*.spef``      parasitics of the routed block for each corner
``odc.sdc``         clocks, port budgets and timing exceptions of the mode ``func``
``odc_shift.sdc``   clocks, port budgets and case analysis of the mode ``shift``
``odc_scan_chains`` the eight chains with their ports, lengths, and first and last flops
``manifest.txt``    file, size and SHA-256 checksum of each view
=================== ==============================================================================

Two figures are estimates. The extraction rules of the PDK hold a nominal
model alone, so the SPEF views of the slow and fast corners are the nominal
extraction with all capacitance scaled by 1.12 and 0.88, the sign-off
extraction's maximum and minimum. The PDK characterizes the SRAMs' fast
corner at -55 C, not -40 C, and that model stands in for every fast-corner
figure through a memory.

Each timing model is written in a session with its corner alone loaded, from
constraints without a driving cell, so the fast model carries the fast
clock-to-output. The 5% derates are built into the setup and hold arcs but
not into the clock-to-output arcs, so a derate on cell delays at the chip
counts once. The models' area is the die's.

Release 1.4 is a new layout of the block, placed and routed from the RTL with
the memory test of section 10, inside the die and with the pins of release
1.3, which the sign-off run's frozen comparison holds (no change to ports,
pins, pin order or outline). For the chip the following changes.

- The ID register reads version 0x14, and registers 0x010 to 0x015 hold the
  memory test (interface document, sections 4 and 8). A chip that never
  starts a test sees no other change of function.
- The LEF view equals release 1.3's in every statement except the pins'
  antenna figures, which differ on 192 of the 206 pins. The largest
  gate-area ratio that a pin reports rises from 43.7 to 47.2, on
  ``tx_in_q[10]`` (``make lef-diff``).
- The netlist, GDS, SPEF, scan chain and timing views are new. The chains
  keep their ports and hold 658 or 659 flops, the test's registers among
  them, and no spare flop.
- The spare groups' clock gates hang on the memory test's gated clock
  (section 9).
- The clock tree's insertion delay over the flops is 0.10 ns longer for
  ``core_clk`` at the slow corner (1.754 against 1.650 ns) and 0.34 ns
  shorter for ``cfg_clk`` (0.209 against 0.544 ns), which the chip's tree
  balancing must take in (section 4). The timing models keep their arcs and
  pins, and the chip's timing must be run again with them.

Release 1.3 is a new layout of the block, placed and routed from the RTL with
the revision code and with spare cells, inside the die and with the pins of
release 1.2, which the sign-off run's frozen comparison holds (no change to
ports, pins, pin order or outline). For the chip the following changes.

- The ID register reads version 0x13 (interface document, section 4).
  Releases 1.0 to 1.2 read 0x01.
- The base layers hold 675 spare cells in 45 groups, and each bit of the
  version code has a pair of tie cells, so that a later fix can be made in
  the metal and via masks alone (section 9).
- The LEF view equals release 1.2's in every statement except the pins'
  antenna figures, which differ on 194 of the 206 pins because the wires
  behind each pin are new. The largest gate-area ratio that a pin reports
  falls from 113.1 to 43.7 (``make lef-diff``).
- The netlist, GDS, SPEF, scan chain and timing views are new. The chains
  keep their ports and their lengths of 624 and 625 flops, and hold no spare
  flop.
- The clock tree's insertion delay is about 0.25 ns shorter at the slow
  corner (section 4), which the chip's tree balancing must take in. The
  timing models keep their arcs and pins, and the chip's timing must be run
  again with them.
- The SDC views hold the same clocks, budgets, exceptions and case analysis.
  The reference registers of the port budgets, which the constraints take
  from the tree as built, are now ``u_growth.difference_last`` for
  ``core_clk`` and ``u_reg_port.addr_hold[1]`` for ``cfg_clk``.
- Sustained power per instance rises by 0.35 mW at the typical corner, to
  18.52 mW, and idle power by 0.44 mW (section 6). Both are the spare
  groups' clock gates on the tree.

``make check-views`` reads every view back in a session of its own, with open
tools other than the one that wrote it. It checks the LEF against the
floorplan's edges and layers, each model alone and in a wrapper, the SPEF
against the netlist, and both SDC views against the netlist, and it compares
each model's setup, hold and clock-to-output figures with the routed block's
own timing at the same corner. The figures agree within 5 ps, and the check
fails at a difference of 0.02 ns. ``make check-views-bad`` shows it failing on
six faulty copies.

9 Spare cells and metal-only changes
====================================

Releases 1.3 and 1.4 hold spare cells in their base layers, so that a fault
found after tape-out can be mended by a change of the metal and via masks
alone. In release 1.4 they lie in 44 groups, 43 of them on ``core_clk`` and
one on the register port's ``cfg_clk`` logic. The groups stand on a grid of 190 by 170 um over
the core, without the memories and their halos, and more were added where
registers lay farther than 130 um from every group. Table 6 gives a group's
content. The 660 spare cells are 1.80% of the 36,766 standard cells of the
netlist view. The 220 tie cells that hold their inputs are not counted.

================ ===================== ========= =====
Kind             Cell                  Per group Total
================ ===================== ========= =====
inverter         ``sg13g2_inv_1``      2         88
NAND2            ``sg13g2_nand2_1``    2         88
NOR2             ``sg13g2_nor2_1``     2         88
XOR2             ``sg13g2_xor2_1``     1         44
XNOR2            ``sg13g2_xnor2_1``    1         44
MUX2             ``sg13g2_mux2_1``     1         44
AND-OR           ``sg13g2_a21o_1``     1         44
AND-OR-invert    ``sg13g2_a21oi_1``    1         44
buffer, drive 4  ``sg13g2_buf_4``      1         44
flop with reset  ``sg13g2_sdfrbpq_1``  2         88
clock gate       ``sg13g2_slgcp_1``    1         44
tie low          ``sg13g2_tielo``      4         176
tie high         ``sg13g2_tiehi``      1         44
================ ===================== ========= =====

Every spare input is tied, reset pins high and all others low, and every
output is open. Instances are named ``spare_GG_KIND`` (for example
``spare_07_nand0``), and each group's tie cells ``spare_GG_low0`` to ``low3`` and
``spare_GG_high``. The two flops of a group are clocked by the group's clock
gate, whose enable and test enable are tied low, so the flops draw no clock
power. In release 1.4 the ``core_clk`` groups' gates hang on the memory
test's gated clock, which is stopped in operation, so the gates' clock pins
draw none either; in release 1.3 they hung on the ungated tree. The
``cfg_clk`` group's gate hangs on the ``cfg_clk`` tree. The spare flops'
scan inputs are tied low, and they are in no chain. A spare flop has no
function until a change gives it one. A flop that a fix puts
into use is therefore not scanned, which a later full layout would mend.
Synthesis, repair and fill keep every spare, and ``make spare-check`` fails
on a spare that is missing, of another cell, untied or driving a load.

Table 7 gives, for the registers of each unit, the distance to the nearest
group of their clock domain in release 1.4 (``make spare-check``). The map
in ``doc/odc_spares.png`` (``make spare-picture``) marks every group over
the cells and straps.

======================= ========= ========= ========= ========= =========
Unit                    Clock     Registers Mean (um) 95% (um)  Max (um)
======================= ========= ========= ========= ========= =========
correlator lanes        core_clk  1,872     65.6      105.9     125.7
drain and estimator     core_clk  989       69.9      110.0     128.8
FFT butterfly           core_clk  667       65.6      108.6     129.0
FFT datapath            core_clk  315       73.6      116.0     130.0
growth detector         core_clk  454       61.1      103.3     124.7
gain controller         core_clk  202       57.8      96.9      114.3
register file, core     core_clk  277       67.2      106.6     122.9
memory test             core_clk  272       57.5      98.0      130.6
register port           cfg_clk   86        62.4      108.5     121.2
======================= ========= ========= ========= ========= =========

9.1 Revision code
-----------------

Each of the eight version bits of the ID register comes from a pair of tie
cells, ``u_regs.u_rev.g_bit[k].u_high`` and ``u_low``, placed side by side
(at most 10 um apart, which ``make spare-check`` holds; from release 1.8 on
the flow holds both cells of a pair in place after the first legalization,
and they lie at most 4.24 um apart). The bit's net is driven by one of them,
and the other drives an empty net. A metal revision sets a bit by moving its
load from one cell of the pair to the other, so the code of a metal revision
can change with it. Release 1.3's code is 0x13, that of releases 1.4 to 1.7
0x14 and release 1.8's 0x18.

9.2 Metal-only changes
----------------------

A fix is written as a patch of the RTL, and ``make eco-metal
ECO_METAL_PATCH=FILE`` makes it on the routed release 1.4 database. The stage
applies the patch to a copy of the sources, synthesizes them with the
project's synthesis, and compares the new netlist with the routed one, with
registers, ports, memory outputs and the revision ties as cut points. For each
changed register input it finds the smallest new logic over nets that the
routed netlist already has, each such match confirmed by an exact proof,
maps that logic onto the spare kinds and takes the nearest free spares. A new
register on an ungated clock takes a spare flop whose clock pin moves onto
the ungated tree's nearest net that a cell of drive 4 or more drives with
fewer than eight loads, and the group's gate stays off for the group's other
flop. A new register behind a clock gate keeps its group's gate, and moves
the gate's enable onto the register's own enable net and the gate's clock
pin onto such a net of the ungated tree. Since that tree reaches the new
flop about 0.4 ns ahead of the gated registers that it feeds at the fast
corner, a new register on the ungated clock reads out through two spare
buffers, to keep hold. A routed net that already drives the kit's limit of
eight loads is read through a spare buffer, which also takes over the net's
load nearest to it. A changed version code moves tie loads. The result is an edit
list of connections alone, which the stage checks by simulating and proving
the edited netlist against the new one, and which the router then applies to
the routed database. Only the touched nets lose their wires and are routed
again, and the stage fails if any instance changes its master, place or
orientation, if an antenna violation would need a diode, or if the router's
checker finds a violation.

The spares cover small fixes of logic and state: a few gates and up to two
flops a group, within about 300 um, with the reset of an existing register.
They cannot cover a change of a clock, a new clock gate, a change at a
memory, a register that needs more flops or gates than the groups within
reach hold, or timing that only a stronger driver or a buffer would mend
beyond the spare buffers. A flop that a fix uses is not scanned. The groups'
gates hang on the memory test's gated clock, which is stopped in operation,
so a flop or gate that a fix uses moves its clock pin onto the nearest net of
the ungated tree, and a register on an ungated clock can take any group's
flop.

A metal-only layout must pass the checks of Table 8 before it is released,
as the stage's test change did (run r20).

===================================== ========================================================
Check                                 What it holds
===================================== ========================================================
``make eco-metal-base``               every layer below Metal1 and every cell's own geometry
                                      equal to release 1.4's GDS, and no instance moved,
                                      swapped, added or removed; the check fails on a moved and
                                      a swapped cell of release 1.4's GDS
``make eco-metal-equiv``              the patched synthesis proved equal to the patched RTL
``make eco-metal-signoff``            the routed netlist proved equal to the patched synthesis
                                      by the sign-off command's equiv check, its frozen
                                      comparison with placement kept, DRC, LVS, antennas and
                                      timing
the whole testbench                   on the patched RTL, with the model updated for the fix
===================================== ========================================================

10 Memory test
==============

Release 1.4 adds a built-in self-test of the five SRAMs, which the chip runs
through the register port at the block's own clock. It needs no test pin, no
test mode and no other clock, and ``scan_en`` and ``test_mode`` stay 0. The
registers and the test's behaviour are given in the interface document,
section 8.

The chip's power-on test, or a maintenance test with the link down, runs as
follows:

1. with ``core_clk`` running, clear ``CTRL`` outside a slot, and wait at
   least 400 core cycles (2.9 us) for the last frame's decision;
2. write 0x11F to ``MBIST_CTRL`` (0x010), which selects all five memories
   and starts the test;
3. poll ``MBIST_STATUS`` (0x011) until ``done`` (bit 1) is 1, which takes
   13,966 core cycles (101.0 us at 138.24 MHz) from the accepted start, and
   check that ``refused`` (bit 3) is 0;
4. read ``fail`` (bit 2) and ``fail_mem`` (bits 12:8); on a failure,
   ``MBIST_FAIL`` (0x012) gives the memory, port, pass, element and address
   of the first failure, and ``MBIST_FAIL_BITS`` (0x013 and 0x014) the
   failing bits;
5. set the enables in ``CTRL`` again and carry on.

A test of the totals memories alone takes 6,466 cycles (46.8 us), and of the
averages alone 1,666 (12.1 us). During a test the transmit stream passes
from west to east unchanged, no frame completes, so ``gain_load`` does not
pulse and ``gain_word`` holds, and register reads of the totals and averages
return 0 at once. A core reset ends a test. The reset must last at least 160
ns (22 core cycles, as section 7.1 of the interface document requires
already), so that ``BIST_EN`` falls with both enables low on either side.

The test runs in the functional timing mode at 138.24 MHz and needs nothing
of the chip's clocking beyond what the function needs. Its power while it
runs is not part of the sustained or idle figures of section 6.

11 Derivative with 64-word FFT strips
=====================================

Release 1.5 adds a derivative of the block, a build-time configuration of the
same design whose two FFT strips are the kit's ``RM_IHPSG13_2P_64x32_c2`` in
place of ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (specification, section 10). It
has the function, ports, registers, clocks and modes of release 1.4 on a
smaller die and with a lower power goal. Release 1.4 stays the reference
configuration, with its layout, views and manifest.

11.1 Choosing the derivative
----------------------------

A chip that wants a smaller and cooler detector chooses the derivative. Its
die is about 1,512,000 um^2 against release 1.4's 1,611,142 um^2, and its
power goal is at most 17.70 mW an instance at the typical corner in the
sustained workload, against release 1.4's 18.66 mW (section 6). Its sample
streams, gain word and register port behave as release 1.4's, and the two
configurations differ for the chip in the following points alone.

- The derivative reads ``CONFIG`` = 0x0000_0140 at register address 0x020,
  where release 1.4 reads 0.
- Its memory test takes 8,062 core cycles (58.3 us) for all five memories in
  place of 13,966 (101.0 us), and reports a strip's failure address in six
  bits.
- Its outline and pin positions are new, so its views replace release 1.4's
  in the chip's floorplan and timing.

A chip whose floorplan already holds release 1.4's die keeps release 1.4.
Both configurations name their cell ``odc``, so the chip's two instances are
of one configuration.

11.2 Build and views
--------------------

``make STRIP_WORDS=64 layout views`` builds the derivative in
``build/odc_strip64`` and writes its views to ``build/odc_strip64/views``.
The files and their content are those of Table 5, with the 64-word strips in
the GDS and the netlist views, and the manifest of the derivative's release
run is ``release/1.5/manifest.txt``. The derivative has its own sign-off run,
a variant of the block's with the same limits. ``make`` without
``STRIP_WORDS``, or with ``STRIP_WORDS=256``, builds the reference
configuration in ``build/odc``, and ``make release-1.4`` rebuilds release 1.4
to its manifest from the same tree.

11.3 Pins and outline
---------------------

The derivative's pins have the names and directions of release 1.4's, lie on
the same edges, and keep release 1.4's order along each edge. Their positions
and the outline are new. The outline is a rectangle of 1.5:1 drawn by the rule
of the specification, section 10.4, about 1503 x 1005 um, and the exact
outline and pin positions are those of the derivative's LEF view, from its
layout. Within each group the pins keep their spacing, and Table 9 gives the
feature of the floorplan with which each group moves.

===== ============================================= =============================================
Edge  Ports                                         Pins move with
===== ============================================= =============================================
west  ``tx_in_i[13:0]``, ``tx_in_q[13:0]``,         the butterfly band between the strips
      ``tx_in_valid``, ``tx_in_slot``
east  ``tx_out_i[13:0]``, ``tx_out_q[13:0]``,       the butterfly band between the strips
      ``tx_out_valid``
south ``res_in_i[13:0]``, ``res_in_q[13:0]``,       the middle of the core
      ``res_in_valid``
north ``gain_word[15:0]``, ``gain_load``, the       the gap between ``u_avg`` and the totals
      register port, the clocks and resets,         memories, or the east side of the totals
      ``scan_en``, ``test_mode``,                   memories, whichever the pin lies beside
      ``scan_in[7:0]``, ``scan_out[7:0]``
===== ============================================= =============================================

The partners of Table 1 and the port budgets of the interface document,
section 1, stay. ``make lef-diff STRIP_WORDS=64`` compares the derivative's
LEF pins with release 1.4's and fails on a pin whose name, direction, edge or
place in the order differs, and ``make lef-pins-bad`` runs the comparison on
three faulty copies, each of which it must refuse. The chip times the
derivative with its own timing models and views, and its clock insertion
delays and power figures are in the run record of its layout, in place of
Tables 2 and 3.

11.4 Telling the configurations apart
-------------------------------------

Software reads the ID word at 0x000 and ``CONFIG`` at 0x020 (interface
document, section 9.1). The ID word's version field names the function
release and reads the same code in both configurations. Table 10 gives the
words of the first derivative and the reference configuration it was built
beside, and section 12.2 those of every later release.

=============== =============== =====================================================
ID              ``CONFIG``      Design
=============== =============== =====================================================
0x0DC1_1410     0x0000_0000     release 1.4, the reference configuration
0x0DC1_1410     0x0000_0140     release 1.5, the derivative, revision code 0x01
=============== =============== =====================================================

The revision code in ``CONFIG`` bits [15:8] comes from eight pairs of tie
cells, as the version field's bits do (section 9.1), so a metal-only change
of the derivative can set a code of its own there. The spare groups and the
metal-only ECO stage of section 9 carry over. ``make eco-metal
STRIP_WORDS=64`` makes a change on the derivative's routed database, and the
checks of Table 8 hold it to that database in place of release 1.4's. The
stage's test change on the derivative, ``eco/strip64_change/change.patch``,
changes the revision code.

11.5 Memory test
----------------

The derivative's memory test uses the registers of section 10 with the same
rules. The chip's power-on or maintenance test runs as follows:

1. with ``core_clk`` running, clear ``CTRL`` outside a slot, and wait at
   least 400 core cycles (2.9 us) for the last frame's decision;
2. write 0x11F to ``MBIST_CTRL`` (0x010), which selects all five memories
   and starts the test;
3. poll ``MBIST_STATUS`` (0x011) until ``done`` (bit 1) is 1, which takes
   8,062 core cycles (58.3 us at 138.24 MHz) from the accepted start, and
   check that ``refused`` (bit 3) is 0;
4. read ``fail`` (bit 2) and ``fail_mem`` (bits 12:8); on a failure,
   ``MBIST_FAIL`` (0x012) gives the memory, port, pass, element and address
   of the first failure, six bits wide on a strip, and ``MBIST_FAIL_BITS``
   (0x013 and 0x014) the failing bits;
5. set the enables in ``CTRL`` again and carry on.

A test of the strips alone takes 2,926 cycles (21.2 us), of the totals
memories alone 6,466 (46.8 us) and of the averages alone 1,666 (12.1 us). The
strips get no bit-mask pass, since their macro has no mask. The block's
behaviour during a test and the minimum core reset of 160 ns are those of
section 10.

12 Speed grade at 153.6 MHz
===========================

The speed grade is a build-time configuration of the reference configuration
for a chip whose core clock runs at 153.6 MHz, ten cycles a sample
(specification, section 11). It keeps release 1.4's function and cycle
behaviour at every port, and it keeps release 1.4's die of 1549.92 x
1039.50 um, its pins, pin order and power grid, so that a chip can place
either grade in the same site. Release 1.6 is the grade, closed at
153.6 MHz (run r26). Its views are in ``build/odc_153mhz/views`` after
``make release-1.6``, which rebuilds them and compares them with
``release/1.6/manifest.txt``; the views are those of section 8.

12.1 Choosing the grade
-----------------------

The chip's clock plan chooses the grade. Table 11 gives the two plans that
take the core clock from the chip's 30.72 MHz reference.

=============== ============ =============== ==========================================
Clock plan      ``core_clk`` Cycles a sample Configuration
=============== ============ =============== ==========================================
30.72 MHz x 4.5 138.24 MHz   9               reference configuration (release 1.4) or
                                             derivative (release 1.5)
30.72 MHz x 5   153.6 MHz    10              speed grade (release 1.6)
=============== ============ =============== ==========================================

Each configuration is timed at its own clock alone. The cycles a sample must
stay constant while ``core_rst_n`` is high (interface document, section
2.1), so a chip that changes its clock plan holds the core reset low across
the change. The grade's sample streams, gain word, register port and pins
behave as release 1.4's at ten cycles a sample. A frame's decision comes 369
core cycles after its last sample at either clock, 2.67 us at 138.24 MHz and
2.40 us at 153.6 MHz.

The port budgets of the interface document, section 1, stay in nanoseconds
at 153.6 MHz, because the chip's logic and wires beside the block set them.
The grade's functional constraints bound the crossings and the release of
both resets by 6.5 ns (one core period) in place of the 7.2 ns of section 4,
and its ``func`` SDC view will carry that bound, so the chip needs no
exception of its own for them. Both grades name their cell
``odc``, so the chip's two instances are of one configuration.

The grade is a drop-in for release 1.4's site: its abstract equals release
1.4's in size, pins, pin order, layers and obstructions, and differs only
in the pins' antenna figures (``make SPEED_GRADE=153 lef-diff``). Its timing
models have release 1.4's pins and arcs (``make SPEED_GRADE=153
lib-diff``), with other timing: the grade's port registers sit later on its
clock tree, so at the slow corner its outputs leave up to 0.77 ns later
after the clock pin (clock to output up to 5.21 ns in the model's tables,
against 4.85 ns), and its inputs need up to 0.94 ns less setup and up to
1.09 ns more hold. Both are within the port budgets of section 4, which the
sign-off run holds: the east outputs keep +1.03 ns, the north gain word
+1.67 ns, the west inputs +0.90 ns and the south inputs +1.15 ns at the slow
corner, and hold at the inputs at least +0.06 ns at the fast corner
(run r26). A chip that times its own paths to the block with the models
takes the grade's models, not release 1.4's.

The grade draws 18.560 mW in the sustained workload at the typical corner
(15.73 mW slow, 23.12 mW fast), within the reference configuration's
budget of 18.67 mW, so one thermal design serves both grades. Idle, the
standard cells draw 3.2% of their full-load power.

12.2 Telling the configurations apart
-------------------------------------

Software reads the ID word at 0x000 first and ``CONFIG`` at 0x020 after it
(interface document, sections 9.1 and 10.2). Table 12 gives the words of the
three configurations.

=============== =============== ==============================================================
ID              ``CONFIG``      Design
=============== =============== ==============================================================
0x0DC1_1410     0x0000_0000     release 1.4, the reference configuration
0x0DC1_1410     0x0000_0140     release 1.5, the derivative, revision code 0x01
0x0DC1_1410     0x000A_0100     release 1.6, speed grade at 153.6 MHz, revision code 0x01
0x0DC1_1410     0x0000_0000     release 1.7, the reference configuration
0x0DC1_1410     0x0000_0140     release 1.7, the derivative, revision code 0x01
0x0DC1_1410     0x000A_0100     release 1.7, speed grade at 153.6 MHz, revision code 0x01
0x0DC1_1810     0x0000_0000     release 1.8, the reference configuration
0x0DC1_1810     0x0000_0140     release 1.8, the derivative, revision code 0x01
0x0DC1_1810     0x000A_0100     release 1.8, speed grade at 153.6 MHz, revision code 0x01
=============== =============== ==============================================================

Bits [19:16] of ``CONFIG`` give the cycles a sample for which the block was
built, 10 in the grade and 0 in the configurations at 138.24 MHz, so
software can check them against the chip's clock plan.

12.3 Memory test time
---------------------

The grade runs the memory test of section 10 with the same registers, steps
and core cycles. Table 13 gives the time of a test at each clock.

============================ ====== ========== =========
Memories selected            Cycles 138.24 MHz 153.6 MHz
============================ ====== ========== =========
all five                     13,966 101.0 us   90.9 us
``u_tot_i`` and ``u_tot_q``  6,466  46.8 us    42.1 us
``u_avg``                    1,666  12.1 us    10.8 us
============================ ====== ========== =========

The wait of 400 core cycles for the last frame's decision before a test
takes 2.60 us at 153.6 MHz, and the core reset's minimum of 160 ns is 24
core cycles there.

12.4 Memory test power
----------------------

A test of all five memories draws less than the sustained workload at every
corner in both grades, so the chip's power and thermal budget can take the
sustained figures for the test too. Table 14 gives the test's power on
release 1.4 at 138.24 MHz (run r25) and on release 1.6 at 153.6 MHz (run
r26), averaged over the 13,966 cycles of the test.

=====================  =============  ==========  =============  ==========  ===================
Corner                 1.4, 138.24    1.4 energy  1.6, 153.6     1.6 energy  Sustained, 1.4/1.6
=====================  =============  ==========  =============  ==========  ===================
slow, 1.08 V, 125 C    13.19 mW       1.33 uJ     14.52 mW       1.32 uJ     15.82 / 15.73 mW
typical, 1.2 V, 25 C   15.81 mW       1.60 uJ     17.40 mW       1.58 uJ     18.66 / 18.56 mW
fast, 1.32 V, -40 C    20.36 mW       2.06 uJ     22.41 mW       2.04 uJ     23.24 / 23.12 mW
=====================  =============  ==========  =============  ==========  ===================

The test clocks all five memories on every cycle, so at 153.6 MHz it draws
10% more power than at 138.24 MHz, and about 1% less energy, since it is
shorter (90.9 us against 101.0 us). At the typical corner the memories
draw 64% of the test's power in both grades (in release 1.6 the two strips
4.4 mW each, the totals memories 1.06 mW each and the averages memory
0.29 mW), the clock network 16%, the flops 13% and the other logic 7%. The
rest of the core is largely stopped during a test. The figures leave out
glitch power. A test of fewer memories, a test under ``test_mode`` and the
derivative's test were not measured.

13 Release 1.7
==============

Release 1.7 lays out the reference configuration, the derivative and the
speed grade again from one RTL, each inside the die, pins, pin order and
grid of its earlier release (1.4, 1.5 and 1.4), so a chip takes the new
views into the same site. ``make release-1.7`` builds them from the RTL kept
under ``release/1.7`` into ``build/odc_1.7``, ``build/odc_1.7_strip64`` and
``build/odc_1.7_153mhz`` and compares their views with
``release/1.7/manifest.txt``, ``manifest_strip64.txt`` and
``manifest_153mhz.txt``. Three behaviours at
the register port differ from releases 1.4 to 1.6 (interface document,
sections 6.3, 6.4 and 8.1):

- A ``GAIN`` write restarts the integration only at the decision whose
  ``gain_load`` shows the word, and every estimate refers to the gain at the
  port, so ``ISOLATION`` and ``MARGIN`` after a write describe the gain that
  the gain stage applied over that integration.
- A memory test start is accepted at any phase of samples outside a slot.
- An ``AVG_LOW`` read during a memory test loads the ``AVG_HIGH`` latch with
  0.

Release 1.7 reads the same ID and ``CONFIG`` words as releases 1.4, 1.5 and
1.6 (Table 12), so the chip records which views it took. In every
configuration each memory's ``BIST_CLK`` pins share the net of the port's
``CLK`` pin, and ``BIST_EN`` reaches every memory within the core period
less the setup uncertainty (specification, section 4.1, run r27).

14 Release 1.8
==============

Release 1.8 lays out the three configurations again from one RTL, in the
same dies, pins, pin orders and grids as release 1.7. ``make release-1.8``
builds them into ``build/odc/views``, ``build/odc_strip64/views`` and
``build/odc_153mhz/views`` and compares them with
``release/1.8/manifest.txt``, ``manifest_strip64.txt`` and
``manifest_153mhz.txt``. It reads version 0x18 in the ID word in every
configuration (Table 12), and it differs from release 1.7 at its ports in
where integrations start (interface document, sections 2.3 and 5).

- An integration starts only once the 128 samples before its first were
  all sent with the probe enable, probe level and gain word that it refers
  to. After a gain change, the first start comes 128 samples or more after
  the first sample sent with the new word, so every lag of every estimate
  sees only echoes of samples sent at the gain that the estimate names, for
  a loop delay of up to 127 samples.
- The probe is sent at ``CORR_CFG``'s level between integrations, in place
  of the level latched at the last start, so the samples before an
  integration already carry its level. A level written while an integration
  runs is sent from the sample after its last, and the next integration
  starts 128 samples later.
- After ``probe_en`` is set, the first integration starts 128 samples or
  more after the first sample sent with the probe.

A chip whose software waits for a fixed number of estimates after a gain
step, a level change or an enable sees the first of them about 128 samples
(8.3 us) later than with release 1.7.

15 Open items
=============

The following items stay open at release 1.8, in every configuration.

- A core reset that falls within a few tens of picoseconds of the
  ``core_clk`` edge that loads the core's read data can tear that word and
  leave a runt pulse on the acknowledge level before clearing it. Only if the
  cfg side's synchronizer catches that pulse does ``reg_rdata`` take the torn
  word, without ``reg_ack`` (section 5). This follows from the design and was
  not seen in simulation.
- The SRAMs' fast-corner model is at -55 C in place of -40 C.
- The SRAMs are black boxes in LVS, which compares their pins alone. The
  memory test was run against the kit's behavioural models and the
  project's own fault models, not against the macros' layout.
- The corner SPEF views are scaled from the nominal extraction.
- The timing models cover the ``func`` mode alone.
- The memory test's power was measured on releases 1.4 and 1.6, over a
  window that starts 18 cycles after the test does; the derivative's was
  not measured.
- A flop or clock gate that a metal-only fix takes from a spare group moves
  its clock pin onto the nearest net of the ungated tree, which can lie
  farther away than the group's own gate, since the groups' gates hang on
  the memory test's clock. On the derivative that leaf came 0.45 ns ahead of
  the register file's read data register at the fast corner, and the stage
  puts four spare buffers behind such a flop there, against two on release
  1.4.
- The derivative's 64x32 strips are black boxes in LVS as well, and their
  memory test was run against the kit's behavioural model and the project's
  own fault model of that macro.

- The metal-only ECO stage was not run on the speed grade's layout, since
  no fix was left on it; its spare groups and both sets of revision tie
  pairs are in place and checked (run r26).

The block is signed off only when the sign-off run passes, and the README
states its present status.
