# ============================================================================
# settings.tcl : physical flow settings of odc, by stage
# ============================================================================

# ============================================================================
# Kit and views
# ============================================================================
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner       slow_1p08V_125C
set thread_count 8

set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib     $platform_dir/lib/sg13g2_stdcell_$corner.lib
set memories {
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}

# Cells the layout steps never add
set dont_use_cells {
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_dfrbp_2 sg13g2_sdfbbp_1
}

# ============================================================================
# Floorplan
# ============================================================================
set site             CoreSite
set core_utilization 0.52
set core_aspect      1.5
set core_margin      10.0

# Macro keep-out, and the logic bands between facing memories as shares of
# the core height
set macro_halo       20.0
set butterfly_band   0.20
set drain_band       0.20

set tie_high         {sg13g2_tiehi L_HI}
set tie_low          {sg13g2_tielo L_LO}
set tie_separation   20.0

# Pins: horizontal layer on the west and east edges, vertical on north and south
set pin_layer_hor    Metal3
set pin_layer_ver    Metal2
set clock_entry_span 30.0

# Signals stay on Metal1 to Metal5, with Metal1 left to pins and rails, and
# TopMetal2 belongs to the chip
set signal_layer_min Metal2
set signal_layer_max Metal5

# ============================================================================
# Power grid
# ============================================================================
set rail_width       0.44
set strap_layer      TopMetal1
set strap_width      2.20
set strap_pitch      75.60
set strap_offset     13.60
set macro_strap_layer  Metal5
set macro_strap_width  1.80
set macro_strap_pitch  20.16
set macro_strap_offset 5.04

# ============================================================================
# Scan
# ============================================================================
set scan_chains      8
set scan_flops {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set lockup_latch     sg13g2_dllrq_1
set sync_first_stage {*meta_q*}

# ============================================================================
# Placement
# ============================================================================
set place_density    0.60
set place_seed       1
