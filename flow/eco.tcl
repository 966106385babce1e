# ============================================================================
# eco.tcl : functional ECO on the routed and filled odc
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $thread_count

read_corner_views
read_db $::env(START_DB)
set ::clock_tree_built 1
read_scenes

set ::env(MIN_ROUTING_LAYER) $signal_layer_min
set ::env(MAX_ROUTING_LAYER) $signal_layer_max
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block      [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set stage_dir  $::env(STAGE_DIR)
file mkdir $stage_dir

# ============================================================================
# Database records
# ============================================================================
# Names as the change list and the reports give them, without the
# database's escapes of bus brackets
proc plain_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc find_instance {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# Master, place and orientation of every cell but fill
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    dict set places [plain_name [$inst getName]] \
      [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Pins of every signal net, so that a later copy shows the nets whose pins
# changed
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

# Length, path count and extent of every routed signal net
proc net_wires {} {
  set wires [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    dict set wires [plain_name [$net getName]] \
      [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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

# Scan chains traced from each scan output back to its scan input, through
# repeaters and the lockup latch: flops from the input on, lockup latches,
# and the distance between consecutive flops in um
proc scan_chains {} {
  global lockup_latch
  set block  [ord::get_db_block]
  set chains [dict create]
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set net [$bterm getNet]
    set flops {}
    set lockups 0
    while {1} {
      if {$net eq "NULL"} {
        error "scan chain $chain: open after [llength $flops] flops"
      }
      if {[lsearch -exact [lmap port [$net getBTerms] {$port getName}] "scan_in\[$chain\]"] >= 0} break
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        error "scan chain $chain: no driver on [$net getName]"
      }
      set master [[$driver getMaster] getName]
      if {[string match sg13g2_sdf* $master]} {
        lappend flops $driver
        set input SCD
      } elseif {$master eq $lockup_latch} {
        incr lockups
        set input D
      } elseif {[regexp {^sg13g2_(buf_|dlygate|inv_)} $master]} {
        set input A
      } else {
        error "scan chain $chain: [$driver getName] ($master) on the chain"
      }
      if {[llength $flops] > 100000} {
        error "scan chain $chain: loop"
      }
      set net [[$driver findITerm $input] getNet]
    }
    set flops [lreverse $flops]
    set wire 0
    set previous ""
    foreach inst $flops {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$previous ne ""} {
        set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
      }
      set previous [list $x $y]
    }
    dict set chains $chain [list [lmap inst $flops {$inst getName}] $lockups [um $wire]]
  }
  return $chains
}

# ============================================================================
# Netlist edits
# ============================================================================
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_iterms {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

proc is_register {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

proc is_sequential {inst} {
  return [regexp {^sg13g2_(.*df|dl[hl]|.*lgcp)} [[$inst getMaster] getName]]
}

# A load that only the scan path uses: a scan flop's SCD, the lockup latch's
# D, or a repeater whose loads are all such, up to the scan outputs
proc scan_only {iterm} {
  global lockup_latch
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin    [[$iterm getMTerm] getName]
  if {$pin eq "SCD" && [string match sg13g2_sdf* $master]} {
    return 1
  }
  if {$pin eq "D" && $master eq $lockup_latch} {
    return 1
  }
  if {![regexp {^sg13g2_(buf_|dlygate|inv_)} $master]} {
    return 0
  }
  foreach output [output_iterms $inst] {
    set net [$output getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {![string match scan_out* [$bterm getName]]} {
        return 0
      }
    }
    foreach load [net_loads $net] {
      if {![scan_only $load]} {
        return 0
      }
    }
  }
  return 1
}

# Net of a leaf or gate output that the change list names
proc source_net {words} {
  global block
  lassign $words kind name pin
  switch $kind {
    gate {
      set net [$block findNet eco_${name}_$pin]
    }
    register - macro {
      set inst [find_instance $name]
      if {$inst eq "NULL"} {
        error "change list: no $kind $name in the database"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_net_[incr ::eco_net_count]]
        $iterm connect $net
      }
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "change list: no connected port $name in the database"
      }
      # The net after the port's input buffer
      set net   [$bterm getNet]
      set loads [net_loads $net]
      if {[llength $loads] == 1 &&
          [string match sg13g2_buf_* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[lindex [output_iterms [[lindex $loads 0] getInst]] 0] getNet]
      }
    }
    default {
      error "change list: unknown source $words"
    }
  }
  if {$net eq "NULL"} {
    error "change list: no net for $words"
  }
  return $net
}

# Disconnects a pin and hands its old net's driver to the sweep
proc detach {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      lappend ::sweep_list [$driver getName]
    }
    $iterm disconnect
  }
}

proc attach {iterm words} {
  detach $iterm
  if {[lindex $words 0] eq "const"} {
    lappend ::tie_loads([lindex $words 1]) $iterm
  } else {
    $iterm connect [source_net $words]
  }
}

proc remove_instance {inst} {
  set name [plain_name [$inst getName]]
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs $net
    } else {
      detach $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  lappend ::removed_cells $name
  puts "removed $name"
}

# Instances that drive nothing are removed, and then their drivers in turn.
# A register whose loads all belong to the scan path is dead as well: those
# loads move to the net on its own SCD, so the chain closes over the gap.
proc sweep {} {
  while {[llength $::sweep_list]} {
    set name [lindex $::sweep_list 0]
    set ::sweep_list [lrange $::sweep_list 1 end]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set outputs [output_iterms $inst]
    if {![llength $outputs]} continue

    set functional 0
    set scan_loads {}
    foreach output $outputs {
      set net [$output getNet]
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[is_sequential $inst] && [string match scan_out* [$bterm getName]]} {
          lappend scan_loads $bterm
        } else {
          incr functional
        }
      }
      foreach load [net_loads $net] {
        if {[is_sequential $inst] && [scan_only $load]} {
          lappend scan_loads $load
        } else {
          incr functional
        }
      }
    }
    if {$functional} continue

    if {[is_sequential $inst]} {
      set plain [plain_name $name]
      if {![is_register $inst] || $plain ni $::eco_removed} {
        error "$plain would be removed, but the change list keeps it"
      }
      set scan_in [[$inst findITerm SCD] getNet]
      if {$scan_in eq "NULL"} {
        error "$plain has no scan input to close its chain over"
      }
      foreach load $scan_loads {
        $load disconnect
        $load connect $scan_in
      }
      lappend ::removed_registers $plain
    }
    remove_instance $inst
  }
}

