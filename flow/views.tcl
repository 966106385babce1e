# ============================================================================
# views.tcl : abstract and timing models of the routed odc
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

set view   $::env(VIEW)
set folder $::env(VIEW_DIR)

# ============================================================================
# Abstract
# ============================================================================
# Metal1 to Metal5 are closed over the whole block. TopMetal1 carries only the
# supply straps, which are the pins, so the obstruction that the writer adds
# over them is taken out again.
if {$view eq "abstract"} {
  read_db $::env(STAGE_IN)/odc.odb
  write_abstract_lef -bloat_occupied_layers $folder/odc.lef
  exec sed -i {/^  OBS/,/^  END/{/LAYER TopMetal1/,/LAYER\|END/{/TopMetal1/d;/RECT/d}}} $folder/odc.lef
  exit
}

# ============================================================================
# Constraints of the shift mode
# ============================================================================
# Both modes are read over both corners, as at the final stage, so that the
# port budgets name the same reference registers as the functional view. The
# written file holds every constraint as applied and sources nothing.
if {$view eq "shift"} {
  source [file join [file dirname [info script]] corners.tcl]
  read_corner_views
  read_db $::env(STAGE_IN)/odc.odb
  set ::clock_tree_built 1
  read_scenes
  set_mode shift
  write_sdc $folder/odc_shift.sdc
  exit
}

# ============================================================================
# Timing model of one corner
# ============================================================================
# Each corner is written in a session of its own, since with several corners
# loaded the model takes the slow clock-to-output at every corner. The
# memories have no fast view at -40 C, so the one at -55 C stands in.
set memory_corners [dict create \
  $corner        $corner \
  $fast_corner   $sram_fast_corner \
  typ_1p20V_25C  typ_1p20V_25C]

read_liberty $platform_dir/lib/sg13g2_stdcell_$view.lib
foreach memory $memories {
  read_liberty $sram_dir/lib/${memory}_[dict get $memory_corners $view].lib
}
read_db $::env(STAGE_IN)/odc.odb

read_constraints $::env(SDC_FILE)
read_spef $folder/odc_$view.spef

# Port paths for the log
report_checks -path_delay max -to [get_ports {gain_word[0]}] -format end -digits 3
report_checks -path_delay max -from [get_ports tx_in_valid] -format end -digits 3

write_timing_model -library_name odc_$view -cell_name odc $folder/odc_$view.lib

# The model's area is the sum of its cells, but the chip places the block by
# its outline, so the die's area replaces it
set die  [[ord::get_db_block] getDieArea]
set area [format %.3f [expr {[um [$die dx]] * [um [$die dy]]}]]
set model_file $folder/odc_$view.lib
set stream [open $model_file]
set text [read $stream]
close $stream
if {![regsub {(\n *cell *\( *"?odc"? *\) *\{\n *area *: *)[0-9.eE+-]+ *;} $text "\\1$area;" text]} {
  error "no cell area in $model_file"
}
set stream [open $model_file w]
puts -nonewline $stream $text
close $stream
puts "model area: $area um2, the die's"
