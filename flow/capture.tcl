# ============================================================================
# capture.tcl : memory capture registers against the output pins
# ============================================================================
# Sourced by place.tcl after global placement when capture_at_pins is set.
# Each memory output bit's register is moved to the row just outside the
# macro's halo, in line with its pin, and held there, and the net between
# them is kept free of buffers. Where an output bit has several register
# loads, the nearest one is moved and the others stay where they are.

set block   [ord::get_db_block]
set moved   0
set shared  0
set skipped 0

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo_dbu [dbu $macro_halo]
  set row_dbu  [dbu $row_height]

  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![string match {[AB]_DOUT*} $pin_name]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y

    # Register loads of the bit, nearest first
    set registers {}
    set others 0
    foreach load [$net getITerms] {
      if {[$load getInst] eq $inst} {
        continue
      }
      set load_inst [$load getInst]
      if {[[$load_inst getMaster] isSequential]} {
        lassign [$load_inst getLocation] x y
        lappend registers [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $load_inst]
      } else {
        incr others
      }
    }
    if {![llength $registers]} {
      incr skipped
      continue
    }
    if {[llength $registers] > 1 || $others} {
      incr shared
    }
    set register [lindex [lsort -real -index 0 $registers] 0 1]

    # The row just outside the halo on the pin's side, in line with the pin
    set width [[$register getMaster] getWidth]
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
      set y [expr {[$box yMin] - $halo_dbu - $row_dbu}]
    } else {
      set y [expr {[$box yMax] + $halo_dbu}]
    }
    $register setLocation [expr {$pin_x - $width / 2}] $y
    $register setPlacementStatus PLACED
    lappend capture_registers $register
    set_dont_touch [get_nets [$net getName]]
    incr moved
  }
}

# Legalize the moved registers among the rest, then hold them
detailed_placement
foreach register $capture_registers {
  $register setPlacementStatus FIRM
}
puts "capture registers at the memory pins: $moved moved, $shared bits with other loads, $skipped bits without a register"
