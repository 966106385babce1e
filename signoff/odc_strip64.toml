# ============================================================================
# odc_strip64.toml : sign-off configuration of the 64-word strip derivative
# ============================================================================

include = ["signoff/odc.limits.toml", "signoff/odc_block.toml", "signoff/odc_strip64_sources.toml",
           "signoff/odc_$layout.toml"]
name    = "odc-strip64"
design  = "designs/odc_strip64.json"
patience = 3

# The released layout is the full flow's (odc_flow_strip64.toml); -D
# layout=eco_metal judges the metal-only change on it, with its folders set
# by make eco-metal-signoff STRIP_WORDS=64. The idle-power run sets the
# workload with -D.
[vars]
func_sdc        = "constraints/odc_func.sdc"
layout          = "flow_strip64"
power_corner    = "typ_1p20V_25C"
workload        = "test=workload"
power_from      = "steady_start_ns"
power_to        = "steady_end_ns"

# ----------------------------------------------------------------------------
# Power: the sustained workload's steady state
# ----------------------------------------------------------------------------
[power]
corner   = "$power_corner"
workload = "$workload"
from_ns  = "$power_from"
to_ns    = "$power_to"

# At least 5% below release 1.4's 18.657 mW (run r21) in this same check
[[goal]]
figure = "power_mw"
max    = 17.70

# At least 5% below release 1.4's die of 1,611,142 um2
[[goal]]
figure = "die_area_um2"
max    = 1530585

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_64x32_c2"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
