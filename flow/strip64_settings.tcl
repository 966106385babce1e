# ============================================================================
# strip64_settings.tcl : flow settings of the 64-word strip derivative
# ============================================================================
# Read after flow/settings.tcl when the derivative is built

set memories {
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_2P_64x32_c2
  RM_IHPSG13_1P_64x64_c2_bm_bist
}

# The configuration register's revision code is a second set of tie pairs
set revision_codes {u_regs.u_rev u_regs.g_config.u_rev}

# Height of release 1.4's strip macro, whose pin places the derivative keeps
set strip_reference_height 136.97

# With release 1.4's skew limit of 0.15 ns the builder balanced the longer
# branches of the derivative's west half with 207 more clock nets than
# release 1.4's tree, for 0.38 mW more in the sustained workload. At 0.25 ns
# the registers' port skew stays at 0.07 ns and hold at the fast corner
# keeps 0.05 ns.
set cts_max_skew 0.25

# A leaf cluster of eight capture registers of strip 0, 144 um tall, took
# one register on the far side of the strip, and its net was routed around
# the macro (1.85 mm), so the leaf's inverter gave 258 ps at that pin at the
# typical corner, against 150 ps allowed (run r27). A cluster now spans at
# most 100 um.
set cts_cluster_diameter 100
