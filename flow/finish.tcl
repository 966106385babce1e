# ============================================================================
# finish.tcl : fill cells and final views of odc
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $thread_count

read_corner_views
read_db $::env(STAGE_IN)/odc.odb
set ::clock_tree_built 1
read_scenes

# Cell counts without fill
report_cell_counts $::env(REPORT_DIR)/final_cells.rpt
report_design_area

# ============================================================================
# Fill
# ============================================================================
filler_placement $fill_cells
global_connect
check_placement

# ============================================================================
# Checks
# ============================================================================
check_supplies
check_macros
check_power_grid -net VDD
check_power_grid -net VSS

# The router's own checker over the filled layout, as sign-off runs it
drt::check_drc -output_file $::env(REPORT_DIR)/final_drc.rpt
set markers [regexp -all -line {^\s*violation type} [exec cat $::env(REPORT_DIR)/final_drc.rpt]]
puts "design rule markers: $markers"
if {$markers > 0} {
  error "$markers design rule markers after fill, see $::env(REPORT_DIR)/final_drc.rpt"
}

check_antennas -report_file $::env(REPORT_DIR)/final_antenna.rpt

# ============================================================================
# Output
# ============================================================================
# The netlist leaves the fill cells out
set folder $::env(STAGE_DIR)
file mkdir $folder
write_db      $folder/odc.odb
write_def     $folder/odc.def
write_verilog -remove_cells $fill_cells $folder/odc.v
write_sdc     $folder/odc.sdc

# Parasitics after the database and DEF, since extraction drops the
# router's patches from the wires it reads
extract_parasitics -ext_model_file $rc_rules
write_spef $folder/odc.spef
