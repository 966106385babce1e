# ============================================================================
# floorplan.tcl : die, memories, keep-outs, rows and pins of odc
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count

# ============================================================================
# Design
# ============================================================================
read_lef $tech_lef
read_lef $cell_lef
foreach memory $memories {
  read_lef $sram_dir/lef/$memory.lef
}
read_timing_views
read_verilog $::env(NETLIST)
link_design odc
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]
set site_width 0.48
set row_height 3.78

# ============================================================================
# Memory plan
# ============================================================================
# West half: the FFT strips face each other across the butterfly band, with
# strip 0 above in R0 and strip 1 below in MX, so bit k of both strips lines
# up. The averages memory lies along the north edge, pins facing south onto
# the growth logic. East half: the totals memories face each other across the
# drain engine and estimator, I above against the north edge and Q below,
# with the lanes further south by the residual pins. Every memory's pins are
# on its bottom edge in R0.
set macros [find_macros]
foreach role {u_strip0 u_strip1 u_avg u_tot_i u_tot_q} {
  if {![dict exists $macros $role]} {
    error "memory $role not found in the netlist"
  }
  set master [[dict get $macros $role] getMaster]
  set size($role) [list [um [$master getWidth]] [um [$master getHeight]]]
}
lassign $size(u_strip0) strip_width strip_height
lassign $size(u_avg)    avg_width   avg_height
lassign $size(u_tot_i)  tot_width   tot_height

# Places in core coordinates {role x y orientation}. Heights snap down onto
# the rows, so a memory against the north edge stands a fraction of a row off
# it. The totals are centred in the east half, leaving the east edge to the
# probe and output registers and the centre north to the register file, gain
# controller and clock entry.
proc memory_places {core_width core_height} {
  global strip_height avg_width avg_height tot_width tot_height
  global butterfly_band drain_band macro_halo row_height site_width
  set butterfly_gap [snap_down [expr {$butterfly_band * $core_height}] $row_height]
  set drain_gap     [snap_down [expr {$drain_band * $core_height}] $row_height]
  set strip0_y [snap_down [expr {$strip_height + $butterfly_gap}] $row_height]
  set avg_y    [snap_down [expr {$core_height - $avg_height}] $row_height]
  set tot_i_y  [snap_down [expr {$core_height - $tot_height}] $row_height]
  set tot_q_y  [snap_down [expr {$tot_i_y - $drain_gap - $tot_height}] $row_height]
  set tot_x    [snap_down [expr {0.75 * $core_width - $tot_width / 2}] $site_width]
  set centre_min [expr {$avg_width + 2 * $macro_halo + 100.0}]
  if {$tot_x < $centre_min} {
    set tot_x [snap_down [expr {$centre_min + $site_width}] $site_width]
  }
  return [list \
    u_strip1 0.0    0.0       MX \
    u_strip0 0.0    $strip0_y R0 \
    u_avg    0.0    $avg_y    R0 \
    u_tot_i  $tot_x $tot_i_y  R0 \
    u_tot_q  $tot_x $tot_q_y  MX]
}

# Keep-out boxes in core coordinates: each memory grown by the halo, cut at
# the core's edge
proc keep_out_boxes {places core_width core_height} {
  global size macro_halo
  set boxes {}
  foreach {role x y orientation} $places {
    lassign $size($role) width height
    lappend boxes $role [list \
      [expr {max($x - $macro_halo, 0.0)}] [expr {max($y - $macro_halo, 0.0)}] \
      [expr {min($x + $width + $macro_halo, $core_width)}] [expr {min($y + $height + $macro_halo, $core_height)}]]
  }
  return $boxes
}

# ============================================================================
# Core size
# ============================================================================
# The starting utilization counts the synthesized cells and the memories
# over the core, as the layout's own utilization figure does later; the
# keep-outs are free area that the placer may not use.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

set macro_area 0.0
foreach role [dict keys $macros] {
  lassign $size($role) width height
  set macro_area [expr {$macro_area + $width * $height}]
}

set margin_x [expr {ceil($core_margin / $site_width - 1e-6) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height - 1e-6) * $row_height}]

