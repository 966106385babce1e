# ============================================================================
# drt.tcl : detailed route of odc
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
# Detailed route
# ============================================================================
set violation_file $::env(REPORT_DIR)/drt_violations.rpt
detailed_route \
  -bottom_routing_layer $signal_layer_min \
  -top_routing_layer    $signal_layer_max \
  -output_drc           $violation_file \
  -verbose 1

set violations [detailed_route_num_drvs]
puts "router violations: $violations"
if {$violations > 0} {
  error "detailed route left $violations violations, see $violation_file"
}

# Electrical repair of the routed nets, where the build names the step
if {[info exists ::env(ROUTE_REPAIR_SCRIPT)] && $::env(ROUTE_REPAIR_SCRIPT) ne ""} {
  set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
  dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  source $::env(ROUTE_REPAIR_SCRIPT)
}

check_antennas -report_file $::env(REPORT_DIR)/drt_antenna.rpt

# ============================================================================
# Reports and output
# ============================================================================
report_wire_length -summary -detailed_route
report_cell_counts $::env(REPORT_DIR)/drt_cells.rpt

save_stage $::env(STAGE_DIR)
