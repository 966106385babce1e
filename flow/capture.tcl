# ============================================================================
# capture.tcl : memory capture registers against the output pins
# ============================================================================
# Sourced by place.tcl when capture_at_pins is set (the 153.6 MHz grade).
# Section 15.2 of the architecture asks that each memory output bit go to a
# capture register placed against its pin with no buffer between them.
#
# capture_hold_nets, before global placement: every memory output net is
# kept from repair. Timing-driven global placement repairs as it goes and
# keeps what it adds. The capture trial of run r25 held the nets only after
# global placement, when 43 output bits no longer had a register as a direct
# load, so their registers were not moved, and 27 had more than one register
# or other loads; a global placement of that trial's database, repeated in
# run r26, left a buffer or an inverter as the only load of 47 bits. Held
# from the start, every output bit drives its register loads directly.
#
# capture_move_registers, after global placement and before the scan chains
# are stitched, so that the chains are ordered with the registers where they
# end up: each bit's register loads are moved to the rows just outside the
# macro's halo, in line with the pin, the nearest first in the first row and
# any further one in the row beyond, legalized and held there. Loads of a bit
# that are not registers stay where placement put them, on the same
# unbuffered net. Every bit is listed in capture_registers.rpt.
#
# A register that legalization leaves beyond capture_rows rows outside the
# halo, or beyond capture_reach of its pin along the edge, then goes to the
# nearest sites within both that hold no other capture register, fixed cell
# or blockage, and the legalizer moves the other cells off them. Three
# registers of strip 1 in release 1.7's first layout of the grade went 13.7
# to 23.7 um along the row in legalization, where the rows within bounds had
# no free sites left (run r27).

proc capture_output_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[string match {[AB]_DOUT*} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc capture_hold_nets {} {
  set count 0
  foreach iterm [capture_output_pins] {
    [$iterm getNet] setDoNotTouch 1
    incr count
  }
  puts "capture: $count memory output nets kept from repair"
}

# Near edge's distance from the macro and centre's offset from the pin along
# the edge, in microns
proc capture_place_error {register pin_x box_y0 box_y1 below} {
  set box [$register getBBox]
  if {$below} {
    set gap [expr {$box_y0 - [$box yMax]}]
  } else {
    set gap [expr {[$box yMin] - $box_y1}]
  }
  set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $pin_x)}]
  return [list [expr {$gap / double([dbu 1])}] [expr {$offset / double([dbu 1])}]]
}

# The place nearest the pin for a register within the bounds, clear of the
# capture registers, fixed cells and blockages: x, y and the row's
# orientation
proc capture_free_place {register pin_x box_y0 box_y1 below capture} {
  global macro_halo row_height
  set block  [ord::get_db_block]
  set width  [[$register getMaster] getWidth]
  set height [[$register getMaster] getHeight]
  set gap_min [dbu $macro_halo]
  set gap_max [dbu [expr {$macro_halo + $::capture_rows * $row_height}]]
  set reach  [dbu $::capture_reach]

  set best {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set gap [expr {$below ? $box_y0 - ($row_y + $height) : $row_y - $box_y1}]
    if {$gap < $gap_min || $gap > $gap_max} {
      continue
    }
    set site  [[$row getSite] getWidth]
    set count [$row getSiteCount]

    # Capture registers, fixed cells and blockages across this row near the
    # pin
    set spans {}
    foreach inst [$block getInsts] {
      if {$inst eq $register || ([$inst getPlacementStatus] eq "PLACED" && ![dict exists $capture [$inst getName]])} {
        continue
      }
      set box [$inst getBBox]
      if {[$box yMax] > $row_y && [$box yMin] < $row_y + $height
          && [$box xMax] > $pin_x - $reach - $width && [$box xMin] < $pin_x + $reach + $width} {
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box yMax] > $row_y && [$box yMin] < $row_y + $height} {
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }

    # Four sites more than the cell, since repair can still size it up
    set room [expr {$width + 4 * $site}]
    for {set index 0} {$index * $site + $room <= $count * $site} {incr index} {
      set x [expr {$row_x + $index * $site}]
      set offset [expr {abs($x + $width / 2 - $pin_x)}]
      if {$offset > $reach || ([llength $best] && $offset >= [lindex $best 0])} {
        continue
      }
      set free 1
      foreach span $spans {
        if {$x < [lindex $span 1] && $x + $room > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $offset $x $row_y [$row getOrient]]
      }
    }
  }
  return [lrange $best 1 end]
}

