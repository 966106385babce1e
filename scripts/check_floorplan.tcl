# ============================================================================
# check_floorplan.tcl : odc layout against floorplan and scan targets
# ============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach memory $memories {
  read_lef $sram_dir/lef/$memory.lef
}
read_def $::env(DEF_FILE)

# The floorplan's DEF answers for the starting utilization, the placed one
# for cells, grid and scan as well
set stage $::env(STAGE)
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tolerance  [expr {$row_height}]
set results {}
set failures 0

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc verdict {item passed detail} {
  global results failures
  lappend results [format "%-4s %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr failures
  }
}

# ============================================================================
# Utilization
# ============================================================================
# Cells plus memories over the core, as the layout's utilization figure
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area   [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target      [expr {100.0 * $core_utilization}]
if {$stage eq "floorplan"} {
  verdict utilization [expr {abs($utilization - $target) <= 3.0}] \
    [format "%.1f %% of the core (target %.0f +- 3)" $utilization $target]
} else {
  verdict utilization [expr {$utilization <= $target + 15.0}] \
    [format "%.1f %% of the core after scan and repair (at most %.0f)" $utilization [expr {$target + 15.0}]]
}

# ============================================================================
# Outline
# ============================================================================
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict outline [expr {abs($aspect - $core_aspect) <= 0.05}] \
  [format "core %.1f x %.1f um, %.2f:1 (target %.2f:1)" [um [$core dx]] [um [$core dy]] $aspect $core_aspect]

# ============================================================================
# Memories
# ============================================================================
# Orientation, side of the die and the edge or back that each one stands on
set plan {
  u_strip0 R0 west
  u_strip1 MX west
  u_avg    R0 west
  u_tot_i  R0 east
  u_tot_q  MX east
}
set found [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set found [lindex [split [$inst getName] ./] 0] $inst
  }
}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach {role orientation half} $plan {
  if {![dict exists $found $role]} {
    verdict "memory $role" 0 "missing"
    continue
  }
  set inst [dict get $found $role]
  set box  [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set side [expr {$centre < $middle ? "west" : "east"}]
  set passed [expr {[$inst getOrient] eq $orientation && $side eq $half}]
  verdict "memory $role" $passed "[$inst getOrient] in the $side half (plan: $orientation, $half)"
}

proc box_of {role} {
  global found
  return [[dict get $found $role] getBBox]
}

if {[dict size $found] == 5} {
  # Strips face each other with strip 0 above; averages and totals I stand
  # against the north edge, strip 1 against the south edge
  set facing [expr {[[box_of u_strip0] yMin] > [[box_of u_strip1] yMax] &&
                    [[box_of u_tot_i] yMin] > [[box_of u_tot_q] yMax] &&
                    [[box_of u_avg] yMin] > [[box_of u_strip0] yMax]}]
  verdict "memory stacking" $facing "strip 0 over strip 1, totals I over Q, averages on top"
  set backs [expr {[[box_of u_strip1] yMin] - [$core yMin] < $tolerance &&
                   [$core yMax] - [[box_of u_avg] yMax] < $tolerance &&
                   [$core yMax] - [[box_of u_tot_i] yMax] < $tolerance}]
  verdict "memory backs" $backs "strip 1 on the south edge, averages and totals I on the north edge"
}

# Keep-outs: a placement blockage covers each memory with its halo, where the
# core leaves room for one, and no standard cell stands inside
set halo [ord::microns_to_dbu $macro_halo]
foreach {role orientation half} $plan {
  if {![dict exists $found $role]} continue
  set box [box_of $role]
  set need [list \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
  set covered 0
  foreach blockage [$block getBlockages] {
    set keep [$blockage getBBox]
    if {[$keep xMin] <= [lindex $need 0] && [$keep yMin] <= [lindex $need 1] &&
        [$keep xMax] >= [lindex $need 2] && [$keep yMax] >= [lindex $need 3]} {
      set covered 1
    }
  }
  verdict "keep-out $role" $covered [format "%.0f um placement blockage round the memory" $macro_halo]
}
# Cells stand legally only after placement
if {$stage ne "floorplan"} {
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach blockage [$block getBlockages] {
      set keep [$blockage getBBox]
      if {[$box xMin] < [$keep xMax] && [$keep xMin] < [$box xMax] &&
          [$box yMin] < [$keep yMax] && [$keep yMin] < [$box yMax]} {
        incr intruders
      }
    }
  }
  verdict "keep-out cells" [expr {$intruders == 0}] "$intruders standard cells inside a keep-out"
}

# ============================================================================
# Pins
# ============================================================================
set sides {
  tx_in_*     west
  tx_out_*    east
  res_in_*    south
  gain_*      north
  reg_*       north
  core_clk    north
  cfg_clk     north
  core_rst_n  north
  cfg_rst_n   north
  scan_*      north
  test_mode   north
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set at ""
      if {[$box xMin] <= [$die xMin]} { set at west }
      if {[$box xMax] >= [$die xMax]} { set at east }
      if {[$box yMin] <= [$die yMin]} { set at south }
      if {[$box yMax] >= [$die yMax]} { set at north }
      if {$at ne $wanted} {
        lappend misplaced "$name ($at, not $wanted)"
      }
      incr counted
    }
  }
}
verdict "pin sides" [expr {[llength $misplaced] == 0}] \
  "$counted signal pins, [llength $misplaced] off their edge [lrange $misplaced 0 3]"

