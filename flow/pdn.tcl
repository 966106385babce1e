# ============================================================================
# pdn.tcl : power grid of odc, rails to TopMetal1 pins
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count

read_timing_views
read_db $::env(STAGE_IN)/odc.odb
read_constraints $::env(SDC_FILE)

# ============================================================================
# Supply nets
# ============================================================================
# The memories' array supply shares VDD with their periphery
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================
# Metal1 rails along the rows, tied straight up to vertical TopMetal1 straps,
# which are the block's supply pins. The chip joins them from TopMetal2.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $strap_layer -starts_with POWER
add_pdn_stripe  -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe  -grid core_grid -layer $strap_layer -width $strap_width \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core_grid -layers [list Metal1 $strap_layer]

# ============================================================================
# Memory grid
# ============================================================================
# The memories bring VDD!, VDDARRAY! and VSS! up as upright Metal4 bars over
# their whole height. Horizontal Metal5 straps cross every bar and reach the
# TopMetal1 straps above.
define_pdn_grid -name memory_grid -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE \
  -grid_over_boundary -starts_with POWER
add_pdn_stripe  -grid memory_grid -layer $macro_strap_layer -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid memory_grid -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid memory_grid -layers [list $macro_strap_layer $strap_layer]

pdngen

# ============================================================================
# Checks
# ============================================================================
check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# ============================================================================
# Output
# ============================================================================
report_cell_counts $::env(REPORT_DIR)/pdn_cells.rpt

save_stage $::env(STAGE_DIR)
