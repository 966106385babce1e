# ============================================================================
# final_timing.tcl : extracted timing of both modes at both corners
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $thread_count

read_corner_views
read_db $::env(STAGE_IN)/odc.odb
set ::clock_tree_built 1
read_scenes

# One extraction at nominal RC stands for both corners
read_spef $::env(STAGE_IN)/odc.spef

# ============================================================================
# Reports
# ============================================================================
set report $::env(REPORT_DIR)/final_timing.rpt
report_scene_slack $report
check_constrained

foreach mode $scene_modes {
  foreach name $scene_corners {
    report_checks -scenes ${mode}_$name -path_delay max -group_path_count 5 \
      -format end -digits 3 >> $report
    report_checks -scenes ${mode}_$name -path_delay min -group_path_count 5 \
      -format end -digits 3 >> $report
  }
}
report_checks -scenes func_slow -path_delay max -digits 3 -fields {slew capacitance fanout} >> $report
report_checks -scenes func_fast -path_delay min -digits 3 >> $report
report_checks -scenes shift_fast -path_delay min -digits 3 >> $report
report_clock_skew -digits 3 >> $report
report_clock_latency -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Gain loop: compare, subtract and clamp close in one cycle
set loop_regs [get_cells u_gain.gain_word*]
report_checks -scenes func_slow -path_delay max -from $loop_regs -to $loop_regs -digits 3 \
  > $::env(REPORT_DIR)/final_gain_loop.rpt
