# ============================================================================
# macro_clock.tcl : memory clock pins of release 1.6 on the clock tree
# ============================================================================
# Sourced by cts.tcl after the tree is built when macro_clock_advance is set.
# The tree builder ignores latencies set on pins, so each memory's clock pins
# are taken off their leaf net and joined to a net nearer the root, up to
# macro_clock_advance buffer stages earlier. The walk passes buffers, and
# inverters only in pairs, and stops at a clock gate, so the memory keeps its
# gated clock and its polarity. A net is taken only where its driver keeps
# within macro_clock_fanout loads.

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
