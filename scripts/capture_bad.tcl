# ============================================================================
# capture_bad.tcl : copies of a layout with one capture fault each
# ============================================================================
# Reads DB and writes OUT_DIR/CASE.odb: with CASE moved, one capture
# register is moved 100 um away from its memory pin; with CASE buffered, a
# buffer is put between another memory output pin and its register. The
# capture check must fail on each (make capture-check-bad).

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]

proc first_capture {block pin_name} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getName] ne "u_strip0.u_macro"} {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    foreach load [$net getITerms] {
      if {[$load getInst] ne $inst} {
        return [list $net $load]
      }
    }
  }
  error "no register on u_strip0.u_macro/$pin_name"
}

read_db $::env(DB)
set block [ord::get_db_block]

# One register 100 um away from its pin
if {$::env(CASE) eq "moved"} {
  lassign [first_capture $block {A_DOUT[3]}] net load
  set register [$load getInst]
  $register setPlacementStatus PLACED
  lassign [$register getLocation] x y
  $register setLocation [expr {$x + [dbu 100.0]}] $y
  puts "moved: [$register getName]"
}

# A buffer between another pin and its register
if {$::env(CASE) eq "buffered"} {
  lassign [first_capture $block {A_DOUT[5]}] net load
  $net setDoNotTouch 0
  set master [[ord::get_db] findMaster sg13g2_buf_1]
  set buffer [odb::dbInst_create $block $master capture_bad_buffer]
  set inner  [odb::dbNet_create $block capture_bad_net]
  $load disconnect
  $load connect $inner
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  lassign [[$load getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "buffered: [[$load getInst] getName]"
}

if {$::env(CASE) ni {moved buffered}} {
  error "CASE is moved or buffered, not $::env(CASE)"
}
write_db $::env(OUT_DIR)/$::env(CASE).odb