# A later release keeps an earlier one's die, and with it the core, the
# memory places and the pins; INTERFACE_FILE names the die and pins to keep
set interface_pins {}
if {[info exists ::env(INTERFACE_FILE)] && $::env(INTERFACE_FILE) ne ""} {
  source $::env(INTERFACE_FILE)
  lassign $interface_die kept_width kept_height
  set core_width  [expr {round(($kept_width - 2 * $margin_x) / $site_width) * $site_width}]
  set core_height [expr {round(($kept_height - 2 * $margin_y) / $row_height) * $row_height}]
  if {abs($core_width + 2 * $margin_x - $kept_width) > 0.001
      || abs($core_height + 2 * $margin_y - $kept_height) > 0.001} {
    error "the die $kept_width x $kept_height is not whole sites and rows around the core"
  }
} else {
  set core_area   [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_height [snap_down [expr {sqrt($core_area / $core_aspect)}] $row_height]
  set core_width  [snap_down [expr {$core_area / $core_height}] $site_width]
}
set places [memory_places $core_width $core_height]

set keep_out_area 0.0
foreach {role box} [keep_out_boxes $places $core_width $core_height] {
  lassign $box x0 y0 x1 y1
  set keep_out_area [expr {$keep_out_area + ($x1 - $x0) * ($y1 - $y0)}]
}

set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site      $site

# Tracks on the cells' own grid, so that pins and rows line up
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

set_routing_layers -signal $signal_layer_min-$signal_layer_max

# ============================================================================
# Memories and keep-outs
# ============================================================================
set core   [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]

# Every place is a whole number of sites and rows from the core's corner,
# which itself lies on the Metal2 track grid, so the memories' pins meet the
# tracks as well as their own pitch allows
foreach {role x y orientation} $places {
  set inst [dict get $macros $role]
  place_macro -macro_name [$inst getName] \
    -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
check_macros

foreach {role box} [keep_out_boxes $places $core_width $core_height] {
  lassign $box x0 y0 x1 y1
  odb::dbBlockage_create $block \
    [dbu [expr {$core_x + $x0}]] [dbu [expr {$core_y + $y0}]] \
    [dbu [expr {$core_x + $x1}]] [dbu [expr {$core_y + $y1}]]
}

# Rows under memory and keep-out go, and so do row pieces too short for use.
# The kit has no well-tap cell, so cutting is all that this step does.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 20

# ============================================================================
# Pins
# ============================================================================
# Each interface sits on the edge that faces its partner. North pins keep to
# the gaps beside the memories that stand against the north edge, since no
# vertical wire crosses a memory, and the clock entry point is the middle of
# the centre gap.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {![llength $names]} {
    error "no port matches $patterns"
  }
  return $names
}

set west_ports  [port_names {tx_in_*}]
set east_ports  [port_names {tx_out_*}]
set south_ports [port_names {res_in_*}]
set clock_ports [port_names {core_clk cfg_clk core_rst_n cfg_rst_n}]
set north_ports [port_names {gain_* reg_* scan_en test_mode scan_in* scan_out*}]

set place_of [dict create]
foreach {role x y orientation} $places {
  dict set place_of $role [list $x $y]
}
lassign [dict get $place_of u_strip0] strip0_x strip0_y
lassign [dict get $place_of u_tot_i] tot_x tot_y

set west_low   [expr {$core_y + $strip_height + $macro_halo}]
set west_high  [expr {$core_y + $strip0_y - $macro_halo}]
set south_low  [expr {$core_x + $core_width / 2}]
set gap_low    [expr {$core_x + $avg_width + $macro_halo}]
set gap_high   [expr {$core_x + $tot_x - $macro_halo}]
set gap_middle [expr {($gap_low + $gap_high) / 2}]
set east_low   [expr {$core_x + $tot_x + $tot_width + $macro_halo}]

