# ============================================================================
# place.tcl : placement, scan stitching and repair of odc
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count

read_timing_views
read_db $::env(STAGE_IN)/odc.odb
read_constraints $::env(SDC_FILE)

# The kit's wire values read the routing range from the environment
set ::env(MIN_ROUTING_LAYER) $signal_layer_min
set ::env(MAX_ROUTING_LAYER) $signal_layer_max
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# ============================================================================
# Tie cells
# ============================================================================
# Synthesis leaves one tie cell of each kind for every constant pin. Before
# placement each tie is given at most eight loads, the Liberty fanout limit,
# taken in order along each memory's pin row, so that a group spans a short
# stretch of the edge. One tie per load would add about 900 cells that serve
# no function, and a placement with the whole net would buffer it instead.
set block      [ord::get_db_block]
set tie_fanout 8
set tie_count  0
foreach tie [list $tie_low $tie_high] {
  lassign $tie tie_master tie_port
  set master [[ord::get_db] findMaster $tie_master]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} {
      continue
    }
    set net [[$inst findITerm $tie_port] getNet]
    if {$net eq "NULL"} {
      continue
    }

    # Loads sorted by owner, then by pin position (the sort is stable)
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [[$iterm getInst] getName] $x $iterm]
    }
    if {$loads eq ""} {
      continue
    }
    set loads [lsort -index 1 -integer $loads]
    set loads [lsort -index 0 $loads]

    # Groups of up to eight, the first kept on the original cell. Each group
    # is kept from repair, which would split it into one tie per load again.
    for {set first 0} {$first < [llength $loads]} {incr first $tie_fanout} {
      if {$first == 0} {
        set group_inst $inst
      } else {
        incr tie_count
        set group_net  [odb::dbNet_create $block "tie_net_$tie_count"]
        set group_inst [odb::dbInst_create $block $master "tie_cell_$tie_count"]
        [$group_inst findITerm $tie_port] connect $group_net
      }
      set group [lrange $loads $first [expr {$first + $tie_fanout - 1}]]
      foreach load $group {
        set iterm [lindex $load 2]
        if {$first > 0} {
          $iterm disconnect
          $iterm connect $group_net
        }
      }
      $group_inst setDoNotTouch 1
    }
  }
}
puts "tie cells added: $tie_count"

# ============================================================================
# Global placement
# ============================================================================
# Where the settings ask for capture registers at the memory pins, the
# memory output nets are kept from the placer's repair first, and the
# registers are moved after it, before the chains are ordered by place
set capture [expr {[info exists capture_at_pins] && $capture_at_pins}]
if {$capture} {
  source $::env(CAPTURE_SCRIPT)
  capture_hold_nets
}

global_placement -timing_driven -density $place_density -random_seed $place_seed

if {$capture} {
  capture_move_registers $::env(REPORT_DIR)/capture_registers.rpt
}

# ============================================================================
# Scan chains
# ============================================================================
source [file join [file dirname [info script]] scan_stitch.tcl]

# ============================================================================
# Spare cells
# ============================================================================
# After the chains, so that no spare flop joins one
if {[llength $spare_cells]} {
  source [file join [file dirname [info script]] spares.tcl]
}

# ============================================================================
# Port buffers, legalization and repair
# ============================================================================
# Every port that switches gets its own buffer, scan outputs included. The
# command passes over ports under case analysis, so those get theirs here;
# clock ports get theirs from the clock tree.
buffer_ports

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  set net  [[[ord::get_db_block] findBTerm $name] getNet]
  if {$name in $clock_ports || $net eq "NULL"} continue
  set loads [$net getITerms]
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [$first getName]]} continue
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
    -buffer_name port_buffer -net_name port_net
}

# Port nets kept from repair where the settings ask, so that no repair
# takes a port's buffer out again
if {[info exists hold_port_nets] && $hold_port_nets} {
  set held 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] ne "SIGNAL"} continue
    $net setDoNotTouch 1
    incr held
  }
  puts "port nets kept from repair: $held"
}
detailed_placement

# Revision tie pairs held side by side, where the build names the step
if {[info exists ::env(REVISION_TIE_SCRIPT)] && $::env(REVISION_TIE_SCRIPT) ne ""} {
  source $::env(REVISION_TIE_SCRIPT)
}

# Scan enable and test mode are held by case analysis in the functional mode,
# yet still need a buffer tree for their thousands of loads
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# ============================================================================
# Checks
# ============================================================================
global_connect
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
check_macros

estimate_parasitics -placement
check_constrained

# ============================================================================
# Reports and output
# ============================================================================
report_cell_counts $::env(REPORT_DIR)/place_cells.rpt
report_design_area

save_stage $::env(STAGE_DIR)