# ============================================================================
# Placement and routing of changes
# ============================================================================
# New cells start at the centre of their placed loads, so a copied gate
# waits until the gates that it drives have a place. All other cells are
# locked through legalization, so that only the new ones move.
proc legalize {new_cells} {
  set block [ord::get_db_block]
  set waiting $new_cells
  while {[llength $waiting]} {
    set unplaced {}
    foreach name $waiting {
      set inst [find_instance $name]
      if {[$inst getPlacementStatus] ne "NONE"} continue
      set sum_x 0
      set sum_y 0
      set count 0
      foreach output [output_iterms $inst] {
        set net [$output getNet]
        if {$net eq "NULL"} continue
        foreach load [net_loads $net] {
          if {[[$load getInst] getPlacementStatus] eq "NONE"} continue
          lassign [$load getAvgXY] found x y
          if {$found} {
            incr sum_x $x
            incr sum_y $y
            incr count
          }
        }
      }
      if {$count} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
      } else {
        lappend unplaced $name
      }
    }
    if {[llength $unplaced] == [llength $waiting]} {
      error "no placed load to place [lindex $unplaced 0] by"
    }
    set waiting $unplaced
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [plain_name [$inst getName]] ni $new_cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  check_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Nets whose pins changed lose their wires, and are routed again
proc route_changes {pins_before} {
  global signal_layer_min signal_layer_max report_dir
  set block [ord::get_db_block]
  set nets [changed_nets $pins_before [net_pins]]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "nets to route again: [llength $nets]"
  global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

  set violation_file $report_dir/eco_drt_violations.rpt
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
  return $nets
}

# Antenna repair and a new detailed route, at most three times
proc repair_antenna_rounds {} {
  global antenna_diode antenna_margin report_dir
  for {set round 1} {1} {incr round} {
    set violations [check_antennas -report_file $report_dir/eco_antenna.rpt]
    puts "antenna violations: $violations"
    lappend ::antenna_rounds $violations
    if {$violations == 0} {
      return
    }
    if {$round > 3} {
      error "$violations antenna violations after three repairs, see $report_dir/eco_antenna.rpt"
    }
    set pins_before [net_pins]
    set cells_before [dict keys [cell_places]]
    global_route -start_incremental
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    set diodes {}
    foreach name [dict keys [cell_places]] {
      if {$name ni $cells_before} {
        lappend diodes $name
        lappend ::added_cells $name
      }
    }
    legalize $diodes
    lappend ::routed_nets {*}[route_changes $pins_before]
  }
}

# ============================================================================
# Start
# ============================================================================
# Timing of the start from its own extraction
read_parasitics [file rootname $::env(START_DB)].spef
set start_timing [scene_slack]
set start_cells  [cell_places]
set start_wires  [net_wires]
set start_chains [scan_chains]

# ============================================================================
# Global route
# ============================================================================
remove_fillers
set start_pins [net_pins]

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ============================================================================
# Changes
# ============================================================================
set sweep_list        {}
set removed_cells     {}
set removed_registers {}
set added_cells       {}
set routed_nets       {}
set antenna_rounds    {}
set eco_removed       {}
array set tie_loads   {}

set change_file [open $::env(CHANGE_LIST)]
set edits {}
foreach line [split [read $change_file] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words]} {
    lappend edits $words
  }
}
close $change_file