proc capture_move_registers {report_file} {
  global macro_halo row_height
  set halo_dbu [dbu $macro_halo]
  set row_dbu  [dbu $row_height]
  set moved    {}
  set targets  {}
  set counts   [dict create registers 0 bits 0 several 0 others 0 none 0 resized 0 placed 0]
  set capture_master ""
  if {[info exists ::capture_register_cell] && $::capture_register_cell ne ""} {
    set capture_master [[ord::get_db] findMaster $::capture_register_cell]
    if {$capture_master eq "NULL"} {
      error "no cell $::capture_register_cell"
    }
  }
  set report   [open $report_file w]
  puts $report "# capture_registers.rpt : memory output bits and their capture registers, written by flow/capture.tcl"
  puts $report [format "%-20s %-12s %-6s %-6s %s" memory pin loads kind registers]

  foreach iterm [capture_output_pins] {
    set inst [$iterm getInst]
    set box  [$inst getBBox]
    set pin_name [[$iterm getMTerm] getName]
    set net  [$iterm getNet]
    if {![$net isDoNotTouch]} {
      error "[$inst getName]/$pin_name: output net [$net getName] was not kept from repair"
    }
    lassign [$iterm getAvgXY] found pin_x pin_y

    # Register loads of the bit, nearest first; any other load is named
    set registers {}
    set others    {}
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {$load_inst eq $inst} {
        continue
      }
      set master [$load_inst getMaster]
      if {[$master isSequential]} {
        lassign [$load_inst getLocation] x y
        lappend registers [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $load_inst]
      } else {
        lappend others "[$load_inst getName]/[[$load getMTerm] getName]"
        if {[string match {sg13g2_buf_*} [$master getName]] || [string match {sg13g2_inv_*} [$master getName]]} {
          error "[$inst getName]/$pin_name: repair buffer [$load_inst getName] on a held net"
        }
      }
    }
    dict incr counts bits
    if {[llength $others]} {
      dict incr counts others
    }
    if {![llength $registers]} {
      dict incr counts none
      puts $report [format "%-20s %-12s %-6d %-6s %s" [$inst getName] $pin_name [llength $others] none $others]
      continue
    }
    if {[llength $registers] > 1} {
      dict incr counts several
    }

    # Rows outside the halo on the pin's side, in line with the pin
    set below [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y}]
    set step  0
    set names {}
    foreach entry [lsort -real -index 0 $registers] {
      set register [lindex $entry 1]
      set width [[$register getMaster] getWidth]
      if {$below} {
        set y [expr {[$box yMin] - $halo_dbu - ($step + 1) * $row_dbu}]
      } else {
        set y [expr {[$box yMax] + $halo_dbu + $step * $row_dbu}]
      }
      if {$capture_master ne "" && [[$register getMaster] getName] ne [$capture_master getName]} {
        $register swapMaster $capture_master
        set width [$capture_master getWidth]
        dict incr counts resized
      }
      $register setLocation [expr {$pin_x - $width / 2}] $y
      $register setPlacementStatus PLACED
      lappend moved $register
      lappend targets [list $register $pin_x [$box yMin] [$box yMax] $below]
      lappend names [$register getName]
      dict incr counts registers
      incr step
    }
    set kind [expr {[llength $others] ? "mixed" : "direct"}]
    puts $report [format "%-20s %-12s %-6d %-6s %s" [$inst getName] $pin_name \
      [expr {[llength $registers] + [llength $others]}] $kind [join $names " "]]
  }

  # Legalize the moved registers among the rest, place any that went out of
  # bounds on sites within them, hold them all, and legalize the cells that
  # they displaced
  detailed_placement
  set capture [dict create]
  foreach register $moved {
    dict set capture [$register getName] 1
  }
  foreach target $targets {
    lassign $target register pin_x box_y0 box_y1 below
    lassign [capture_place_error $register $pin_x $box_y0 $box_y1 $below] gap offset
    if {$gap >= $macro_halo - 0.01 && $gap <= $macro_halo + $::capture_rows * $row_height + 0.01
        && $offset <= $::capture_reach} {
      continue
    }
    set place [capture_free_place $register $pin_x $box_y0 $box_y1 $below $capture]
    if {![llength $place]} {
      puts [format "capture register %s: %.2f um from the macro, %.2f um along the edge, no place within bounds" \
        [$register getName] $gap $offset]
      continue
    }
    lassign $place x y orient
    $register setOrient $orient
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    dict incr counts placed
    puts [format "capture register %s: from %.2f um from the macro and %.2f um along the edge to sites within bounds" \
      [$register getName] $gap $offset]
  }
  foreach register $moved {
    $register setPlacementStatus FIRM
  }
  if {[dict get $counts placed]} {
    detailed_placement
  }
  set summary [format "capture registers at the memory pins: %d moved for %d output bits, %d bits with more than one register, %d bits with other loads, %d bits without a register, %d registers given %s, %d placed again within bounds" \
    [dict get $counts registers] [dict get $counts bits] [dict get $counts several] [dict get $counts others] [dict get $counts none] \
    [dict get $counts resized] [expr {$capture_master eq "" ? "no other cell" : [$capture_master getName]}] [dict get $counts placed]]
  puts $report "# $summary"
  close $report
  puts $summary
}
