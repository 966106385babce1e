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

# Hold is timed at the fast corner too, from the clock tree on. The memories
# have no fast view at -40 C, so the one at -55 C stands in.
set fast_corner      fast_1p32V_m40C
set sram_fast_corner fast_1p32V_m55C
set rc_rules         $platform_dir/IHP_rcx_patterns.rules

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
set row_height       3.78

# Spare cells for metal-only changes, in groups on a grid over the core and
# one on the register file's cfg_clk logic. Grid points on a memory or its
# halo, or with fewer than five registers within 80 um, get no group, and
# more groups go where registers lie farther than the reach from every group.
set spare_cells {
  inv0   sg13g2_inv_1
  inv1   sg13g2_inv_1
  nand0  sg13g2_nand2_1
  nand1  sg13g2_nand2_1
  nor0   sg13g2_nor2_1
  nor1   sg13g2_nor2_1
  xor0   sg13g2_xor2_1
  xnor0  sg13g2_xnor2_1
  mux0   sg13g2_mux2_1
  andor0 sg13g2_a21o_1
  aoi0   sg13g2_a21oi_1
  buf0   sg13g2_buf_4
  gate   sg13g2_slgcp_1
  flop0  sg13g2_sdfrbpq_1
  flop1  sg13g2_sdfrbpq_1
}
set spare_pitch         {190.0 170.0}
set spare_span          26.0
set spare_radius        80.0
set spare_min_registers 5
set spare_reach         130.0

# The clock gates of the core_clk groups hang on the memory test's gated
# clock, which is stopped in operation, so the spare groups draw no clock
# power until a metal-only change moves a flop onto a running leaf net
set spare_clock_gate    u_cg_mbist.u_cell

# Tie pairs that a metal-only change can move, eight bits a code: the ID
# word's version code
set revision_codes      {u_regs.u_rev}

# ============================================================================
# Clock tree
# ============================================================================
# The cells' fanout limit of 8 binds the tree as well. The skew limit holds
# the tree's own skew and a reserve for routing. At 0.05 ns the builder added
# balancing buffers on the full-rate branches that drew 1.0 mW more in the
# sustained workload than at 0.15 ns, which the timing can spend.
set cts_cluster_size    8
set cts_max_skew        0.15

# The memories' clock pins join another net only where its driver keeps the
# fanout limit: in the first layout of release 1.6 both strips joined one
# net two stages up, whose driver then had nine loads (run r26)
set macro_clock_fanout  8

# Left to pick its own cells, the builder kept release 1.3's tree to buffers
# alone, for 1.1 mW more clock power than release 1.2's tree of inverters and
# buffers, so the list holds it to the cells that release 1.2's tree used
set cts_buf_list {
  sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
  sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
}

# Routed and extracted, the memories' address inputs kept only a quarter of
# the hold margin repaired at global route, so the margin stays at 0.1 ns
set setup_margin        0.0
set hold_margin         0.10

# ============================================================================
# Routing
# ============================================================================
# Capacity held back from global routing on each layer, most on the crowded
# Metal2
set route_adjustments {
  Metal2 0.65
  Metal3 0.50
  Metal4 0.15
  Metal5 0.15
}

# Antenna ratios repaired to 10 percent below the limits
set antenna_diode  sg13g2_antennanp
set antenna_margin 10

# ============================================================================
# Finish
# ============================================================================
# Plain fill only, since decap cells break the Metal1 spacing rule
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ============================================================================
# Earlier releases
# ============================================================================
# A release rebuilt in its own folder reads the settings it was built with
# after these (FLOW_OVERLAY, which the Makefile sets for those folders)
if {[info exists ::env(FLOW_OVERLAY)] && $::env(FLOW_OVERLAY) ne ""} {
  source $::env(FLOW_OVERLAY)
}
