# ============================================================================
# grt.tcl : global route, antenna and timing repair of odc
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $thread_count

read_corner_views
read_db $::env(STAGE_IN)/odc.odb
set ::clock_tree_built 1
read_scenes

set ::env(MIN_ROUTING_LAYER) $signal_layer_min
set ::env(MAX_ROUTING_LAYER) $signal_layer_max
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# ============================================================================
# Layers
# ============================================================================
# Metal1 carries the cells' pins and rails, and TopMetal1 the grid, so
# signals and clocks keep to Metal2 to Metal5
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ============================================================================
# Global route
# ============================================================================
# Overflow stops the stage with an error, since it is not allowed
global_route -congestion_report_file $::env(REPORT_DIR)/grt_congestion.rpt

estimate_parasitics -global_routing
report_scene_slack $::env(REPORT_DIR)/grt_routed_slack.rpt

# ============================================================================
# Timing repair
# ============================================================================
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/grt_congestion.rpt
check_placement

# ============================================================================
# Antennas
# ============================================================================
# A margin below the ratio limits leaves room for the detailed route's
# longer wires
global_route -start_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/grt_congestion.rpt
check_antennas -report_file $::env(REPORT_DIR)/grt_antenna.rpt

# ============================================================================
# Checks
# ============================================================================
global_connect
check_supplies
check_macros

estimate_parasitics -global_routing
check_constrained

# ============================================================================
# Reports and output
# ============================================================================
report_scene_slack $::env(REPORT_DIR)/grt_slack.rpt
report_clock_skew -digits 3 > $::env(REPORT_DIR)/grt_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORT_DIR)/grt_electrical.rpt
report_cell_counts $::env(REPORT_DIR)/grt_cells.rpt
report_design_area

# The database keeps the global routes as the detailed route's guides
save_stage $::env(STAGE_DIR)
