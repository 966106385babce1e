# ============================================================================
# read_abstract.tcl : abstract LEF of odc read back in OpenROAD
# ============================================================================
# Run by check_views.py. Every finding is printed on a line of its own that
# starts with VIEW, and the last line is "VIEW done".

read_lef $::env(TECH_LEF)
read_lef $::env(LEF)

set db     [ord::get_db]
set master [$db findMaster $::env(TOP)]
if {$master eq "NULL"} {
  error "no macro $::env(TOP) in $::env(LEF)"
}
set units [[$db getTech] getDbUnitsPerMicron]

proc say {args} {
  puts "VIEW [join $args { }]"
}

proc shape {box} {
  global units
  if {[$box isVia]} {
    set via [$box getTechVia]
    set layers "via:[[$via getBottomLayer] getName]:[[$via getTopLayer] getName]"
  } else {
    set layers [[$box getTechLayer] getName]
  }
  return [list $layers \
    [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
    [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
}

# ============================================================================
# Outline
# ============================================================================
say macro [$master getName] [$master getType] \
  [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]

# ============================================================================
# Pins and obstructions
# ============================================================================
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  say pin $name [$mterm getSigType] [$mterm getIoType] [llength [$mterm getMPins]]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      say shape $name {*}[shape $box]
    }
  }
}

foreach box [$master getObstructions] {
  say obstruction {*}[shape $box]
}

say done
