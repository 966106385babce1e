# ============================================================================
# scan_replace.tcl : swap every flop for its scan twin
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count

read_timing_views
read_db $::env(STAGE_IN)/odc.odb
read_constraints $::env(SDC_FILE)

# ============================================================================
# Swap
# ============================================================================
# The scan twin has two pins more, so each flop is rebuilt under its own name
# on the same nets. Scan enable goes to the port, and scan data stays open
# until the chains are stitched after placement.
set db       [ord::get_db]
set block    [ord::get_db_block]
set scan_net [[$block findBTerm scan_en] getNet]
set swapped  [dict create]
set unknown  {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_flops $master_name]} {
    if {[string match sg13g2_*df* $master_name] && ![string match sg13g2_sdf* $master_name]} {
      lappend unknown "[$inst getName] ($master_name)"
    }
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_flops $master_name]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_net
  dict incr swapped $master_name
}

# A flop without a scan twin would break full scan
if {[llength $unknown]} {
  error "flops without a scan twin: [lrange $unknown 0 9]"
}

# ============================================================================
# Reports and output
# ============================================================================
set report [open $::env(REPORT_DIR)/scan_replace.rpt w]
dict for {name count} $swapped {
  puts $report [format "%-18s -> %-18s %6d" $name [dict get $scan_flops $name] $count]
}
close $report
puts [exec cat $::env(REPORT_DIR)/scan_replace.rpt]
report_cell_counts $::env(REPORT_DIR)/scan_cells.rpt

save_stage $::env(STAGE_DIR)