# Copied gates first, then their inputs, then the register pins
foreach words $edits {
  lassign $words kind name master
  switch $kind {
    remove {
      if {[find_instance $name] eq "NULL"} {
        error "change list: no register $name to remove"
      }
      lappend eco_removed $name
    }
    gate {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_$name]
      foreach output [output_iterms $inst] {
        set pin [[$output getMTerm] getName]
        $output connect [odb::dbNet_create $block eco_${name}_$pin]
      }
      lappend added_cells eco_$name
      puts "added eco_$name ($master)"
    }
  }
}
foreach words $edits {
  lassign $words kind name pin
  switch $kind {
    input {
      attach [[$block findInst eco_$name] findITerm $pin] [lrange $words 3 end]
    }
    pin {
      set inst [find_instance $name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "change list: no pin $name/$pin in the database"
      }
      attach [$inst findITerm $pin] [lrange $words 3 end]
    }
    remove - gate {}
    default {
      error "change list: cannot read '$words'"
    }
  }
}

# Constant pins get new ties, each with up to eight loads that lie close
# together, kept from repair as at placement
set tie_count 0
foreach value {0 1} tie [list $tie_low $tie_high] {
  if {![info exists tie_loads($value)]} continue
  lassign $tie tie_master tie_port
  set loads {}
  foreach iterm $tie_loads($value) {
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
  }
  while {[llength $loads]} {
    set loads [lsort -integer -index 1 $loads]
    lassign [lindex $loads 0] seed seed_x seed_y
    set ranked {}
    foreach load $loads {
      lassign $load iterm x y
      lappend ranked [list $load [expr {abs($x - $seed_x) + abs($y - $seed_y)}]]
    }
    set ranked [lsort -integer -index 1 $ranked]
    set group {}
    foreach item [lrange $ranked 0 7] {
      lappend group [lindex $item 0]
    }
    set loads {}
    foreach item [lrange $ranked 8 end] {
      lappend loads [lindex $item 0]
    }

    incr tie_count
    set name eco_tie_$tie_count
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] $name]
    set net  [odb::dbNet_create $block eco_tie_net_$tie_count]
    [$inst findITerm $tie_port] connect $net
    foreach load $group {
      [lindex $load 0] connect $net
    }
    $inst setDoNotTouch 1
    lappend added_cells $name
    puts "added $name ($tie_master, [llength $group] loads)"
  }
}

# ============================================================================
# Dead logic
# ============================================================================
sweep
if {[lsort $removed_registers] ne [lsort $eco_removed]} {
  error "registers removed: [lsort $removed_registers], the change list: [lsort $eco_removed]"
}
puts "cells added: [llength $added_cells], removed: [llength $removed_cells]"

