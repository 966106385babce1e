# ============================================================================
# macro_clock.tcl : memory clock pins moved up the clock tree
# ============================================================================
# Sourced by cts.tcl after the tree is built when macro_clock_advance is set.
# The tree builder ignores latencies set on pins, so each memory's clock pins
# are taken off their leaf net and joined to a net nearer the root, up to
# macro_clock_advance buffer stages earlier. The walk passes buffers, and
# inverters only in pairs, and stops at a clock gate, so the memory keeps its
# gated clock and its polarity.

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

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    if {[string match {[AB]_CLK} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend clock_pins $iterm
    }
  }
  if {![llength $clock_pins]} {
    continue
  }

  # Walk up from the first pin's net; an even count of inverters keeps the
  # polarity
  set net       [[lindex $clock_pins 0] getNet]
  set target    $net
  set stages    0
  set inverters 0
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
      set target $net
    }
  }

  foreach iterm $clock_pins {
    if {[$iterm getNet] ne $target} {
      $iterm disconnect
      $iterm connect $target
    }
  }
  puts "[$inst getName]: clock pins on [$target getName], $stages stages up"
}
