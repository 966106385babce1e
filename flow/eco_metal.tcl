# ============================================================================
# eco_metal.tcl : metal-only ECO with spare cells
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_corner_views
read_db $::env(START_DB)
set ::clock_tree_built 1
read_scenes

set ::env(MIN_ROUTING_LAYER) $signal_layer_min
set ::env(MAX_ROUTING_LAYER) $signal_layer_max
source $platform_dir/setRC.tcl

set block      [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set stage_dir  $::env(STAGE_DIR)
file mkdir $stage_dir $report_dir

# ============================================================================
# Database records
# ============================================================================
# Names as the edit list gives them, without the database's escapes of bus
# brackets
proc plain_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc escaped_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_instance {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [escaped_name $name]]
  }
  return $inst
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [escaped_name $name]]
  }
  return $net
}

# Master, place and orientation of every instance, fill included
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [plain_name [$inst getName]] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [plain_name [$net getName]] [lsort $names]
  }
  return $pins
}

proc changed_nets {before after} {
  set names {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend names $name
    }
  }
  return $names
}

# Every routed signal net's wire, opcode by opcode, so that a neighbour that
# the router moved shows even where its length and extent stay the same
proc net_wires {} {
  set wires [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set codes {}
    set size [$wire length]
    for {set index 0} {$index < $size} {incr index} {
      lappend codes [$wire getOpcode $index] [$wire getData $index]
    }
    dict set wires [plain_name [$net getName]] [join $codes ,]
  }
  return $wires
}

# Worst setup and hold slack of each mode and corner, in ns
proc scene_slack {} {
  global scene_modes scene_corners
  set slack [dict create]
  foreach mode $scene_modes {
    foreach name $scene_corners {
      set scene [sta::find_scene ${mode}_$name]
      dict set slack ${mode}_$name setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
      dict set slack ${mode}_$name hold  [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    }
  }
  return $slack
}

# ============================================================================
# Edit rules
# ============================================================================
# Spare groups and revision tie pairs may change on any signal pin. Every
# other cell keeps its outputs, so only its inputs can move to another net.
proc is_spare {name} {
  return [regexp {^spare_\d\d_[a-z]+\d*$} $name]
}

proc is_revision_tie {name} {
  return [regexp {^u_regs\.(g_config\.)?u_rev\.g_bit\[\d+\]\.u_(high|low)$} $name]
}

proc edit_pin {where instance_name pin_name} {
  set inst [find_instance $instance_name]
  if {$inst eq "NULL"} {
    error "$where: no instance $instance_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "$where: $instance_name ([[$inst getMaster] getName]) has no pin $pin_name"
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    error "$where: $instance_name/$pin_name is a supply pin"
  }
  if {![is_spare $instance_name] && ![is_revision_tie $instance_name] && ![$iterm isInputSignal]} {
    error "$where: $instance_name/$pin_name is not an input, and $instance_name is neither a spare nor a revision tie"
  }
  lappend ::edited_pins $iterm
  return $iterm
}

# Spares and revision ties are kept from repair, and the database then
# refuses to change their pins, so the mark is lifted for the edit alone
proc with_touch {objects body} {
  set kept {}
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }
  set failed [catch {uplevel 1 $body} message]
  foreach object $kept {
    $object setDoNotTouch 1
  }
  if {$failed} {
    error $message
  }
}

proc net_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers "[plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [$bterm getName]
    }
  }
  return $drivers
}

proc net_has_loads {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return 1
    }
  }
  return 0
}

# ============================================================================
# Start
# ============================================================================
# Timing of the start from its own extraction
read_parasitics [file rootname $::env(START_DB)].spef
set start_timing [scene_slack]
set start_cells  [cell_places]
set start_wires  [net_wires]
set start_pins   [net_pins]

