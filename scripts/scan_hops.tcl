# ============================================================================
# scan_hops.tcl : length of the scan hops, all and at the capture registers
# ============================================================================
# Reads DB and, if it names one, the capture list CAPTURE_LIST, and prints
# for every scan flop the distance from the cell that drives its scan input
# (through buffers) to the flop: the sum and mean over all flops and over
# the capture registers, and the longest hop into a capture register.

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]
read_db $::env(DB)
set block [ord::get_db_block]

set capture [dict create]
if {[info exists ::env(CAPTURE_LIST)] && $::env(CAPTURE_LIST) ne ""} {
  set file [open $::env(CAPTURE_LIST)]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string match "memory *" $line]} continue
    foreach name [lrange [regexp -all -inline {\S+} $line] 4 end] {
      dict set capture $name 1
    }
  }
  close $file
  if {![dict size $capture]} {
    error "capture list names no register"
  }
}

proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set totals [dict create all {0 0.0 0.0} capture {0 0.0 0.0}]
foreach inst [$block getInsts] {
  if {![string match {sg13g2_sdf*} [[$inst getMaster] getName]]} continue
  set scd [$inst findITerm SCD]
  if {$scd eq "NULL" || [$scd getNet] eq "NULL"} continue
  set source [scan_source $scd]
  if {$source eq ""} continue
  lassign [$source getLocation] x0 y0
  lassign [$inst getLocation] x1 y1
  set hop [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron])}]
  set kinds [list all]
  if {[dict exists $capture [$inst getName]]} {
    lappend kinds capture
  }
  foreach kind $kinds {
    lassign [dict get $totals $kind] count sum longest
    dict set totals $kind [list [incr count] [expr {$sum + $hop}] [expr {max($longest, $hop)}]]
  }
}
foreach kind {all capture} {
  lassign [dict get $totals $kind] count sum longest
  if {$count} {
    puts [format "scan hops, %-8s %5d flops, %8.1f mm, mean %6.1f um, longest %6.1f um" \
      $kind $count [expr {$sum / 1000.0}] [expr {$sum / $count}] $longest]
  } elseif {$kind eq "all"} {
    error "no scan hop found"
  }
}
