# ============================================================================
# odc_flow_1_4.toml : layout files of release 1.4 as rebuilt
# ============================================================================

# Release 1.4 as make release-1.4 rebuilds it, for analysis runs on the
# released layout while build/odc holds a later one (-D layout=flow_1_4)
[files]
synth = "build/odc_1.4/synth/odc.v"
def   = "build/odc_1.4/final/odc.def"
gds   = "build/odc_1.4/final/odc.gds"

# ----------------------------------------------------------------------------
# Frozen against release 1.3
# ----------------------------------------------------------------------------
[frozen]
start  = "build/odc_1.3/final/odc.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 is placed and routed anew with the memory test, inside release 1.3's outline and pins"
