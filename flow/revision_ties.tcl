# ============================================================================
# revision_ties.tcl : revision tie pairs side by side and held
# ============================================================================
# Sourced by place.tcl after the first legalization. The later legalizations
# moved single tie cells off their partner's side, up to 13.5 um in one
# layout, so each idle cell goes on the sites beside its legalized partner,
# in the partner's row and orientation, is legalized from there, and both
# are then held. Held at once, an idle cell could sit on another pair's
# cell, which the legalizer cannot move.

set block [ord::get_db_block]
set pairs {}

foreach code $revision_codes {
  for {set bit 0} {$bit < 8} {incr bit} {
    set pair {}
    foreach {half pin} {u_high L_HI u_low L_LO} {
      set inst [$block findInst "$code.g_bit\\\[$bit\\\].$half"]
      if {$inst eq "NULL"} {
        error "revision ties: $code.g_bit\[$bit\].$half not found"
      }
      set net   [[$inst findITerm $pin] getNet]
      set loads 0
      if {$net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] - 1}]
      }
      lappend pair [list $inst $loads]
    }
    lassign [lsort -integer -decreasing -index 1 $pair] used idle
    set used [lindex $used 0]
    set idle [lindex $idle 0]

    # Right of the partner, or left where the row ends
    lassign [$used getLocation] x y
    set used_width [[$used getMaster] getWidth]
    set idle_width [[$idle getMaster] getWidth]
    set idle_x [expr {$x + $used_width}]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
        if {$idle_x + $idle_width > [$box xMax]} {
          set idle_x [expr {$x - $idle_width}]
        }
        break
      }
    }

    # The orientation goes first, since the location is taken in it
    $idle setOrient [$used getOrient]
    $idle setLocation $idle_x $y
    lappend pairs [list $used $idle]
  }
}
detailed_placement

set widest 0
foreach pair $pairs {
  lassign $pair used idle
  lassign [$used getLocation] used_x used_y
  lassign [$idle getLocation] idle_x idle_y
  set gap [expr {hypot($used_x - $idle_x, $used_y - $idle_y)}]
  set widest [expr {max($widest, $gap)}]
  $used setPlacementStatus FIRM
  $idle setPlacementStatus FIRM
}
puts [format "revision tie pairs held: %d, widest %.2f um apart" [llength $pairs] \
  [expr {$widest / [$block getDbUnitsPerMicron]}]]
