# ============================================================================
# odc_flow.toml : layout files of the full flow
# ============================================================================

[files]
synth = "build/odc/synth/odc.v"
def   = "build/odc/final/odc.def"
gds   = "build/odc/final/odc.gds"

# ----------------------------------------------------------------------------
# Frozen against release 1.4
# ----------------------------------------------------------------------------
# Release 1.7 is a new layout of the repaired RTL inside release 1.4's
# outline and pins, so the chip keeps its integration: the ports, their pins
# and order, and the outline of release 1.4, which make release-1.4 rebuilds.
[frozen]
start  = "build/odc_1.4/final/odc.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.7 is placed and routed anew with the repaired RTL, inside release 1.4's outline and pins"
