# ============================================================================
# odc.toml : sign-off configuration of the odc block
# ============================================================================

include = ["signoff/odc.limits.toml", "signoff/odc_block.toml", "signoff/odc_sources.toml", "signoff/odc_$layout.toml"]
design  = "design.json"
patience = 3

# The released layout is the full flow's (odc_flow.toml); -D layout=eco
# judges release 1.1, the ECO on release 1.0 (odc_eco.toml). The idle-power
# run sets the workload with -D, see scripts/idle_ratio.py.
[vars]
func_sdc     = "constraints/odc_func.sdc"
layout       = "flow"
power_corner = "typ_1p20V_25C"   # make power-corners sets the slow and fast ones
workload   = "test=workload"
power_from = "steady_start_ns"
power_to   = "steady_end_ns"

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------
# odc_sources.toml feeds the grid where the chip's TopMetal2 straps cross the
# block's TopMetal1 pins. The block's own budget is 1% of the 3% per rail,
# which the run record compares.

# ----------------------------------------------------------------------------
# Power: the sustained workload's steady state
# ----------------------------------------------------------------------------
[power]
corner   = "$power_corner"
workload = "$workload"
from_ns  = "$power_from"
to_ns    = "$power_to"

# Release 1.2 draws at least 10% less than release 1.1's 20.74 mW (run r15)
# in this same check
[[goal]]
figure = "power_mw"
max    = 18.67

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

