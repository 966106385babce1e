# ============================================================================
# slack_classes.tcl : slack of odc by path class at one corner
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
if {[info exists ::env(FLOW_OVERLAY)] && $::env(FLOW_OVERLAY) ne ""} {
  source [file join [file dirname [info script]] .. $::env(FLOW_OVERLAY)]
}
source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count $thread_count

# One corner a session, with the memories' view of the same corner
set view [expr {$::env(CORNER) eq "fast" ? $fast_corner : $corner}]
set memory_view [expr {$view eq $fast_corner ? $sram_fast_corner : $view}]
read_liberty $platform_dir/lib/sg13g2_stdcell_$view.lib
foreach memory $memories {
  read_liberty $sram_dir/lib/${memory}_$memory_view.lib
}
read_db $::env(DB_FILE)

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Extracted parasitics where the layout is routed, else the placement's
# estimate with the flow's layer values
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_parasitics $::env(SPEF_FILE)
  set parasitics [file tail $::env(SPEF_FILE)]
} else {
  set ::env(MIN_ROUTING_LAYER) $signal_layer_min
  set ::env(MAX_ROUTING_LAYER) $signal_layer_max
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set delay  $::env(PATH_DELAY)
set report $::env(OUT_FILE)
set limit  100000

# ============================================================================
# Path classes
# ============================================================================
# A class is a set of paths named by where they start or end. Classes
# overlap: a path counts in every class whose rule it meets.
proc cells_named {pattern} {
  return [get_cells -quiet $pattern]
}

set macro_names {u_strip0 u_strip1 u_tot_i u_tot_q u_avg}
set classes {}

# Each memory's read into its capture registers, and the stage after them.
# The capture registers are the registers that the read's paths end at.
foreach name $macro_names {
  set macro [cells_named $name.u_macro]
  if {[llength $macro] != 1} {
    error "memory $name.u_macro not found"
  }
  set capture {}
  foreach path [find_timing_paths -path_delay max -from $macro -group_path_count $limit \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    lappend capture [get_cells -of_objects $pin]
  }
  if {![llength $capture]} {
    error "no capture register after $name"
  }
  dict set classes "$name read" [list -from $macro]
  dict set classes "$name next stage" [list -from [lsort -unique $capture]]
  dict set capture_count $name [llength [lsort -unique $capture]]
}

# Datapath units by the registers they end at
foreach {label pattern} {
  butterfly   u_fft.u_butterfly.*
  fft_control u_fft.*
  growth      u_growth.*
  correlator  u_corr.*
  estimator   u_corr.u_iso.*
  gain        u_gain.*
  test        u_mbist*
} {
  set cells [cells_named $pattern]
  if {![llength $cells]} {
    error "no cells match $pattern"
  }
  dict set classes $label [list -to $cells]
}

# Memory inputs: address, data and enables at the macro pins
set macros {}
foreach name $macro_names {
  lappend macros [cells_named $name.u_macro]
}
dict set classes "memory inputs" [list -to $macros]

# Port edges
dict set classes "west inputs"  [list -from [get_ports {tx_in_*}]]
dict set classes "south inputs" [list -from [get_ports {res_in_*}]]
dict set classes "east outputs" [list -to [get_ports {tx_out_*}]]
dict set classes "north gain"   [list -to [get_ports {gain_*}]]
dict set classes "north register port" [list -through [get_ports {reg_*}]]

# Crossings and the reset releases
dict set classes "cfg_clk to core_clk" [list -from [get_clocks cfg_clk] -to [get_clocks core_clk]]
dict set classes "core_clk to cfg_clk" [list -from [get_clocks core_clk] -to [get_clocks cfg_clk]]
dict set classes "reset release" [list -from [get_ports {core_rst_n cfg_rst_n}]]

# Everything
dict set classes "all" {}

# ============================================================================
# Slack of each class
# ============================================================================
set out [open $report w]
puts $out "corner $view, [expr {$delay eq "max" ? "setup" : "hold"}], func mode, parasitics: $parasitics"
puts $out "capture registers: [join [lmap {name count} $capture_count {format "%s %d" $name $count}] {, }]"
puts $out ""
puts $out [format "%-22s %9s %10s %8s %8s" class worst tns failing endpoints]
set worst_paths {}
dict for {label options} $classes {
  set paths [find_timing_paths -path_delay $delay {*}$options -group_path_count $limit \
               -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $paths]} {
    puts $out [format "%-22s %9s %10s %8s %8d" $label - - - 0]
    continue
  }
  set worst 1e9
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts $out [format "%-22s %9.3f %10.3f %8d %8d" $label $worst $total $failing [llength $paths]]
  lappend worst_paths $label $options
}
close $out

# The worst path of each class
foreach {label options} $worst_paths {
  set out [open $report a]
  puts $out "\n============================================================================"
  puts $out "worst path: $label"
  puts $out "============================================================================"
  close $out
  report_checks -path_delay $delay {*}$options -group_path_count 1 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3 >> $report
}
puts [exec sed -n {1,/^$/p;/^class/,/^$/p} $report]
