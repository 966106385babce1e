.. r01_lane_count.rst : lane count from the first synthesis

r01 Lane count from the first synthesis
=======================================

The specification plans about 32,000 placed cells and lets the lane count be
8, 16 or 32 after trial synthesis. The first synthesis of the full RTL at the
planned 16 lanes gave 28,103 standard cells (24,864 without buffers and
inverters) and 466,532 um2 of cell area, with 4,951 flops and 71 clock gates.

Each lane count was then taken through the flow to placement (scan flops,
stitching, port buffers and repair) at commit 1256db0, because placement adds
about 3,500 cells to the synthesized count. The table lists the placed standard cells of each
lane count from the same RTL.

=====  ============  ============  ==================
Lanes  Placed cells  Die um        Off 32,000
=====  ============  ============  ==================
8      27,007        1477 x 990    -15.6%
16     31,632        1550 x 1040   -1.2%
32     41,094        1684 x 1130   +28.4%
=====  ============  ============  ==================

Sixteen lanes come nearest to 32,000 placed cells, so `LANES` stays at its
planned value of 16. The trial builds are made with ``make place LANES=N``,
which builds in a folder of its own and leaves the committed default alone.

Of the placed cells at 16 lanes, 958 are tie cells, one for each constant pin.
Most of them hold the memories' test and byte-mask pins. They are counted
above because the layout counts them.