# ============================================================================
# Layers
# ============================================================================
# Signal routing range of the flow, and no supply wire or pin on TopMetal2
set tech [ord::get_db_tech]
set low  [[$tech findLayer $signal_layer_min] getRoutingLevel]
set high [[$tech findLayer $signal_layer_max] getRoutingLevel]
set top_signal [[$tech findLayer Metal5] getRoutingLevel]
verdict "signal layers" [expr {$low >= 1 && $high <= $top_signal}] \
  "$signal_layer_min to $signal_layer_max (allowed Metal1 to Metal5)"

set top_shapes 0
set supply_pins 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
        incr top_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal2"} {
        incr top_shapes
      }
      if {[$bterm getSigType] in {POWER GROUND} && $layer eq $strap_layer} {
        incr supply_pins
      }
    }
  }
}
verdict "TopMetal2 free" [expr {$top_shapes == 0}] "$top_shapes shapes on TopMetal2"
# The grid comes after the floorplan
if {$stage ne "floorplan"} {
  verdict "supply pins" [expr {$supply_pins > 0}] "$supply_pins VDD and VSS pins on $strap_layer"
}

# ============================================================================
# Scan chains
# ============================================================================
# Each chain is followed from scan_in[i] through scan data pins, lockup
# latches and the buffers that repair put between them, to scan_out[i]
proc scan_sinks {net} {
  global lockup_latch
  set sinks {}
  set ports {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue head]
    lassign $head net inverted
    foreach bterm [$net getBTerms] {
      lappend ports [list [$bterm getName] $inverted]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      set cell [[$inst getMaster] getName]
      if {$pin eq "SCD" || ($cell eq $lockup_latch && $pin eq "D")} {
        lappend sinks [list $inst $inverted]
      } elseif {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} {
        lappend queue [list [[$inst findITerm X] getNet] $inverted]
      } elseif {[string match sg13g2_inv_* $cell]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  return [list $sinks $ports]
}

if {$stage ne "floorplan"} {
  # Spare flops stay out of the chains until a metal-only fix uses one
  set scan_total 0
  set spare_flops 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
    } else {
      incr scan_total
    }
  }
  set lengths {}
  set visited [dict create]
  set broken {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set in_port  [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL"} {
      lappend broken "chain $chain has no ports"
      continue
    }
    set net [$in_port getNet]
    set length 0
    set last ""
    while {1} {
      lassign [scan_sinks $net] sinks ports
      if {[lsearch -exact -index 0 $ports "scan_out\[$chain\]"] >= 0} {
        if {[lindex [lsearch -inline -exact -index 0 $ports "scan_out\[$chain\]"] 1]} {
          lappend broken "chain $chain inverts before its output"
        }
        break
      }
      if {[llength $sinks] != 1} {
        lappend broken "chain $chain forks or stops after $length flops"
        break
      }
      lassign [lindex $sinks 0] inst inverted
      if {$inverted} {
        lappend broken "chain $chain inverts at [$inst getName]"
      }
      if {[dict exists $visited [$inst getName]]} {
        lappend broken "chain $chain meets [$inst getName] twice"
        break
      }
      dict set visited [$inst getName] $chain
      if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr length
        set last $inst
      }
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} {
        lappend broken "chain $chain stops at [$inst getName]"
        break
      }
    }
    lappend lengths $length
    if {$last ne "" && [string match $sync_first_stage [$last getName]]} {
      lappend broken "chain $chain ends on a synchronizer's first stage"
    }
  }
  set stitched [tcl::mathop::+ 0 {*}$lengths]
  verdict "scan chains" [expr {[llength $lengths] == $scan_chains && [llength $broken] == 0}] \
    "[llength $lengths] of $scan_chains traced from scan_in to scan_out [lrange $broken 0 2]"
  if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    verdict "scan balance" [expr {$spread <= 2}] "lengths $lengths, spread $spread (at most 2)"
  }
  verdict "scan coverage" [expr {$stitched == $scan_total && $scan_total > 0}] \
    "$stitched of $scan_total scan flops in a chain, $spare_flops spare flops left out"
  set plain 0
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_*df* $cell] && ![string match sg13g2_sdf* $cell]} {
      incr plain
    }
  }
  verdict "scan flops" [expr {$plain == 0}] "$plain flops without scan"
}

# ============================================================================
# Verdict
# ============================================================================
set report [open $::env(REPORT_FILE) w]
puts $report "[file tail $::env(DEF_FILE)] ($stage)"
foreach line $results {
  puts $report $line
}
puts $report "[expr {[llength $results] - $failures}] passed, $failures failed"
close $report
puts [join $results \n]
puts "[expr {[llength $results] - $failures}] passed, $failures failed"
if {$failures} {
  error "$::env(DEF_FILE): $failures checks failed"
}
