# ============================================================================
# read_views.tcl : timing views of odc read back in OpenSTA
# ============================================================================
# Run by check_views.py, one item a session. Every finding is printed on a
# line of its own that starts with VIEW, and the last line is "VIEW done".

set item $::env(ITEM)

proc say {args} {
  puts "VIEW [join $args { }]"
}

proc ns {seconds} {
  return [format %.5f [expr {$seconds * 1e9}]]
}

proc read_netlist {} {
  foreach library $::env(LIBRARIES) {
    read_liberty $library
  }
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
}

# ============================================================================
# Timing model alone
# ============================================================================
if {$item eq "model"} {
  read_liberty $::env(MODEL)
  foreach library [get_libs *] {
    say library [get_name $library]
  }
  foreach cell [get_lib_cells */*] {
    say cell [get_name $cell]
    say area [get_property $cell area]
    foreach pin [get_lib_pins -of_objects $cell] {
      say pin [get_name $pin] [get_property $pin direction]
    }
  }
}

# ============================================================================
# Model or netlist linked
# ============================================================================
if {$item eq "link"} {
  read_netlist
  set cells 0
  foreach cell [get_cells *] {
    incr cells
    if {[get_property $cell is_hierarchical] || [$cell liberty_cell] eq "NULL"} {
      say unbound [get_full_name $cell] [get_property $cell ref_name]
    }
  }
  say instances $cells
}

# ============================================================================
# Parasitics
# ============================================================================
# A driver that is left unannotated counts as dangling only when its net has
# no load at all
if {$item eq "spef"} {
  read_netlist
  say begin read_spef
  read_spef $::env(SPEF)
  say end read_spef
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
      say count [string map {" " _} $kind] $count
      continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      say unknown $name
      continue
    }
    # An open output, as on a spare cell, has no net at all
    set loads 0
    set net ""
    if {[catch {$pin net} pin_net] || $pin_net ne "NULL"} {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {$net ne ""} {
      incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    say unannotated $name $loads
  }
}

# ============================================================================
# Constraints
# ============================================================================
if {$item eq "sdc"} {
  read_netlist
  say begin read_sdc
  read_sdc $::env(SDC)
  say end read_sdc
  foreach clock [all_clocks] {
    say clock [get_name $clock] [get_property $clock period]
  }
}

# ============================================================================
# Port timing
# ============================================================================
# Run on the routed netlist and on a wrapper around the model alike. The
# model's figures count from the clock edge at the port, so each clock in
# turn gets a zero delay on every port, and only paths that the same clock
# captures or launches count. Setup and hold carry the constraints' derates.
# Clock-to-output is taken without them, since the model leaves them to the
# chip.
proc input_figures {clock inputs} {
  set name [get_name $clock]
  foreach port $inputs {
    set port_name [get_full_name $port]
    foreach edge {rise fall} {
      foreach side {max min} {
        set worst ""
        set worst_end ""
        set path_ends [find_timing_paths -${edge}_from $port -path_delay $side \
          -group_path_count 1000000 -endpoint_path_count 10]
        foreach path_end $path_ends {
          if {[$path_end is_unconstrained] || [$path_end is_output_delay]} continue
          set target [$path_end target_clk]
          if {$target eq "NULL" || [get_name $target] ne $name} continue
          set arrival [$path_end data_arrival_time]
          set latency [$path_end target_clk_delay]
          set margin  [$path_end margin]
          if {$side eq "max"} {
            set value [expr {$arrival - $latency + $margin}]
          } else {
            set value [expr {$latency - $arrival + $margin}]
          }
          if {$worst eq "" || $value > $worst} {
            set worst $value
            set worst_end [get_full_name [[$path_end path] pin]]
          }
        }
        if {$worst ne ""} {
          say figure input $port_name $name [expr {$side eq "max" ? "setup" : "hold"}] $edge \
            [ns $worst] $worst_end
        }
      }
    }
  }
}

proc output_figures {clock outputs} {
  set name [get_name $clock]
  foreach port $outputs {
    set port_name [get_full_name $port]
    foreach edge {rise fall} {
      foreach side {max min} {
        set path_ends [find_timing_paths -from $clock -${edge}_to $port -path_delay $side \
          -group_path_count 1 -endpoint_path_count 1]
        foreach path_end $path_ends {
          if {[$path_end is_unconstrained]} continue
          say figure output $port_name $name $side $edge [ns [$path_end data_arrival_time]]
        }
      }
    }
  }
}

if {$item eq "ports"} {
  read_netlist
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
  }
  read_sdc $::env(SDC)
  set inputs  [all_inputs -no_clocks]
  set outputs [all_outputs]

  foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock $inputs
    input_figures $clock $inputs
    unset_input_delay -clock $clock $inputs
  }

  unset_timing_derate
  foreach clock [all_clocks] {
    set_output_delay 0 -clock $clock $outputs
    output_figures $clock $outputs
    unset_output_delay -clock $clock $outputs
  }
}

say done