# Every chain as before, but for the removed registers
set chains      [scan_chains]
set chain_notes {}
dict for {chain entry} $start_chains {
  lassign $entry flops lockups
  set kept {}
  foreach name $flops {
    if {[plain_name $name] ni $removed_registers} {
      lappend kept $name
    }
  }
  if {![dict exists $chains $chain] || [lrange [dict get $chains $chain] 0 1] ne [list $kept $lockups]} {
    error "scan chain $chain changed beyond the removed registers"
  }
  set shorter [expr {[llength $flops] - [llength $kept]}]
  if {$shorter} {
    lappend chain_notes "chain $chain [llength $flops] -> [llength $kept] flops"
  }
}
puts "scan chains shortened: $chain_notes"

set report [open $stage_dir/scan_chains.rpt w]
puts $report [format "%-6s %6s %7s %10s  %-s" chain flops lockup "wire um" "first / last"]
set total 0
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] flops lockups wire
  puts $report [format "%-6d %6d %7d %10.0f  %s / %s" $chain [llength $flops] $lockups $wire \
    [lindex $flops 0] [lindex $flops end]]
  incr total [llength $flops]
}
puts $report [format "%-6s %6d" total $total]
close $report

# ============================================================================
# Placement of new cells
# ============================================================================
legalize $added_cells
dict for {name place} $start_cells {
  set inst [find_instance $name]
  if {$inst eq "NULL"} continue
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $place 1 end]} {
    error "$name moved in legalization"
  }
}

# ============================================================================
# Routing
# ============================================================================
lappend routed_nets {*}[route_changes $start_pins]
repair_antenna_rounds

# ============================================================================
# Timing
# ============================================================================
# Extraction reaches timing through a written and reread SPEF
proc time_layout {file_name} {
  global rc_rules
  extract_parasitics -ext_model_file $rc_rules
  write_spef $file_name
  read_parasitics $file_name
}

# Worst slack on the pins of the nets that the ECO touched
proc touched_slack {names} {
  set worst [dict create setup 1e30 hold 1e30]
  foreach name $names {
    set net [get_nets -quiet $name]
    if {$net eq ""} continue
    foreach pin [get_pins -quiet -of_objects $net] {
      foreach {side property} {setup slack_max hold slack_min} {
        set slack [get_property $pin $property]
        if {[string is double -strict $slack] && $slack < [dict get $worst $side]} {
          dict set worst $side $slack
        }
      }
    }
  }
  return $worst
}

time_layout $stage_dir/eco_routed.spef
report_scene_slack $report_dir/eco_slack.rpt
check_constrained
set touched [touched_slack [lsort -unique $routed_nets]]
puts "worst slack on touched nets: setup [dict get $touched setup], hold [dict get $touched hold]"

# Timing is repaired only where the change made a path fail
set repaired 0
if {[dict get $touched setup] < 0 || [dict get $touched hold] < 0} {
  set repaired 1
  set pins_before  [net_pins]
  set cells_before [cell_places]
  global_route -start_incremental
  estimate_parasitics -global_routing
  if {[dict get $touched setup] < 0} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {[dict get $touched hold] < 0} {
    repair_timing -hold -hold_margin $hold_margin
  }
  # Resized cells may have to move as well as the new buffers
  set movable {}
  dict for {name place} [cell_places] {
    if {![dict exists $cells_before $name]} {
      lappend movable $name
      lappend added_cells $name
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $place 0]} {
      lappend movable $name
    }
  }
  legalize $movable
  lappend routed_nets {*}[route_changes $pins_before]
  repair_antenna_rounds
  time_layout $stage_dir/eco_routed.spef
  report_scene_slack $report_dir/eco_slack.rpt
  set touched [touched_slack [lsort -unique $routed_nets]]
}
set eco_timing [scene_slack]

# ============================================================================
# Fill and checks
# ============================================================================
filler_placement $fill_cells
global_connect
check_placement

check_supplies
check_macros
check_power_grid -net VDD
check_power_grid -net VSS

drt::check_drc -output_file $report_dir/eco_drc.rpt
set markers [regexp -all -line {^\s*violation type} [exec cat $report_dir/eco_drc.rpt]]
puts "design rule markers: $markers"
if {$markers > 0} {
  error "$markers design rule markers after fill, see $report_dir/eco_drc.rpt"
}

set antenna_violations [check_antennas -report_file $report_dir/eco_antenna.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations after fill, see $report_dir/eco_antenna.rpt"
}

