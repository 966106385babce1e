# ============================================================================
# odc_153mhz.toml : sign-off configuration of the 153.6 MHz speed grade
# ============================================================================

include = ["signoff/odc_153mhz.limits.toml", "signoff/odc_block.toml", "signoff/odc_sources.toml",
           "signoff/odc_$layout.toml"]
name    = "odc-153mhz"
design  = "designs/odc_153mhz.json"
patience = 3

# The grade keeps release 1.4's die, pins and grid, so it shares the
# reference configuration's supply feed points. Its bench runs take 6.5104 ns
# and ten cycles a sample (designs/odc_153mhz.json). The idle-power run sets
# the workload with -D.
[vars]
func_sdc        = "constraints/odc_153mhz_func.sdc"
layout          = "flow_153mhz"
power_corner    = "typ_1p20V_25C"
workload        = "test=workload,sample_cycles=10"
power_from      = "steady_start_ns"
power_to        = "steady_end_ns"

# ----------------------------------------------------------------------------
# Power: the sustained workload's steady state at ten cycles a sample
# ----------------------------------------------------------------------------
[power]
corner   = "$power_corner"
workload = "$workload"
from_ns  = "$power_from"
to_ns    = "$power_to"

# Within the reference configuration's budget of 18.67 mW, so that one
# thermal design serves both grades; run r25's capture trial drew 18.569 mW
# before spares and closure buffers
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
