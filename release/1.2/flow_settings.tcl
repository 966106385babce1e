# ============================================================================
# flow_settings.tcl : settings that release 1.2 was built with
# ============================================================================
# Read after flow/settings.tcl when build/odc_1.2 is built, so that the
# release rebuilds to its manifest.

# Release 1.3 added spare cells and a list of clock tree cells
set spare_cells  {}
set cts_buf_list {}
