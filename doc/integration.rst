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

``core_clk`` at 138.24 MHz is derived from the sample clock, and ``cfg_clk``
at 25 MHz is asynchronous to it. Both pins sit at the centre of the north edge,
and the block's clock tree starts at them. The two domains cross inside the
block only through the register port's handshake, and the SDC view carries the
maximum-delay exceptions for those paths, so the chip needs no further exception
for them. In the ``shift`` mode both clocks run at 40 ns.

``core_rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released
through synchronizers inside the block. Either may be asserted alone, with the
outcome stated in the interface document, section 7. Each must stay low for at
least four ``cfg_clk`` cycles (160 ns). The first sample after ``core_rst_n``
rises and a register master that withdraws a request must keep the rules of
the interface document, sections 2.1 and 3. With ``test_mode`` high the
synchronizers are bypassed.

4 Power
=======

The block's supply pins are vertical TopMetal1 straps, VDD and VSS in pairs
2.2 um wide every 75.6 um across the whole core. The chip joins them from its
horizontal TopMetal2 straps. The block uses no TopMetal2, so that layer stays
with the chip over the block, and signals cross the block only on TopMetal2.

The specification's static drop limit of 3% on each rail covers the block and
the chip together, because their drops add. The block's share is measured from
sources placed where the chip's TopMetal2 straps cross the block's TopMetal1
pins, and the block is designed to drop at most 1% of the supply from those
points, which leaves 2% to the chip from its pads to the crossings. The block's
analysis assumes chip straps at a pitch of 75.6 um over the whole block. A chip
grid with fewer crossings must be analysed again with its actual crossing points.
The estimate in the specification, section 9, gives less than 0.5% for a
TopMetal1 strap fed from one crossing only.

5 Scan
======

Every flop of the block is a scan flop in one of eight chains, from
``scan_in[7:0]`` to ``scan_out[7:0]``. The chains hold 619 or 620 flops each
and are stitched in placement order, and the netlist view holds them. The 92
``cfg_clk`` flops head one chain behind a lockup latch. ``scan_en`` high shifts
the chains and opens all clock gates through their test enable. ``test_mode``
high bypasses the reset synchronizers so that the reset pins act directly. In
functional operation both must be held at 0.

6 Hand-off views
================

``make views`` builds every view from the repository into ``build/odc/views``,
and none of them is committed. Table 2 lists them. Timing figures through the
SRAMs rest on the PDK's SRAM models, and the fast corner uses the SRAMs' -55 C
model in place of -40 C.

=============== ==================================================================================
View            Content
=============== ==================================================================================
GDS             the routed block merged with the SRAM layouts, cell ``odc``
LEF             outline, signal pins on Metal2 and Metal3, VDD and VSS pins on TopMetal1, obstructions on Metal1 to Metal5
Liberty, slow   timing model at ``slow_1p08V_125C``, for setup
Liberty, typ    timing model at ``typ_1p20V_25C``
Liberty, fast   timing model at ``fast_1p32V_m40C``, for hold, with the SRAMs at their -55 C model
netlist         the routed Verilog netlist with the scan chains stitched and the five SRAM instances
SPEF            parasitics of the routed block for each corner, capacitance scaled by 1.12 (slow) and 0.88 (fast)
SDC             clocks, port budgets and timing exceptions of the mode ``func``
=============== ==================================================================================

Each timing model is written in a session of its own, from constraints
without a driving cell, so the fast model carries the fast clock-to-output
(1.29 ns against 3.18 ns at the slow corner for ``gain_word[0]``). The models
hold the block's clock latency, so the chip must time them with propagated
clocks. The 5% derates are built into the setup and hold arcs but not into the
clock-to-output arcs, so a derate on cell delays at the chip counts once. The
models cover the functional mode only.

The block is signed off only when the sign-off run passes, and the README
states its present status.
