# ============================================================================
# route_repair.tcl : electrical repair of the routed nets
# ============================================================================
# Sourced by drt.tcl after the detailed route. A net whose pins lie on both
# sides of a memory is routed around the memory's end, and the detailed
# route can add to the length that the repair after global routing saw. One
# such net of release 1.8's derivative came to 305 fF at sign-off's slow
# corner against Liberty's 300 fF, and sign-off takes that corner's
# capacitance at 1.12 times the nominal extraction. So the routed nets are
# extracted and repaired with 12% margins on capacitance and slew, and the
# nets of every cell that the repair adds, resizes or moves are routed
# again.

proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# The extraction reaches the timing scenes only through a SPEF file
set block [ord::get_db_block]
file mkdir $::env(STAGE_DIR)
extract_parasitics -ext_model_file $rc_rules
write_spef $::env(STAGE_DIR)/route_repair.spef
read_spef $::env(STAGE_DIR)/route_repair.spef
set before [cell_states]

global_route -start_incremental
repair_design -cap_margin 12 -slew_margin 12
detailed_placement
check_placement

set nets [dict create]
dict for {name state} [cell_states] {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
puts "route repair: [dict size $nets] nets to route again"

# Nets that lose their wires are routed again from the global route
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/route_repair_congestion.rpt

if {[dict size $nets]} {
  set violation_file $::env(REPORT_DIR)/route_repair_violations.rpt
  detailed_route \
    -bottom_routing_layer $signal_layer_min \
    -top_routing_layer    $signal_layer_max \
    -output_drc           $violation_file \
    -verbose 1
  set violations [detailed_route_num_drvs]
  puts "router violations after the repair: $violations"
  if {$violations > 0} {
    error "detailed route left $violations violations after the repair, see $violation_file"
  }
}
