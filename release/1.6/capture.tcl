# ============================================================================
# capture.tcl : memory capture registers of release 1.6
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

proc capture_move_registers {report_file} {
  global macro_halo row_height
  set halo_dbu [dbu $macro_halo]
  set row_dbu  [dbu $row_height]
  set moved    {}
  set counts   [dict create registers 0 bits 0 several 0 others 0 none 0 resized 0]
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
      lappend names [$register getName]
      dict incr counts registers
      incr step
    }
    set kind [expr {[llength $others] ? "mixed" : "direct"}]
    puts $report [format "%-20s %-12s %-6d %-6s %s" [$inst getName] $pin_name \
      [expr {[llength $registers] + [llength $others]}] $kind [join $names " "]]
  }

  # Legalize the moved registers among the rest, then hold them
  detailed_placement
  foreach register $moved {
    $register setPlacementStatus FIRM
  }
  set summary [format "capture registers at the memory pins: %d moved for %d output bits, %d bits with more than one register, %d bits with other loads, %d bits without a register, %d registers given %s" \
    [dict get $counts registers] [dict get $counts bits] [dict get $counts several] [dict get $counts others] [dict get $counts none] \
    [dict get $counts resized] [expr {$capture_master eq "" ? "no other cell" : [$capture_master getName]}]]
  puts $report "# $summary"
  close $report
  puts $summary
}
