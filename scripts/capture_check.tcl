# ============================================================================
# capture_check.tcl : memory capture registers against their pins
# ============================================================================
# Reads a layout database (DB) and the placement's list of capture registers
# (CAPTURE_LIST, written by flow/capture.tcl) and writes REPORT_FILE. For
# every memory output pin of the list:
#   - the pin's net drives its listed registers directly, and every load of
#     the net is a register: no buffer, inverter or other cell was put on it
#     by repair, clock tree, routing or a metal-only change;
#   - each listed register sits against the pin: its near edge within
#     CAPTURE_ROWS rows outside the macro's halo, and its centre within
#     CAPTURE_OFFSET um of the pin along the macro's edge.
# Every memory output pin of the layout must be in the list. The check
# fails on any miss, on an empty or unreadable list, and on a pin it cannot
# find.

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]

set rows_allowed   [expr {[info exists ::env(CAPTURE_ROWS)] ? $::env(CAPTURE_ROWS) : 4}]
set offset_allowed [expr {[info exists ::env(CAPTURE_OFFSET)] ? $::env(CAPTURE_OFFSET) : 12.0}]

read_db $::env(DB)
set block [ord::get_db_block]

# The placement's list: memory, pin, and the registers it moved
set expected [dict create]
set list_file [open $::env(CAPTURE_LIST)]
while {[gets $list_file line] >= 0} {
  if {[string match "#*" $line] || [string match "memory *" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] < 5} {
    error "capture list: unparsed line: $line"
  }
  lassign $fields memory pin loads kind
  if {$kind ne "direct"} {
    error "capture list: $memory/$pin is $kind, not direct"
  }
  dict set expected "$memory/$pin" [lrange $fields 4 end]
}
close $list_file
if {![dict size $expected]} {
  error "capture list $::env(CAPTURE_LIST) names no output bit"
}

set report   [open $::env(REPORT_FILE) w]
set failures 0
set checked_bits 0
set checked_registers 0
set worst_gap 0.0
set worst_offset 0.0
set halo [dbu $macro_halo]
set gap_limit [expr {$macro_halo + $rows_allowed * $row_height}]
puts $report "# capture_check.rpt : written by scripts/capture_check.tcl from $::env(DB)"
puts $report "# limits: near edge within $rows_allowed rows outside the ${macro_halo} um halo ($gap_limit um from the macro), centre within $offset_allowed um of the pin"

proc miss {text} {
  global report failures
  puts $report "MISS $text"
  incr failures
}

set seen [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![string match {[AB]_DOUT*} $pin_name]} {
      continue
    }
    set key "[$inst getName]/$pin_name"
    if {![dict exists $expected $key]} {
      miss "$key: not in the capture list"
      continue
    }
    dict set seen $key 1
    incr checked_bits
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      miss "$key: unconnected"
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set below [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y}]

    set loads [dict create]
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {$load_inst eq $inst} {
        continue
      }
      set master [$load_inst getMaster]
      if {![$master isSequential]} {
        miss "$key: load [$load_inst getName] ([$master getName]) on the capture net"
        continue
      }
      dict set loads [$load_inst getName] $load_inst
    }

    foreach name [dict get $expected $key] {
      if {![dict exists $loads $name]} {
        miss "$key: capture register $name is no load of the pin's net"
        continue
      }
      incr checked_registers
      set cell [[dict get $loads $name] getBBox]
      if {$below} {
        set gap [expr {[$box yMin] - [$cell yMax]}]
      } else {
        set gap [expr {[$cell yMin] - [$box yMax]}]
      }
      set gap    [um $gap]
      set offset [um [expr {abs(([$cell xMin] + [$cell xMax]) / 2 - $pin_x)}]]
      set worst_gap    [expr {max($worst_gap, $gap)}]
      set worst_offset [expr {max($worst_offset, $offset)}]
      if {$gap < $macro_halo - 0.01 || $gap > $gap_limit} {
        miss [format "%s: %s %.2f um from the macro, outside %.2f to %.2f um" $key $name $gap $macro_halo $gap_limit]
      }
      if {$offset > $offset_allowed} {
        miss [format "%s: %s centre %.2f um from the pin along the edge" $key $name $offset]
      }
    }
  }
}
foreach key [dict keys $expected] {
  if {![dict exists $seen $key]} {
    miss "$key: listed, but no such memory output pin in the layout"
  }
}
if {!$checked_bits} {
  miss "no memory output pin found"
}

puts $report [format "bits %d, registers %d, farthest %.2f um from the macro, %.2f um from the pin along the edge" \
  $checked_bits $checked_registers $worst_gap $worst_offset]
if {$failures} {
  puts $report "CAPTURE CHECK FAIL: $failures misses"
} else {
  puts $report "CAPTURE CHECK PASS"
}
close $report
puts "capture check: $checked_bits bits, $checked_registers registers, $failures misses"
if {$failures} {
  exit 1
}