# The derivative keeps release 1.4's ports on their edges and in their order.
# Each group of pins moves with the feature it faces: west and east pins with
# the butterfly band, south pins with the core's middle, and the two north
# groups with the centre gap and with the totals memory's east side.
set ordered_pins {}
if {[info exists ::env(PIN_ORDER_FILE)] && $::env(PIN_ORDER_FILE) ne ""} {
  source $::env(PIN_ORDER_FILE)
  lassign $interface_die old_die_width old_die_height
  set old_core_width  [expr {$old_die_width - 2 * $margin_x}]
  set old_core_height [expr {$old_die_height - 2 * $margin_y}]

  # Release 1.4's strips are the 256-word macro
  set old_strip_height $strip_reference_height
  set new_strip_height $strip_height
  set strip_height $old_strip_height
  set old_places [memory_places $old_core_width $old_core_height]
  set strip_height $new_strip_height
  foreach {role x y orientation} $old_places {
    dict set old_place_of $role [list $x $y]
  }
  foreach {role x y orientation} $places {
    dict set new_place_of $role [list $x $y]
  }

  # Anchors in die coordinates: band middle, core middle, gap middle, east of the totals
  proc pin_anchors {place_of core_width strip_height} {
    global margin_x margin_y avg_width tot_width macro_halo
    lassign [dict get $place_of u_strip0] strip0_x strip0_y
    lassign [dict get $place_of u_tot_i] tot_x tot_y
    return [dict create \
      band   [expr {$margin_y + ($strip_height + $strip0_y) / 2}] \
      middle [expr {$margin_x + $core_width / 2}] \
      gap    [expr {$margin_x + ($avg_width + $tot_x) / 2}] \
      east   [expr {$margin_x + $tot_x + $tot_width + $macro_halo}] \
      gap_high [expr {$margin_x + $tot_x - $macro_halo}]]
  }
  set old_anchor [pin_anchors $old_place_of $old_core_width $old_strip_height]
  set new_anchor [pin_anchors $new_place_of $core_width $strip_height]
  proc pin_shift {name step} {
    upvar old_anchor old_anchor new_anchor new_anchor
    set shift [expr {[dict get $new_anchor $name] - [dict get $old_anchor $name]}]
    return [expr {round($shift / $step) * $step}]
  }

  foreach pin $interface_pins {
    lassign $pin name layer x y width height
    if {abs($y - $old_die_height) < 1.0} {
      if {$x < [dict get $old_anchor gap_high]} {
        set x [expr {$x + [pin_shift gap $site_width]}]
      } else {
        set x [expr {$x + [pin_shift east $site_width]}]
      }
      set y [expr {$die_height - $height / 2}]
    } elseif {$y < 1.0} {
      set x [expr {$x + [pin_shift middle $site_width]}]
    } elseif {$x < 1.0} {
      set y [expr {$y + [pin_shift band 0.42]}]
    } else {
      set x [expr {$die_width - $width / 2}]
      set y [expr {$y + [pin_shift band 0.42]}]
    }
    lappend ordered_pins [list $name $layer $x $y $width $height]
  }
}

if {[llength $ordered_pins]} {
  set kept {}
  foreach pin $ordered_pins {
    lassign $pin name layer x y width height
    if {$x < 0 || $y < 0 || $x > $die_width || $y > $die_height} {
      error "pin $name falls off the die at $x $y"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    lappend kept $name
  }
  set ports [lsort [concat $west_ports $east_ports $south_ports $clock_ports $north_ports]]
  if {$ports ne [lsort $kept]} {
    error "the ordered pins are not the design's ports"
  }
} elseif {[llength $interface_pins]} {
  set kept {}
  foreach pin $interface_pins {
    lassign $pin name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    lappend kept $name
  }
  set ports [lsort [concat $west_ports $east_ports $south_ports $clock_ports $north_ports]]
  if {$ports ne [lsort $kept]} {
    error "the kept pins are not the design's ports"
  }
} else {
  set_io_pin_constraint -pin_names $west_ports  -region left:$west_low-$west_high
  set_io_pin_constraint -pin_names $east_ports  -region right:*
  set_io_pin_constraint -pin_names $south_ports -region bottom:$south_low-$die_width
  set_io_pin_constraint -pin_names $clock_ports \
    -region top:[expr {$gap_middle - $clock_entry_span / 2}]-[expr {$gap_middle + $clock_entry_span / 2}]
  set_io_pin_constraint -pin_names $north_ports -region top:$gap_low-$die_width

  place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver \
    -exclude top:0-$gap_low \
    -exclude top:$gap_high-$east_low
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}

# ============================================================================
# Reports and output
# ============================================================================
report_cell_counts $::env(REPORT_DIR)/floorplan_cells.rpt

set macro_area 0.0
foreach role [dict keys $macros] {
  lassign $size($role) width height
  set macro_area [expr {$macro_area + $width * $height}]
}
set core_area [expr {$core_width * $core_height}]
set report [open $::env(REPORT_DIR)/floorplan.rpt w]
puts $report [format "%-32s %10.2f x %.2f" "die um" $die_width $die_height]
puts $report [format "%-32s %10.2f x %.2f" "core um" $core_width $core_height]
puts $report [format "%-32s %10.0f" "core area um2" $core_area]
puts $report [format "%-32s %10.0f" "cell area um2" $cell_area]
puts $report [format "%-32s %10.0f" "macro area um2" $macro_area]
puts $report [format "%-32s %10.0f" "keep-out area um2 (with macros)" $keep_out_area]
puts $report [format "%-32s %10.1f" "utilization with keep-out %" \
  [expr {100 * ($cell_area + $keep_out_area) / $core_area}]]
puts $report [format "%-32s %10.1f" "utilization cells, macros %" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]
foreach {role x y orientation} $places {
  puts $report [format "%-32s %10s %8.2f %8.2f" $role $orientation $x $y]
}
close $report
puts [exec cat $::env(REPORT_DIR)/floorplan.rpt]

save_stage $::env(STAGE_DIR)
