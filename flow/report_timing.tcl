# ============================================================================
# report_timing.tcl : placed timing of one mode at the slow corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count

read_timing_views
read_db $::env(STAGE_IN)/odc.odb
read_constraints $::env(SDC_FILE)

set ::env(MIN_ROUTING_LAYER) $signal_layer_min
set ::env(MAX_ROUTING_LAYER) $signal_layer_max
source $platform_dir/setRC.tcl

estimate_parasitics -placement
check_constrained

# ============================================================================
# Reports
# ============================================================================
set mode   $::env(MODE)
set report $::env(REPORT_DIR)/timing_$mode.rpt

report_worst_slack -max -digits 3                      >  $report
report_wns -digits 3                                   >> $report
report_tns -digits 3                                   >> $report
report_checks -path_delay max -group_path_count 10 \
  -format end                                          >> $report
report_checks -path_delay max -group_path_count 3 -digits 3 \
  -fields {slew capacitance fanout}                    >> $report
report_checks -path_delay min -group_path_count 1 -digits 3 >> $report
puts [exec head -40 $report]

# Gain loop: compare, subtract and clamp close in one cycle
if {$mode eq "func"} {
  set loop_regs [get_cells u_gain.gain_word*]
  report_checks -path_delay max -from $loop_regs -to $loop_regs -digits 3 \
    > $::env(REPORT_DIR)/timing_gain_loop.rpt
}