# ============================================================================
# ECO report
# ============================================================================
set end_cells [cell_places]
set end_wires [net_wires]
set resized {}
set moved   {}
dict for {name place} $start_cells {
  if {![dict exists $end_cells $name]} continue
  set end_place [dict get $end_cells $name]
  if {[lindex $end_place 0] ne [lindex $place 0]} {
    lappend resized $name
  }
  if {[lrange $end_place 1 end] ne [lrange $place 1 end]} {
    lappend moved $name
  }
}
set rerouted   {}
set neighbours {}
set routed_nets [lsort -unique $routed_nets]
dict for {name wire} $start_wires {
  if {[dict exists $end_wires $name] && [dict get $end_wires $name] ne $wire} {
    lappend rerouted $name
    if {$name ni $routed_nets} {
      lappend neighbours $name
    }
  }
}
set nets_removed 0
foreach name [dict keys $start_wires] {
  if {![dict exists $end_wires $name]} {
    incr nets_removed
  }
}
set nets_added 0
foreach name [dict keys $end_wires] {
  if {![dict exists $start_wires $name]} {
    incr nets_added
  }
}

set report [open $report_dir/eco_report.rpt w]
puts $report "ECO of [file normalize $::env(START_DB)]"
puts $report "change list [file normalize $::env(CHANGE_LIST)]\n"
puts $report [format "%-28s %8d" "cells added" [llength $added_cells]]
puts $report [format "%-28s %8d" "cells removed" [llength $removed_cells]]
puts $report [format "%-28s %8d" "  of them registers" [llength $removed_registers]]
puts $report [format "%-28s %8d" "cells resized" [llength $resized]]
puts $report [format "%-28s %8d" "cells moved" [llength $moved]]
puts $report [format "%-28s %8d" "nets rerouted" [llength $rerouted]]
puts $report [format "%-28s %8d" "nets removed" $nets_removed]
puts $report [format "%-28s %8d" "nets added" $nets_added]
puts $report [format "%-28s %8d" "nets with new pins" [llength $routed_nets]]
puts $report [format "%-28s %8d" "nets rerouted, pins kept" [llength $neighbours]]
puts $report [format "%-28s %8s" "antenna violations" [join $antenna_rounds " -> "]]
puts $report [format "%-28s %8s" "scan chains shortened" [join $chain_notes ", "]]
puts $report [format "%-28s %8s" "timing repaired" [expr {$repaired ? "yes" : "no"}]]
puts $report [format "%-28s %8.3f" "touched nets setup ns" [dict get $touched setup]]
puts $report [format "%-28s %8.3f" "touched nets hold ns" [dict get $touched hold]]

puts $report "\nWorst slack in ns, start and ECO"
puts $report [format "%-12s %10s %10s %10s %10s" scene "setup" "" "hold" ""]
puts $report [format "%-12s %10s %10s %10s %10s" "" start eco start eco]
dict for {scene slack} $start_timing {
  puts $report [format "%-12s %10.3f %10.3f %10.3f %10.3f" $scene \
    [dict get $slack setup] [dict get $eco_timing $scene setup] \
    [dict get $slack hold] [dict get $eco_timing $scene hold]]
}
foreach {title names} [list "Cells added" $added_cells "Cells removed" $removed_cells \
                            "Cells resized" $resized "Cells moved" $moved \
                            "Nets rerouted" [lsort $rerouted] \
                            "Nets rerouted with their pins kept" [lsort $neighbours]] {
  puts $report "\n$title"
  foreach name $names {
    puts $report "  $name"
  }
}
close $report
puts [exec cat $report_dir/eco_report.rpt]

report_cell_counts $report_dir/eco_cells.rpt
report_design_area

# ============================================================================
# Output
# ============================================================================
# The netlist leaves the fill cells out
write_db      $stage_dir/odc.odb
write_def     $stage_dir/odc.def
write_verilog -remove_cells $fill_cells $stage_dir/odc.v
write_sdc     $stage_dir/odc.sdc

# Parasitics after the database and DEF, as at the final stage
extract_parasitics -ext_model_file $rc_rules
write_spef $stage_dir/odc.spef
file delete $stage_dir/eco_routed.spef