# ============================================================================
# Edits
# ============================================================================
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set edit_file [open $::env(EDIT_LIST)]
set edited_pins {}
set line_number 0
set edit_count 0
foreach line [split [read $edit_file] "\n"] {
  incr line_number
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words] || [string match #* [lindex $words 0]]} continue
  set where "$::env(EDIT_LIST):$line_number"
  lassign $words verb first second third
  switch -- "$verb [llength $words]" {
    "net 2" {
      if {[find_net $first] ne "NULL"} {
        error "$where: net $first exists already"
      }
      odb::dbNet_create $block $first
      puts "net $first"
    }
    "connect 4" {
      set iterm [edit_pin $where $first $second]
      set net [find_net $third]
      if {$net eq "NULL"} {
        error "$where: no net $third"
      }
      if {[$net getSigType] in {POWER GROUND}} {
        error "$where: $third is a supply net"
      }
      set old_net [$iterm getNet]
      if {$old_net eq $net} {
        puts "$where: $first/$second is on $third already"
        incr edit_count
        continue
      }
      with_touch [list [$iterm getInst] $net $old_net] {
        if {$old_net ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $net
      }
      puts "connect $first/$second to $third"
    }
    "disconnect 3" {
      set iterm [edit_pin $where $first $second]
      set old_net [$iterm getNet]
      if {$old_net eq "NULL"} {
        error "$where: $first/$second is not connected"
      }
      with_touch [list [$iterm getInst] $old_net] {
        $iterm disconnect
      }
      puts "disconnect $first/$second"
    }
    default {
      error "$where: cannot read '$line'"
    }
  }
  incr edit_count
}
close $edit_file
if {$edit_count == 0} {
  error "edit list $::env(EDIT_LIST) holds no edit"
}

# Every edited input stays on a net, and every net whose pins changed keeps
# one driver if anything still reads it
set touched_nets [changed_nets $start_pins [net_pins]]
foreach name [dict keys $start_pins] {
  if {[find_net $name] eq "NULL"} {
    error "net $name was removed"
  }
}
set faults {}
foreach iterm [lsort -unique $edited_pins] {
  if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
    lappend faults "[plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] left open"
  }
}
foreach name $touched_nets {
  set net     [find_net $name]
  set drivers [net_drivers $net]
  if {[llength $drivers] > 1} {
    lappend faults "$name has drivers [join $drivers {, }]"
  } elseif {![llength $drivers] && [net_has_loads $net]} {
    lappend faults "$name has loads but no driver"
  }
}
if {[llength $faults]} {
  error "edits leave [llength $faults] faults: [join $faults {; }]"
}
puts "edits: $edit_count, nets with new pins: [llength $touched_nets]"

# ============================================================================
# Routing
# ============================================================================
# Only the touched nets lose their wires. The router may still move a
# neighbour to make way, which the report lists.
foreach name $touched_nets {
  set wire [[find_net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_metal_congestion.rpt

proc route_in_detail {} {
  global signal_layer_min signal_layer_max report_dir start_cells
  set violation_file $report_dir/eco_metal_drt_violations.rpt
  detailed_route \
    -bottom_routing_layer $signal_layer_min \
    -top_routing_layer    $signal_layer_max \
    -output_drc           $violation_file \
    -verbose 1
  set violations [detailed_route_num_drvs]
  puts "router violations: $violations"
  if {$violations > 0} {
    error "detailed route left $violations violations, see $violation_file"
  }
  set added [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $start_cells]}]
  if {$added != 0} {
    error "the router changed the cell count by $added"
  }
}
route_in_detail

# No diode may be added, so a violation gets one more route with metal
# jumpers alone, which change layers but add no cells
set antenna_file   $report_dir/eco_metal_antenna.rpt
set antenna_rounds [check_antennas -report_file $antenna_file]
if {[lindex $antenna_rounds end] > 0} {
  global_route -start_incremental
  repair_antennas $antenna_diode -jumper_only -ratio_margin $antenna_margin
  global_route -end_incremental -congestion_report_file $report_dir/eco_metal_congestion.rpt
  route_in_detail
  lappend antenna_rounds [check_antennas -report_file $antenna_file]
}
puts "antenna violations: [join $antenna_rounds { -> }]"
if {[lindex $antenna_rounds end] > 0} {
  error "[lindex $antenna_rounds end] antenna violations that metal alone does not mend, see $antenna_file"
}

# ============================================================================
# Checks
# ============================================================================
check_placement
check_supplies
check_macros

drt::check_drc -output_file $report_dir/eco_metal_drc.rpt
set markers [regexp -all -line {^\s*violation type} [exec cat $report_dir/eco_metal_drc.rpt]]
puts "design rule markers: $markers"
if {$markers > 0} {
  error "$markers design rule markers, see $report_dir/eco_metal_drc.rpt"
}

# ============================================================================
# Output
# ============================================================================
# Wires are recorded before extraction, which drops the router's patches.
# The database takes its own name only once every check below has passed,
# so that make never takes a failed run for a result.
set end_wires [net_wires]

# The netlist leaves the fill cells out
write_db      $stage_dir/odc_unchecked.odb
write_def     $stage_dir/odc.def
write_verilog -remove_cells $fill_cells $stage_dir/odc.v
write_sdc     $stage_dir/odc.sdc

# Parasitics after the database and DEF, since extraction drops the
# router's patches from the wires it reads
extract_parasitics -ext_model_file $rc_rules
write_spef $stage_dir/odc.spef

# ============================================================================
# Base layers
# ============================================================================
set end_cells [cell_places]
set changed {}
dict for {name place} $start_cells {
  if {![dict exists $end_cells $name]} {
    lappend changed "$name removed"
  } elseif {[dict get $end_cells $name] ne $place} {
    lappend changed "$name [join $place { }] -> [join [dict get $end_cells $name] { }]"
  }
}
foreach name [dict keys $end_cells] {
  if {![dict exists $start_cells $name]} {
    lappend changed "$name added"
  }
}
if {[llength $changed]} {
  error "[llength $changed] instances differ from the start: [join [lrange $changed 0 9] {; }]"
}
puts "instances: all [dict size $end_cells] keep their master, location and orientation"

# ============================================================================
# Timing
# ============================================================================
read_parasitics $stage_dir/odc.spef
set eco_timing [scene_slack]

set timing_file $report_dir/eco_metal_timing.rpt
report_scene_slack $timing_file
check_constrained
foreach mode $scene_modes {
  foreach name $scene_corners {
    report_checks -scenes ${mode}_$name -path_delay max -group_path_count 5 \
      -format end -digits 3 >> $timing_file
    report_checks -scenes ${mode}_$name -path_delay min -group_path_count 5 \
      -format end -digits 3 >> $timing_file
  }
}
report_checks -scenes func_slow -path_delay max -digits 3 -fields {slew capacitance fanout} >> $timing_file
report_checks -scenes func_fast -path_delay min -digits 3 >> $timing_file
report_checks -scenes shift_fast -path_delay min -digits 3 >> $timing_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_file

# Paths through the touched nets, at the corner that binds each side
set touched_pins {}
foreach name $touched_nets {
  set net [get_nets -quiet [escaped_name $name]]
  if {$net ne ""} {
    lappend touched_pins {*}[get_pins -quiet -of_objects $net]
  }
}
if {[llength $touched_pins]} {
  report_checks -scenes func_slow -path_delay max -through $touched_pins -digits 3 >> $timing_file
  report_checks -scenes func_fast -path_delay min -through $touched_pins -digits 3 >> $timing_file
}

# ============================================================================
# ECO report
# ============================================================================
set rerouted   {}
set neighbours {}
dict for {name wire} $end_wires {
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $wire} {
    lappend rerouted $name
    if {$name ni $touched_nets} {
      lappend neighbours $name
    }
  }
}
set unrouted {}
foreach name [dict keys $start_wires] {
  if {![dict exists $end_wires $name]} {
    lappend unrouted $name
  }
}
set wireless {}
foreach name $touched_nets {
  if {![dict exists $end_wires $name] && $name ni $unrouted} {
    lappend wireless $name
  }
}

