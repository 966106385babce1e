# ============================================================================
# flow_settings.tcl : settings that release 1.3 was built with
# ============================================================================
# Read after flow/settings.tcl when build/odc_1.3 is built, so that the
# release rebuilds to its manifest.

# Release 1.4 hung the spare groups' clock gates on the memory test's clock
set spare_clock_gate {}
