# ============================================================================
# odc_eco_metal.toml : layout files of the metal-only ECO
# ============================================================================

# make eco-metal-signoff sets both folders from the make variables ECO_METAL
# and ECO_METAL_START
[vars]
eco_metal       = "build/odc/eco_metal"
eco_metal_start = "build/odc/final"

# files.synth is the patched RTL's synthesis, so equiv judges the change
[files]
synth = "$eco_metal/synth/odc.v"
def   = "$eco_metal/odc.def"
gds   = "$eco_metal/odc.gds"

# ----------------------------------------------------------------------------
# Frozen against the routed release 1.4 database
# ----------------------------------------------------------------------------
[frozen]
start  = "$eco_metal_start/odc.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a metal-only change rewires spare cells, tie cells and inputs of existing cells in release 1.4's base layers, and moves, adds or removes no cell; the clock tree is not kept, because a spare flop taken into use on the ungated clock moves from its group's gate onto the tree's leaf net beside it"
