# ============================================================================
# spares.tcl : spare cell groups and revision tie pairs
# ============================================================================
# Sourced by place.tcl after global placement, when spare_cells is set.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# ============================================================================
# Registers by clock domain
# ============================================================================
# Before the tree each register's clock pin sits on a port's net, or behind
# one clock gate on it
proc clock_port_of {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      return [clock_port_of [$clock_pin getNet]]
    }
  }
  return ""
}

set register_places [dict create core_clk {} cfg_clk {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  set port [clock_port_of $net]
  if {![dict exists $register_places $port]} continue
  lassign [$inst getLocation] x y
  dict lappend register_places $port [list [um $x] [um $y]]
}

# ============================================================================
# Group sites
# ============================================================================
# A grid over the core, without the memories and their halos and without
# points that no register lies near, then the register file's cfg_clk logic
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
                            [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
}

proc registers_near {places x y radius} {
  set count 0
  foreach place $places {
    lassign $place px py
    if {hypot($px - $x, $py - $y) <= $radius} {
      incr count
    }
  }
  return $count
}

lassign $spare_pitch pitch_x pitch_y
set sites {}
for {set y [expr {$core_y0 + $pitch_y / 2}]} {$y < $core_y1 - $spare_span} {set y [expr {$y + $pitch_y}]} {
  for {set x [expr {$core_x0 + $pitch_x / 2}]} {$x < $core_x1 - $spare_span} {set x [expr {$x + $pitch_x}]} {
    set blocked 0
    foreach box $macro_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x + $spare_span > $bx0 && $x < $bx1 && $y + 3 * $row_height > $by0 && $y < $by1} {
        set blocked 1
      }
    }
    if {$blocked} continue
    if {[registers_near [dict get $register_places core_clk] $x $y $spare_radius] < $spare_min_registers} continue
    lappend sites [list core_clk $x $y]
  }
}

# Where registers of core_clk still lie farther than the reach from every
# site, a group goes on the farthest of them, until none is left
proc farthest_register {places sites domain} {
  set far_distance 0.0
  set far_place {}
  foreach place $places {
    lassign $place px py
    set nearest 1e9
    foreach site $sites {
      lassign $site site_domain sx sy
      if {$site_domain ne $domain} continue
      set nearest [expr {min($nearest, hypot($px - $sx, $py - $sy))}]
    }
    if {$nearest > $far_distance} {
      set far_distance $nearest
      set far_place $place
    }
  }
  return [list $far_distance {*}$far_place]
}

while 1 {
  lassign [farthest_register [dict get $register_places core_clk] $sites core_clk] distance x y
  if {$distance <= $spare_reach} break
  lappend sites [list core_clk $x $y]
}

# The cfg_clk group sits on the register nearest to the centroid of its domain
set cfg_places [dict get $register_places cfg_clk]
if {[llength $cfg_places] == 0} {
  error "spares: no register on cfg_clk"
}
set sum_x 0.0
set sum_y 0.0
foreach place $cfg_places {
  lassign $place px py
  set sum_x [expr {$sum_x + $px}]
  set sum_y [expr {$sum_y + $py}]
}
set mean_x [expr {$sum_x / [llength $cfg_places]}]
set mean_y [expr {$sum_y / [llength $cfg_places]}]
set best {}
set best_distance 1e9
foreach place $cfg_places {
  lassign $place px py
  set distance [expr {hypot($px - $mean_x, $py - $mean_y)}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set best $place
  }
}
lappend sites [list cfg_clk {*}$best]
while 1 {
  lassign [farthest_register $cfg_places $sites cfg_clk] distance x y
  if {$distance <= $spare_reach} break
  lappend sites [list cfg_clk $x $y]
}

# ============================================================================
# Groups
# ============================================================================
# Inputs go to tie-low cells of up to eight loads, reset pins to a tie-high
# cell, the flops to the group's clock gate, whose enable is tied low so that
# the spare flops draw no clock power. Logic and ties are kept from repair and
# fill; the flops and the gate stay free until the tree is built, since the
# tree builder cannot reconnect a kept cell.
proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc place_cell {inst x y} {
  $inst setLocation [dbu $x] [dbu $y]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
}

