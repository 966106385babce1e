# ============================================================================
# flow_settings.tcl : settings that releases 1.0 and 1.1 were built with
# ============================================================================
# Read after flow/settings.tcl when build/odc_1.0 or build/odc_1.1 is built,
# so that both releases rebuild to their manifests.

# Release 1.2 raised the tree's skew limit to 0.15 ns for power
set cts_max_skew 0.05

# Release 1.3 added spare cells and a list of clock tree cells
set spare_cells  {}
set cts_buf_list {}
