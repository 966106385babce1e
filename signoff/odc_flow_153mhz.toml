# ============================================================================
# odc_flow_153mhz.toml : layout files of the speed grade's full flow
# ============================================================================

[files]
synth = "build/odc_153mhz/synth/odc.v"
def   = "build/odc_153mhz/final/odc.def"
gds   = "build/odc_153mhz/final/odc.gds"

# ----------------------------------------------------------------------------
# Frozen against release 1.4
# ----------------------------------------------------------------------------
# The grade is placed and routed anew at 153.6 MHz inside release 1.4's
# outline and pins, so a chip can take either grade in the same site
[frozen]
start  = "build/odc_1.4/final/odc.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 153.6 MHz grade is placed and routed anew inside release 1.4's outline and pins"
