# ============================================================================
# odc_flow.toml : layout files of the full flow
# ============================================================================

[files]
synth = "build/odc/synth/odc.v"
def   = "build/odc/final/odc.def"
gds   = "build/odc/final/odc.gds"

# ----------------------------------------------------------------------------
# Frozen against release 1.2
# ----------------------------------------------------------------------------
# Release 1.3 is a new layout with spare cells, inside release 1.2's outline
# and pins, so the chip keeps its integration: the ports, their pins and
# order, and the outline of release 1.2, which make release-1.2 rebuilds.
[frozen]
start  = "build/odc_1.2/final/odc.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 is placed and routed anew with spare cells and the revision code, inside release 1.2's outline and pins"
