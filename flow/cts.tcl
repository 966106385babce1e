# ============================================================================
# cts.tcl : clock tree and timing repair of odc
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $thread_count

read_corner_views
read_db $::env(STAGE_IN)/odc.odb
read_scenes

set ::env(MIN_ROUTING_LAYER) $signal_layer_min
set ::env(MAX_ROUTING_LAYER) $signal_layer_max
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# ============================================================================
# Clock tree
# ============================================================================
# Without a skew limit the tree builder spends skew on data paths, while the
# registers on port paths must stay close to the mean clock arrival. The
# builder picks its own buffer spacing, since a fixed one of 40 rows stacked
# 18 to 25 cells between the clock pin and a register.
set tree_options [list -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew]
if {[info exists cts_cluster_diameter]} {
  lappend tree_options -sink_clustering_max_diameter $cts_cluster_diameter
}
if {[llength $cts_buf_list]} {
  lappend tree_options -buf_list $cts_buf_list
}
clock_tree_synthesis {*}$tree_options
detailed_placement

# Memory clock pins earlier than their capture registers where the settings
# ask, and each test clock pin on its port's clock net. The releases before
# 1.7 are rebuilt with the step that they were built with.
if {$::env(MACRO_CLOCK_SCRIPT) ne ""} {
  source $::env(MACRO_CLOCK_SCRIPT)
}

# Spare flops and their clock gates on the tree, now kept like the rest of
# the spares
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# ============================================================================
# Constraints behind the tree
# ============================================================================
set ::clock_tree_built 1
read_mode_constraints

estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_latency -digits 3
report_scene_slack $::env(REPORT_DIR)/cts_tree_slack.rpt

# ============================================================================
# Timing repair
# ============================================================================
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ============================================================================
# Checks
# ============================================================================
global_connect
check_supplies
check_macros

estimate_parasitics -placement
check_constrained

# ============================================================================
# Reports and output
# ============================================================================
report_scene_slack $::env(REPORT_DIR)/cts_slack.rpt
report_clock_skew -digits 3 > $::env(REPORT_DIR)/cts_skew.rpt
report_clock_latency -digits 3 >> $::env(REPORT_DIR)/cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORT_DIR)/cts_electrical.rpt
report_cell_counts $::env(REPORT_DIR)/cts_cells.rpt
report_design_area

save_stage $::env(STAGE_DIR)
