# ============================================================================
# picture.tcl : image of the placed layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach memory $memories {
  read_lef $sram_dir/lef/$memory.lef
}
read_def $::env(STAGE_IN)/odc.def

# Cells, memories, keep-outs and the straps; the Metal1 rails and signal nets
# would hide the plan at this scale
save_image -width 1600 \
  -display_option {Layers/Metal1 false} \
  -display_option {Nets/Signal false} \
  -display_option {Tracks/Pref false} \
  $::env(IMAGE)
