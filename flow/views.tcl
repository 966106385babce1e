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
