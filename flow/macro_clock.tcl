# ============================================================================
# macro_clock.tcl : memory clock pins on the clock tree
# ============================================================================
# Sourced by cts.tcl after the tree is built. Where macro_clock_advance is
# set, the tree builder has ignored latencies set on pins, so each memory's
# clock pins are taken off their leaf net and joined to a net nearer the
# root, up to macro_clock_advance buffer stages earlier. The walk passes
# buffers, and inverters only in pairs, and stops at a clock gate, so the
# memory keeps its gated clock and its polarity. A net is taken only where
# its driver keeps within macro_clock_fanout loads. Each port's BIST_CLK pin
# moves with its CLK pin, since the array takes its clock from BIST_CLK
# during a memory test and the test is timed by the CLK pin's arcs. The tree
# builder can also leave the two pins of a port on neighbouring leaves, and
# they are joined on one net at the end.

set block [ord::get_db_block]

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_input_net {driver} {
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

if {![info exists macro_clock_advance]} {
  set macro_clock_advance 0
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || $macro_clock_advance == 0} {
    continue
  }
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB]_(BIST_)?CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend clock_pins $iterm
    }
  }
  if {![llength $clock_pins]} {
    continue
  }

  # Walk up from the first pin's net; an even count of inverters keeps the
  # polarity. Each net so reached is a candidate, the farthest first.
  set net        [[lindex $clock_pins 0] getNet]
  set candidates [list [list 0 $net]]
  set stages     0
  set inverters  0
  while {$stages < $macro_clock_advance} {
    set driver [tree_driver $net]
    if {$driver eq ""} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [driver_input_net $driver]
    } elseif {[string match sg13g2_inv_* $master]} {
      set net [driver_input_net $driver]
      incr inverters
    } else {
      break
    }
    if {$net eq "NULL"} {
      break
    }
    incr stages
    if {$inverters % 2 == 0} {
      set candidates [linsert $candidates 0 [list $stages $net]]
    }
  }

  # The farthest net whose driver keeps within the fanout limit with the
  # memory's pins added. In the first layout of release 1.6 both strips'
  # pins joined one net two stages up, whose driver then had nine loads.
  foreach candidate $candidates {
    lassign $candidate advance target
    set loads 0
    foreach iterm [$target getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $clock_pins $iterm] < 0} {
        incr loads
      }
    }
    if {$loads + [llength $clock_pins] <= $macro_clock_fanout} {
      break
    }
  }
  if {$loads + [llength $clock_pins] > $macro_clock_fanout} {
    set advance 0
    set target [[lindex $clock_pins 0] getNet]
  }

  foreach iterm $clock_pins {
    if {[$iterm getNet] ne $target} {
      $iterm disconnect
      $iterm connect $target
    }
  }
  puts "[$inst getName]: clock pins on [$target getName], $advance of $stages stages up, [expr {$loads + [llength $clock_pins]}] loads"
}

# ============================================================================
# Test clock pins on their port's clock net
# ============================================================================
# The pin that moves is the one whose new driver keeps the fanout limit
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach port {A B} {
    set clock_pin [$inst findITerm ${port}_CLK]
    set test_pin  [$inst findITerm ${port}_BIST_CLK]
    if {$clock_pin eq "NULL" || $test_pin eq "NULL"} {
      continue
    }
    set clock_net [$clock_pin getNet]
    set test_net  [$test_pin getNet]
    if {$clock_net eq "NULL" || $test_net eq "NULL" || $clock_net eq $test_net} {
      continue
    }
    if {[input_loads $clock_net] < $macro_clock_fanout} {
      $test_pin disconnect
      $test_pin connect $clock_net
      set joined $clock_net
    } elseif {[input_loads $test_net] < $macro_clock_fanout} {
      $clock_pin disconnect
      $clock_pin connect $test_net
      set joined $test_net
    } else {
      error "[$inst getName]: ${port}_CLK and ${port}_BIST_CLK on full nets [$clock_net getName] and [$test_net getName]"
    }
    puts "[$inst getName]: ${port}_CLK and ${port}_BIST_CLK joined on [$joined getName]"
  }
}
