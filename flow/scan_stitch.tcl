# ============================================================================
# scan_stitch.tcl : eight balanced scan chains stitched by location
# ============================================================================
# Sourced by place.tcl after global placement.

# ============================================================================
# Clock domains
# ============================================================================
# A flop's clock is traced back through clock gates, buffers and inverters to
# the port that drives it
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set input ""
    switch -glob [[$driver getMaster] getName] {
      sg13g2_*lgcp* { set input CLK }
      sg13g2_buf_*  { set input A }
      sg13g2_inv_*  { set input A }
    }
    if {$input eq ""} break
    set net [[$driver findITerm $input] getNet]
  }
  error "[$inst getName]: clock does not trace back to a port"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Walks a set of flops in horizontal bands, alternating direction, from north
# to south or back
proc snake {items band southward} {
  set bands [dict create]
  foreach item $items {
    lassign $item name x y
    dict lappend bands [expr {int($y / $band)}] $item
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$southward} {
    set keys [lreverse $keys]
  }
  set order {}
  set step 0
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if {$step % 2} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    incr step
  }
  return $order
}

# ============================================================================
# Flops by domain and place
# ============================================================================
set block [ord::get_db_block]
set db    [ord::get_db]
set core_flops {}
set cfg_flops  {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  lassign [centre $inst] x y
  switch [clock_root $inst] {
    core_clk { lappend core_flops [list $inst $x $y] }
    cfg_clk  { lappend cfg_flops  [list $inst $x $y] }
    default  { error "[$inst getName]: clock from an unexpected port" }
  }
}

set total  [expr {[llength $core_flops] + [llength $cfg_flops]}]
set length [expr {$total / $scan_chains}]
set longer [expr {$total % $scan_chains}]

# ============================================================================
# Chains
# ============================================================================
# The die is cut into eight columns of equal flop count. Each chain runs south
# down the west half of its column and back north up the east half, so both
# ends lie by the scan ports on the north edge. The cfg_clk flops, which sit
# by the register port, head the chain of their column behind a lockup latch.
set cfg_x 0
foreach item $cfg_flops {
  set cfg_x [expr {$cfg_x + [lindex $item 1]}]
}
set cfg_x [expr {$cfg_x / max(1, [llength $cfg_flops])}]
set core_sorted [lsort -integer -index 1 $core_flops]
set west_of_cfg 0
foreach item $core_sorted {
  if {[lindex $item 1] < $cfg_x} {
    incr west_of_cfg
  }
}
set cfg_chain [expr {min($scan_chains - 1, $west_of_cfg * $scan_chains / max(1, [llength $core_sorted]))}]

set band  [dbu 10.0]
set start 0
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set count [expr {$length + ($chain < $longer ? 1 : 0)}]
  set head {}
  if {$chain == $cfg_chain} {
    set head [snake $cfg_flops $band 1]
    set count [expr {$count - [llength $cfg_flops]}]
    if {$count < 1} {
      error "the cfg_clk domain is longer than a chain"
    }
  }
  set column [lsort -integer -index 1 [lrange $core_sorted $start [expr {$start + $count - 1}]]]
  set start  [expr {$start + $count}]
  set half   [expr {[llength $column] / 2}]
  set body   [concat \
    [snake [lrange $column 0 [expr {$half - 1}]] $band 1] \
    [snake [lrange $column $half end] $band 0]]

  # Never end on a synchronizer's first stage, whose data comes from the
  # other clock, nor on a flop that already drives a port
  set sequence [concat [lmap item $head {lindex $item 0}] [lmap item $body {lindex $item 0}]]
  for {set last [expr {[llength $sequence] - 1}]} {$last > [llength $head]} {incr last -1} {
    set candidate [lindex $sequence $last]
    set q_net [[$candidate findITerm Q] getNet]
    if {![string match $sync_first_stage [$candidate getName]] &&
        ($q_net eq "NULL" || [llength [$q_net getBTerms]] == 0)} {
      break
    }
  }
  set sequence [concat [lreplace $sequence $last $last] [list [lindex $sequence $last]]]
  lappend chains [list $sequence [llength $head]]
}

# ============================================================================
# Stitching
# ============================================================================
proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# The tie and buffers that held a scan output low go with it
proc remove_dead_logic {net} {
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} return
  if {$driver ne ""} {
    $driver setDoNotTouch 0
  }
  odb::dbNet_destroy $net
  if {$driver eq ""} return
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    remove_dead_logic $input
  }
}

set report [open $::env(REPORT_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %6s %7s %10s  %-s" chain flops lockup "wire um" "first / last"]
set chain 0
foreach entry $chains {
  lassign $entry sequence head_count

  # Scan input port
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $in_port connect $net
  }

  set wire 0.0
  set lockups 0
  set previous ""
  set index 0
  foreach inst $sequence {
    if {$index == $head_count && $head_count > 0} {
      # Lockup latch, open while cfg_clk is low, with its reset tied off
      set latch [odb::dbInst_create $block [$db findMaster $lockup_latch] "scan_lockup_$chain"]
      set tie   [odb::dbInst_create $block [$db findMaster [lindex $tie_high 0]] "scan_lockup_tie_$chain"]
      set tie_net [odb::dbNet_create $block "scan_lockup_reset_$chain"]
      [$tie findITerm [lindex $tie_high 1]] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$block findBTerm cfg_clk] getNet]
      [$latch findITerm D] connect $net
      set net [output_net $latch Q "scan_lockup_out_$chain"]
      lassign [centre $inst] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SCD] connect $net
    if {$previous ne ""} {
      lassign [centre $previous] x0 y0
      lassign [centre $inst] x1 y1
      set wire [expr {$wire + [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
    }
    set net [output_net $inst Q "scan_link_${chain}_$index"]
    set previous $inst
    incr index
  }

  # Scan output port, until now tied low
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  if {$old_net ne "NULL"} {
    remove_dead_logic $old_net
  }
  $out_port connect $net

  puts $report [format "%-6d %6d %7d %10.0f  %s / %s" $chain [llength $sequence] $lockups $wire \
    [[lindex $sequence 0] getName] [[lindex $sequence end] getName]]
  incr chain
}
puts $report [format "%-6s %6d   (cfg_clk flops %d, in chain %d)" total $total [llength $cfg_flops] $cfg_chain]
close $report
puts [exec cat $::env(REPORT_DIR)/scan_chains.rpt]
