# ============================================================================
# odc_flow.toml : layout files of the full flow
# ============================================================================

[files]
synth = "build/odc/synth/odc.v"
def   = "build/odc/final/odc.def"
gds   = "build/odc/final/odc.gds"

# ----------------------------------------------------------------------------
# Frozen against release 1.1
# ----------------------------------------------------------------------------
# Release 1.2 is a new layout of the same outline, so the chip keeps its
# integration: the ports, their pins and order, and the outline of release
# 1.1, which make release-1.1 rebuilds.
[frozen]
start  = "build/odc_1.1/eco/odc.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 is placed and routed anew for power, inside release 1.1's outline and pins"
