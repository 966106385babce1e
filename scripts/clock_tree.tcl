# ============================================================================
# clock_tree.tcl : clock arrival and tree path of every sink
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count $thread_count

# One corner a session, with the memories' view of the same corner
set view $::env(CORNER)
set memory_view [expr {$view eq $fast_corner ? $sram_fast_corner : $view}]
read_liberty $platform_dir/lib/sg13g2_stdcell_$view.lib
foreach memory $memories {
  read_liberty $sram_dir/lib/${memory}_$memory_view.lib
}
read_db $::env(DB_FILE)
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_parasitics $::env(SPEF_FILE)

# ============================================================================
# Tree path of a sink
# ============================================================================
# Walks from a sink's clock pin back to the clock port through buffers,
# inverters and clock gates, and returns the clock port and the cells passed
proc tree_path {iterm} {
  set cells {}
  set gate_names {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $cells $gate_names]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend cells $master
    if {[string match *lgcp* $master]} {
      lappend gate_names [$inst getName]
    }
    set input [expr {[string match *lgcp* $master] ? "CLK" : "A"}]
    set next [$inst findITerm $input]
    if {$next eq "NULL"} {
      error "clock path through [$inst getName] ($master) has no pin $input"
    }
    set net [$next getNet]
  }
  error "clock path of [[$iterm getInst] getName] ends in an open net"
}

# ============================================================================
# Sinks
# ============================================================================
# Register and memory clock pins, and the clock pins of the clock gates
set sinks [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    lappend sinks [get_pins [$inst getName]/CLK]
  }
}

set block [ord::get_db_block]
set held_off 0
set out [open $::env(OUT_FILE) w]
puts $out "pin,kind,clock,x_um,y_um,arrival_ns,slew_ns,gates,buffers,inverters,gate"
foreach pin $sinks {
  set name [get_full_name $pin]
  set inst_name [get_full_name [get_property $pin instance]]
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm [get_property [get_property $pin liberty_port] name]]
  set master [[$inst getMaster] getName]
  switch -glob $master {
    RM_IHPSG13_* { set kind memory }
    *lgcp*       { set kind gate }
    *dl*         { set kind latch }
    default      { set kind flop }
  }
  # Spare flops sit behind their group's clock gate, whose enable is tied
  # low, so no clock reaches them
  set arrival [get_property $pin arrival_max_rise]
  if {($arrival eq "" || abs($arrival) > 1e6) && [string match spare_*_flop* $inst_name]} {
    incr held_off
    continue
  }
  if {$arrival eq "" || abs($arrival) > 1e6} {
    error "no clock arrival at $name"
  }
  set slew [get_property $pin slew_max_rise]
  lassign [tree_path $iterm] port cells gate_names
  set gates     [llength [lsearch -all -glob $cells *lgcp*]]
  set buffers   [llength [lsearch -all -glob $cells *buf*]]
  set inverters [llength [lsearch -all -glob $cells *inv*]]
  set box [$iterm getBBox]
  puts $out [format "%s,%s,%s,%.2f,%.2f,%.4f,%.4f,%d,%d,%d,%s" $name $kind $port \
    [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
    $arrival $slew $gates $buffers $inverters \
    [expr {[llength $gate_names] ? [lindex $gate_names 0] : "none"}]]
}

# Clock pins, for the distance of each sink
foreach clock [all_clocks] {
  set port  [lindex [get_property $clock sources] 0]
  set bterm [$block findBTerm [get_full_name $port]]
  set box   [$bterm getBBox]
  puts $out [format "%s,port,%s,%.2f,%.2f,0,0,0,0,0,none" [get_full_name $port] [get_full_name $port] \
    [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
close $out
puts "clock tree: [expr {[llength $sinks] - $held_off}] sinks written to $::env(OUT_FILE),\
  $held_off spare flops behind gates held off"
