.. README.rst : table of implementation runs of the odc block

Implementation runs
===================

Every run below was made from the commit named in its row, with the flow's
pinned thread count of eight, at the slow corner (1.08 V, 125 C) with 5%
derates and 0.22 ns setup uncertainty. Timing before the clock tree uses ideal
clocks and parasitics estimated from placement. A dash means the stage was not
reached, so the figure does not exist yet.

The run table lists the stage reached and the main figures of each run.

====  =========  ===========  ========  =======  ========  ========  =====  ==========  =======
Run   Commit     Stage        WNS ns    TNS ns   Hold ns   Overflow  DRC    Cells       Area um2
====  =========  ===========  ========  =======  ========  ========  =====  ==========  =======
r01   1256db0    synthesis    --        --       --        --        --     28,103      466,532
r02   1256db0    placement    +0.553    0.000    -0.549    --        --     31,632      563,326
====  =========  ===========  ========  =======  ========  ========  =====  ==========  =======

Cells count standard cells without the five memories (341,999 um2, not in the
area column). The hold figure at placement is before any hold repair.

The records below give the cause and the decision of each run.

- r01_lane_count.rst: trial synthesis and placement at 8, 16 and 32 lanes.
- r02_first_placement.rst: the designed floorplan placed at 16 lanes.