set report_file $report_dir/eco_metal.rpt
set report [open $report_file w]
puts $report "Metal-only ECO of [file normalize $::env(START_DB)]"
puts $report "edit list [file normalize $::env(EDIT_LIST)]\n"
puts $report [format "%-30s %8d" "edits" $edit_count]
puts $report [format "%-30s %8d" "instances" [dict size $end_cells]]
puts $report [format "%-30s %8d" "instances changed" [llength $changed]]
puts $report [format "%-30s %8d" "nets with new pins" [llength $touched_nets]]
puts $report [format "%-30s %8d" "nets rerouted" [llength $rerouted]]
puts $report [format "%-30s %8d" "  with their pins kept" [llength $neighbours]]
puts $report [format "%-30s %8d" "nets that lost their wire" [llength $unrouted]]
puts $report [format "%-30s %8s" "antenna violations" [join $antenna_rounds " -> "]]
puts $report [format "%-30s %8d" "design rule markers" $markers]

puts $report "\nWorst slack in ns, start and ECO"
puts $report [format "%-12s %10s %10s %10s %10s" scene setup "" hold ""]
puts $report [format "%-12s %10s %10s %10s %10s" "" start eco start eco]
dict for {scene slack} $start_timing {
  puts $report [format "%-12s %10.3f %10.3f %10.3f %10.3f" $scene \
    [dict get $slack setup] [dict get $eco_timing $scene setup] \
    [dict get $slack hold] [dict get $eco_timing $scene hold]]
}
foreach {title names} [list "Nets rerouted" [lsort $rerouted] \
                            "Nets rerouted with their pins kept" [lsort $neighbours] \
                            "Nets that lost their wire" [lsort $unrouted] \
                            "Nets with new pins and no wire" [lsort $wireless]] {
  puts $report "\n$title"
  foreach name $names {
    puts $report "  $name"
  }
}
close $report
puts [exec cat $report_file]

file rename -force $stage_dir/odc_unchecked.odb $stage_dir/odc.odb
