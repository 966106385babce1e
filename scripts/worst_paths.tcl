# ============================================================================
# worst_paths.tcl : worst paths of one mode at one corner
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count $thread_count

# One corner a session, with the memories' view of the same corner, and the
# sign-off run's own extraction of that corner
set view $::env(CORNER)
set memory_view [expr {$view eq $fast_corner ? $sram_fast_corner : $view}]
read_liberty $platform_dir/lib/sg13g2_stdcell_$view.lib
foreach memory $memories {
  read_liberty $sram_dir/lib/${memory}_$memory_view.lib
}
read_db $::env(DB_FILE)

# The sign-off run writes its constraints with loads in fF
set_cmd_units -time ns -capacitance fF -resistance kohm
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_parasitics $::env(SPEF_FILE)

# An output budget counts from its reference register's clock, which is timed
# here as a capturing clock, early for setup and late for hold. The sign-off
# command takes it on the launching side, so its output-port slack reads
# higher by that register's early-to-late spread, up to 0.16 ns when slow.

set count  $::env(PATH_COUNT)
set report $::env(OUT_FILE)

# ============================================================================
# Worst endpoints, one path each
# ============================================================================
set out [open $report w]
puts $out "mode $::env(MODE), corner $view, parasitics [file tail $::env(SPEF_FILE)]"
close $out

foreach {side delay} {setup max hold min} {
  set out [open $report a]
  puts $out "\n$side: worst $count endpoints"
  close $out
  report_checks -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
    -unique_paths_to_endpoint -format summary -digits 3 >> $report
}

# ============================================================================
# Port paths
# ============================================================================
# Internal paths fill the lists above, so the ports get lists of their own
foreach {side delay} {setup max hold min} {
  set out [open $report a]
  puts $out "\n$side: worst $count paths from input ports"
  close $out
  report_checks -path_delay $delay -from [all_inputs] -group_path_count $count \
    -endpoint_path_count 1 -unique_paths_to_endpoint -format summary -digits 3 >> $report
  set out [open $report a]
  puts $out "\n$side: worst $count paths to output ports"
  close $out
  report_checks -path_delay $delay -to [all_outputs] -group_path_count $count \
    -endpoint_path_count 1 -unique_paths_to_endpoint -format summary -digits 3 >> $report
}

# ============================================================================
# Register port
# ============================================================================
# The boundary registers on both sides of the handshake, the core's read data
# register among them, which is what the R16 fix touched
set port_cells [concat [get_cells u_reg_port.*] [get_cells u_regs.rdata_hold*] [get_cells u_regs.ack_level*]]
foreach {side delay} {setup max hold min} {
  foreach {direction option} {into -to out_of -from} {
    set out [open $report a]
    puts $out "\n$side: worst $count paths [string map {_ " "} $direction] the register port"
    close $out
    report_checks -path_delay $delay $option $port_cells -group_path_count $count \
      -endpoint_path_count 1 -unique_paths_to_endpoint -format summary -digits 3 >> $report
  }
}

# ============================================================================
# Full paths
# ============================================================================
foreach {side delay} {setup max hold min} {
  set out [open $report a]
  puts $out "\n$side: worst path in full"
  close $out
  report_checks -path_delay $delay -digits 3 -fields {fanout capacitance slew} >> $report
}

# Gain loop: compare, subtract and clamp close in one cycle
if {$::env(MODE) eq "func" && $view eq $corner} {
  set loop_regs [get_cells u_gain.gain_word*]
  set out [open $report a]
  puts $out "\ngain loop: worst path from gain_word to gain_word"
  close $out
  report_checks -path_delay max -from $loop_regs -to $loop_regs -digits 3 -fields {fanout slew} >> $report
}
puts "worst paths written to $report"
