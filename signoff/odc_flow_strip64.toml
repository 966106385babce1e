# ============================================================================
# odc_flow_strip64.toml : layout files of the derivative's full flow
# ============================================================================

[files]
synth = "build/odc_strip64/synth/odc.v"
def   = "build/odc_strip64/final/odc.def"
gds   = "build/odc_strip64/final/odc.gds"