# Clock of the core_clk groups' gates: the root, or a coarse gate's output
set spare_clock_nets [dict create \
  core_clk [[$block findBTerm core_clk] getNet] \
  cfg_clk  [[$block findBTerm cfg_clk] getNet]]
if {$spare_clock_gate ne ""} {
  set gate_inst [$block findInst $spare_clock_gate]
  if {$gate_inst eq "NULL"} {
    error "spares: no clock gate $spare_clock_gate"
  }
  dict set spare_clock_nets core_clk [[$gate_inst findITerm GCLK] getNet]
}

set group_index 0
set spare_count 0
set report [open $::env(REPORT_DIR)/spare_groups.rpt w]
puts $report [format "%-10s %-9s %9s %9s %6s" group domain x_um y_um cells]
foreach site $sites {
  lassign $site domain site_x site_y
  set group [format "spare_%02d" $group_index]
  incr group_index

  set low_nets {}
  set low_loads 0
  set high_net [new_net ${group}_tie_high]
  set high_cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $tie_high 0]] ${group}_high]
  [$high_cell findITerm [lindex $tie_high 1]] connect $high_net
  $high_cell setDoNotTouch 1
  set clock_net [new_net ${group}_clock]
  set cells [list $high_cell]

  foreach {kind master_name} $spare_cells {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${group}_$kind]
    lappend cells $inst
    incr spare_count
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK" && [string match *lgcp* $master_name]} {
        $iterm connect [dict get $spare_clock_nets $domain]
      } elseif {$pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {$pin eq "RESET_B"} {
        $iterm connect $high_net
      } else {
        if {$low_loads % $tie_fanout == 0} {
          set index [llength $low_nets]
          set low_net [new_net ${group}_tie_low$index]
          set low_cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $tie_low 0]] ${group}_low$index]
          [$low_cell findITerm [lindex $tie_low 1]] connect $low_net
          $low_cell setDoNotTouch 1
          lappend low_nets $low_net
          lappend cells $low_cell
        }
        $iterm connect [lindex $low_nets end]
        incr low_loads
      }
    }
    if {[string match *lgcp* $master_name]} {
      [$inst findITerm GCLK] connect $clock_net
    } elseif {![string match *df* $master_name]} {
      $inst setDoNotTouch 1
    }
  }

  # Cells side by side in rows of about the group's span, legalized later
  set x $site_x
  set y $site_y
  foreach inst $cells {
    set width [um [[$inst getMaster] getWidth]]
    if {$x + $width > $site_x + $spare_span} {
      set x $site_x
      set y [expr {$y + $row_height}]
    }
    place_cell $inst $x $y
    set x [expr {$x + $width}]
  }
  puts $report [format "%-10s %-9s %9.1f %9.1f %6d" $group $domain $site_x $site_y [llength $cells]]
}
close $report
puts "spare groups: $group_index, spare cells: $spare_count (ties not counted)"

# ============================================================================
# Revision tie pairs
# ============================================================================
# The idle cell of each pair goes beside the one in use, so that metal alone
# can move the bit from one to the other
foreach code $revision_codes {
  for {set bit 0} {$bit < 8} {incr bit} {
    set pair {}
    foreach {half pin} {u_high L_HI u_low L_LO} {
      set inst [$block findInst "$code.g_bit\\\[$bit\\\].$half"]
      if {$inst eq "NULL"} {
        error "spares: revision tie $code.g_bit\[$bit\].$half not found"
      }
      $inst setDoNotTouch 1
      set net [[$inst findITerm $pin] getNet]
      set loads 0
      if {$net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] - 1}]
      }
      lappend pair [list $inst $loads]
    }
    lassign [lsort -integer -decreasing -index 1 $pair] used idle
    if {[lindex $used 1] != 1 || [lindex $idle 1] != 0} {
      error "spares: revision bit $bit of $code has [lindex $used 1] and [lindex $idle 1] loads on its tie pair"
    }
    lassign [[lindex $used 0] getLocation] x y
    place_cell [lindex $idle 0] [expr {[um $x] + [um [[[lindex $used 0] getMaster] getWidth]]}] [um $y]
  }
}
