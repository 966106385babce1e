# ============================================================================
# odc_flow_strip64.toml : layout files of the derivative's full flow
# ============================================================================

[files]
synth = "build/odc_strip64/synth/odc.v"
def   = "build/odc_strip64/final/odc.def"
gds   = "build/odc_strip64/final/odc.gds"

# ----------------------------------------------------------------------------
# Frozen against release 1.5
# ----------------------------------------------------------------------------
# Release 1.7's derivative is placed and routed anew inside release 1.5's
# outline and pins, which make release-1.5 rebuilds
[frozen]
start  = "build/odc_1.5/final/odc.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.7's derivative is placed and routed anew with the repaired RTL, inside release 1.5's outline and pins"
