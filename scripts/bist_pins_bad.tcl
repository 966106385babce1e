# ============================================================================
# bist_pins_bad.tcl : layout copies with one memory test pin fault
# ============================================================================
# Reads DB_FILE and writes OUT_DIR/CASE.odb, with the altered pin's name in
# OUT_DIR/CASE.pin. With CASE open_enable the last ?_BIST_EN pin is
# disconnected, with open_clock the last ?_BIST_CLK pin, and with
# moved_clock one ?_BIST_CLK pin is joined to the clock net one tree stage
# up, away from its port's ?_CLK net, whose name goes to OUT_DIR/CASE.net
# (make bist-en-arrival-bad and macro-clock-check-bad).

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]

read_db $::env(DB_FILE)
set block [ord::get_db_block]
set case  $::env(CASE)
if {$case ni {open_enable open_clock moved_clock}} {
  error "CASE is open_enable, open_clock or moved_clock, not $case"
}

# Memory pins by name
set pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[string match {?_BIST_EN} $pin_name] || [string match {?_BIST_CLK} $pin_name]} {
      dict set pins "[$inst getName]/$pin_name" $iterm
    }
  }
}
set enable_names [lsort [lsearch -all -inline -glob [dict keys $pins] *_BIST_EN]]
set clock_names  [lsort [lsearch -all -inline -glob [dict keys $pins] *_BIST_CLK]]
if {![llength $enable_names] || ![llength $clock_names]} {
  error "no ?_BIST_EN or ?_BIST_CLK pin in $::env(DB_FILE)"
}

# Disconnected pins
if {$case eq "open_enable"} {
  set name [lindex $enable_names end]
  [[dict get $pins $name] getNet] setDoNotTouch 0
  [dict get $pins $name] disconnect
}
if {$case eq "open_clock"} {
  set name [lindex $clock_names end]
  [[dict get $pins $name] getNet] setDoNotTouch 0
  [dict get $pins $name] disconnect
}

# A test clock pin one stage up the tree. The first pin that shares its
# port's clock net is taken, so the copy adds a fault where the layout has
# none; the net it joins is never that of the port's clock pin.
proc clock_pin_of {name} {
  upvar pins pins
  set clock_pin [regsub {_BIST_CLK$} $name _CLK]
  return [[[dict get $pins $name] getInst] findITerm [lindex [split $clock_pin /] end]]
}

proc upstream_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        return [$input getNet]
      }
    }
  }
  return "NULL"
}

if {$case eq "moved_clock"} {
  set name [lindex $clock_names 0]
  foreach candidate $clock_names {
    if {[[dict get $pins $candidate] getNet] eq [[clock_pin_of $candidate] getNet]} {
      set name $candidate
      break
    }
  }
  set iterm     [dict get $pins $name]
  set clock_net [[clock_pin_of $name] getNet]
  set target    [upstream_net [$iterm getNet]]
  if {$target eq "NULL" || $target eq $clock_net} {
    set target [odb::dbNet_create $block bist_pins_bad_net]
    $target setSigType CLOCK
  }
  [$iterm getNet] setDoNotTouch 0
  $target setDoNotTouch 0
  $iterm disconnect
  $iterm connect $target
  puts "moved_clock: $name to [$target getName], clock pin on [$clock_net getName]"
  set file [open $::env(OUT_DIR)/$case.net w]
  puts $file [$target getName]
  close $file
}

set file [open $::env(OUT_DIR)/$case.pin w]
puts $file $name
close $file
puts "$case: $name"
write_db $::env(OUT_DIR)/$case.odb
