# ============================================================================
# odc_flow.toml : layout files of the full flow
# ============================================================================

[files]
synth = "build/odc/synth/odc.v"
def   = "build/odc/final/odc.def"
gds   = "build/odc/final/odc.gds"
