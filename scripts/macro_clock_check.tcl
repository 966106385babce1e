# ============================================================================
# macro_clock_check.tcl : memory BIST clock pins on their port's clock net
# ============================================================================
# Reads DB_FILE and writes REPORT_FILE: for every memory port with a test
# clock, the net of ?_CLK and of ?_BIST_CLK and the net's driver. Fails on a
# pair on two nets, a missing or unconnected pin, and a pair count other
# than PAIRS.

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]

read_db $::env(DB_FILE)
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return "port [$bterm getName]"
    }
  }
  return "none"
}

proc pin_net {iterm} {
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [$iterm getNet]
}

set report   [open $::env(REPORT_FILE) w]
set pairs    0
set misses   {}
puts $report "# macro_clock_check.rpt : written by scripts/macro_clock_check.tcl from $::env(DB_FILE)"
puts $report [format "%-18s %-4s %-34s %s" memory port net driver]

# Ports by the letter of their clock pins. A memory without test pins (the
# derivative's strips) has no pair to check.
set memories [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set memories [$inst getName] $inst
  }
}
foreach name [lsort [dict keys $memories]] {
  set inst   [dict get $memories $name]
  set master [$inst getMaster]
  set ports  {}
  set test_pins 0
  foreach mterm [$master getMTerms] {
    if {[regexp {^([A-Z])_(BIST_)?CLK$} [$mterm getName] -> port]} {
      lappend ports $port
    }
    if {[string match *BIST* [$mterm getName]]} {
      incr test_pins
    }
  }
  if {!$test_pins} {
    puts $report [format "%-18s %-4s %s" $name - "no test pins ([$master getName])"]
    continue
  }

  foreach port [lsort -unique $ports] {
    incr pairs
    set clock_net [pin_net [$inst findITerm ${port}_CLK]]
    set test_net  [pin_net [$inst findITerm ${port}_BIST_CLK]]
    foreach {pin net} [list ${port}_CLK $clock_net ${port}_BIST_CLK $test_net] {
      if {[$master findMTerm $pin] eq "NULL"} {
        lappend misses "$name/$pin: no such pin on [$master getName]"
      } elseif {$net eq ""} {
        lappend misses "$name/$pin: unconnected"
      }
    }
    if {$clock_net eq "" || $test_net eq ""} {
      puts $report [format "%-18s %-4s %s" $name $port "pin missing or unconnected"]
      continue
    }
    if {$clock_net eq $test_net} {
      puts $report [format "%-18s %-4s %-34s %s" $name $port [$clock_net getName] [net_driver $clock_net]]
      continue
    }
    puts $report [format "%-18s %-4s %-34s %s" $name $port "[$clock_net getName] (CLK)" [net_driver $clock_net]]
    puts $report [format "%-18s %-4s %-34s %s" "" "" "[$test_net getName] (BIST_CLK)" [net_driver $test_net]]
    lappend misses "$name/${port}_BIST_CLK on [$test_net getName], ${port}_CLK on [$clock_net getName]"
  }
}

if {$pairs != $::env(PAIRS)} {
  lappend misses "$pairs clock pin pairs, expected $::env(PAIRS)"
}
puts $report ""
foreach miss $misses {
  puts $report "MISS $miss"
}
if {[llength $misses]} {
  puts $report "MACRO CLOCK CHECK FAIL: [llength $misses] misses over $pairs pairs"
} else {
  puts $report "MACRO CLOCK CHECK PASS: $pairs pairs, each on one net"
}
close $report
puts [exec cat $::env(REPORT_FILE)]
if {[llength $misses]} {
  exit 1
}
