.. r02_first_placement.rst : first placement on the designed floorplan

r02 First placement on the designed floorplan
=============================================

The full design at 16 lanes was placed on the floorplan of the plan: FFT
strips facing each other in the west half, the averages memory along the
north edge, the totals memories facing each other in the east half, pins by
edge. Scan flops were swapped in after the floorplan and stitched into eight
chains after global placement.

Outline and utilization
-----------------------

The first floorplan sized the core with each memory's 20 um keep-out counted
as used area, which read 52% by that measure but 45.9% by the layout's own
utilization figure (cells and memories over the core). The core was then
sized by the layout's measure, so the starting utilization is 52.0% of a
1529.3 x 1016.8 um core (1.50:1). After scan and repair it is 58.3%.

Constraints found by the flow
-----------------------------

The first run of the CI flow stopped at placement on eight unconstrained
endpoints, the stitched scan outputs, which the functional constraints had only
as a false path. The functional constraints now give ``scan_out`` an output
budget, and the early sign-off run passes its constraint checks in both modes.

Timing
------

Placed timing at the slow corner is met in both modes with ideal clocks.

=====  =========  =======  ===============================================
Mode   WNS ns     TNS ns   Worst path
=====  =========  =======  ===============================================
func   +0.553     0.000    ``u_strip1`` read data to the butterfly capture
shift  +18.968    0.000    ``reg_rdata`` output of the cfg_clk chain
=====  =========  =======  ===============================================

The worst functional paths are memory reads and the lane accumulators.

- ``u_strip1.u_macro/A_CLK`` to ``u_fft.u_butterfly.captured1[16]``: 5.58 ns
  of memory read and four inverters of fan-out buffering, +0.55 ns. The
  capture registers are placed away from the strip's pins, which will cost
  slack once the clock tree sets the memory clock apart from the flops.
- ``u_corr.probe_select_q`` to a lane's ``partial_i[23]``: the 24-bit add or
  subtract behind the operand select, +0.62 ns.

The gain loop (compare, subtract and clamp in one cycle, design review R7) has
its worst path from ``u_gain.gain_word[1]`` to ``u_gain.gain_word[15]``:
4.840 ns arrival against 6.638 ns required, +1.798 ns. The registered trigger
and clamp limits keep it to 29 cells.

The worst hold slack is -0.549 ns, into the data pins of ``u_tot_q`` from the
drain's write register. No hold repair runs before the clock tree, so this is
expected and is left to that stage.

What was not run
----------------

No clock tree, routing or extraction was run, so the slack above does not
include clock skew or wire parasitics from routing.
