# ============================================================================
# common.tcl : procedures shared by the layout stages
# ============================================================================

# ============================================================================
# Views and constraints
# ============================================================================
proc read_timing_views {} {
  global cell_lib memories sram_dir corner
  read_liberty $cell_lib
  foreach memory $memories {
    read_liberty $sram_dir/lib/${memory}_$corner.lib
  }
}

# A constraint that matches nothing is an error, not a warning
proc read_constraints {sdc_file} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc_file} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed} {
    error "constraints $sdc_file: $message"
  }
  set unmatched [regexp -all -line {not found} $text]
  if {$unmatched > 0} {
    error "constraints $sdc_file: $unmatched objects match nothing"
  }
}

# Parasitics of another layout would time it silently wrong: every net that
# the file names must exist, and every driven net must be annotated in full
proc read_parasitics {spef_file} {
  utl::redirectStringBegin
  read_spef $spef_file
  report_parasitic_annotation
  set text [utl::redirectStringEnd]
  set missing [regexp -all -line {there is no net} $text]
  if {$missing > 0 || ![regexp {Found (\d+) partially unannotated} $text -> partial]} {
    error "parasitics $spef_file: $missing nets not in the layout, or no annotation report"
  }
  if {$partial > 0} {
    error "parasitics $spef_file: $partial drivers partly unannotated"
  }
  puts "parasitics: $spef_file annotates the layout"
}

proc check_constrained {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set text [utl::redirectStringEnd]
  if {[string trim $text] ne ""} {
    puts $text
    error "unconstrained endpoints"
  }
  puts "constraints: every endpoint constrained"
}

# ============================================================================
# Geometry
# ============================================================================
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Memories by the name of the top-level wrapper instance (u_strip0, u_avg ..)
proc find_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set role [lindex [split [$inst getName] ./] 0]
      dict set found $role $inst
    }
  }
  return $found
}

# ============================================================================
# Legality checks
# ============================================================================
# Inside the core, on the site and row grid, overlapping no other macro
proc check_macros {} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set row    [lindex [$block getRows] 0]
  set site   [$row getSite]
  set step_x [$site getWidth]
  set step_y [$site getHeight]
  set origin_x [$core xMin]
  set origin_y [$core yMin]
  set faults {}
  set boxes {}
  dict for {role inst} [find_macros] {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$role not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$role outside the core"
    }
    if {([$box xMin] - $origin_x) % $step_x != 0 || ([$box yMin] - $origin_y) % $step_y != 0} {
      lappend faults "$role off the site grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$role overlaps $other"
      }
    }
    lappend boxes $role [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults]} {
    error "illegal macro placement: [join $faults {, }]"
  }
  puts "macros: [dict size [find_macros]] placed legally"
}

# Every supply pin of every cell and macro on VDD or VSS
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
  }
  puts "supplies: every supply pin connected"
}

# ============================================================================
# Reports and stage output
# ============================================================================
proc report_cell_counts {file_name} {
  set counts [dict create cells 0 buffers 0 inverters 0 flops 0 latches 0 clock_gates 0 ties 0 macros 0]
  set areas  [dict create cells 0.0 macros 0.0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      dict incr counts macros
      dict set areas macros [expr {[dict get $areas macros] + $area}]
      continue
    }
    dict incr counts cells
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    switch -glob $name {
      sg13g2_buf_*           { dict incr counts buffers }
      sg13g2_dlygate*        { dict incr counts buffers }
      sg13g2_inv_*           { dict incr counts inverters }
      sg13g2_*df*            { dict incr counts flops }
      sg13g2_dl[hl]*         { dict incr counts latches }
      sg13g2_*lgcp*          { dict incr counts clock_gates }
      sg13g2_tie*            { dict incr counts ties }
    }
  }
  set logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts inverters]}]
  set report [open $file_name w]
  puts $report [format "%-28s %10d" "standard cells" [dict get $counts cells]]
  puts $report [format "%-28s %10d" "  buffers and delay cells" [dict get $counts buffers]]
  puts $report [format "%-28s %10d" "  inverters" [dict get $counts inverters]]
  puts $report [format "%-28s %10d" "  flops" [dict get $counts flops]]
  puts $report [format "%-28s %10d" "  latches" [dict get $counts latches]]
  puts $report [format "%-28s %10d" "  clock gates" [dict get $counts clock_gates]]
  puts $report [format "%-28s %10d" "  tie cells" [dict get $counts ties]]
  puts $report [format "%-28s %10d" "cells without buffers, inv." $logic]
  puts $report [format "%-28s %10d" "macros" [dict get $counts macros]]
  puts $report [format "%-28s %10.1f" "standard cell area um2" [dict get $areas cells]]
  puts $report [format "%-28s %10.1f" "macro area um2" [dict get $areas macros]]
  close $report
  puts [exec cat $file_name]
}

proc save_stage {folder} {
  file mkdir $folder
  write_db      $folder/odc.odb
  write_def     $folder/odc.def
  write_verilog $folder/odc.v
  write_sdc     $folder/odc.sdc
}
