# ============================================================================
# bist_en_arrival.tcl : latest BIST_EN arrival at the memory pins
# ============================================================================
# Reads DB_FILE with SDC_FILE and SPEF_FILE at the slow corner and writes
# REPORT_FILE, two lines a ?_BIST_EN pin (rise and fall), and PATH_FILE, the
# path of each line. scripts/bist_en_check.py judges the report.

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]

read_timing_views
read_db $::env(DB_FILE)

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_parasitics $::env(SPEF_FILE)

# ============================================================================
# Clock figures as the session holds them
# ============================================================================
# Period, setup uncertainty and late derate come from the constraints that
# the session wrote back, so no figure of a configuration is kept here
set written_sdc [file rootname $::env(REPORT_FILE)].sdc
write_sdc $written_sdc
set file [open $written_sdc]
set written [read $file]
close $file

set uncertainty [dict create]
foreach {line value name} [regexp -all -inline -line \
    {^set_clock_uncertainty -setup (\S+) \{?([^ {}]+)\}?$} $written] {
  dict set uncertainty $name $value
}
set late_derates [lsort -unique [lmap {line value} [regexp -all -inline -line \
    {^set_timing_derate -late (\S+)} $written] {set value}]]
if {![llength $late_derates]} {
  error "no late derate in $::env(SDC_FILE)"
}

# ============================================================================
# Pins and their latest arrival
# ============================================================================
# Every ?_BIST_EN pin of the memories, connected or not
set enable_pins [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[string match {?_BIST_EN} $pin_name]} {
      dict set enable_pins "[$inst getName]/$pin_name" $iterm
    }
  }
}

set rows {}
set clocks [dict create]
file delete $::env(PATH_FILE).new
foreach name [lsort [dict keys $enable_pins]] {
  set net [[dict get $enable_pins $name] getNet]
  if {$net eq "NULL"} {
    foreach edge {rise fall} {
      lappend rows [list $name $edge - - - -]
    }
    continue
  }
  set pin [get_pins $name]

  foreach edge {rise fall} {
    set paths [find_timing_paths -unconstrained -path_delay max -${edge}_to $pin \
                 -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      lappend rows [list $name $edge - - - [$net getName]]
      continue
    }
    set path    [lindex $paths 0]
    set arrival [get_property $path arrival]
    set start   [get_property $path startpoint]
    set clock   [get_property $path startpoint_clock]
    set clock   [expr {$clock eq "" ? "-" : [get_full_name $clock]}]
    set launch  [expr {[get_property $start is_port] ? [get_full_name $start] \
                         : [get_full_name [get_cells -of_objects $start]]}]

    # The path must be the latest one that the pin sees
    set pin_arrival [get_property $pin arrival_max_$edge]
    if {abs($pin_arrival - $arrival) > 0.0005} {
      error "$name $edge: path arrival $arrival, pin arrival $pin_arrival"
    }
    if {$clock ne "-"} {
      dict set clocks $clock [get_property [get_clocks $clock] period]
    }
    lappend rows [list $name $edge [format %.4f $arrival] $clock $launch [$net getName]]
    report_checks -unconstrained -path_delay max -${edge}_to $pin -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 4 >> $::env(PATH_FILE).new
  }
}

# ============================================================================
# Report
# ============================================================================
set report [open $::env(REPORT_FILE) w]
puts $report "# bist_en_arrival.rpt : written by scripts/bist_en_arrival.tcl"
puts $report "database    $::env(DB_FILE)"
puts $report "constraints $::env(SDC_FILE)"
puts $report "parasitics  $::env(SPEF_FILE)"
puts $report "corner      $corner"
puts $report "derate      late [join $late_derates { }]"
dict for {clock period} $clocks {
  set setup -
  if {[dict exists $uncertainty $clock]} {
    set setup [format %.4f [dict get $uncertainty $clock]]
  }
  puts $report [format "clock       %s period %.4f setup_uncertainty %s" $clock $period $setup]
}
puts $report ""
puts $report [format "%-28s %-4s %9s  %-9s %-34s %s" pin edge arrival clock launch net]
foreach row $rows {
  puts $report [format "%-28s %-4s %9s  %-9s %-34s %s" {*}$row]
}
close $report

if {[file exists $::env(PATH_FILE).new]} {
  file rename -force $::env(PATH_FILE).new $::env(PATH_FILE)
} else {
  file delete $::env(PATH_FILE)
}
puts "BIST_EN arrival: [expr {[llength $rows] / 2}] pins, report $::env(REPORT_FILE)"
