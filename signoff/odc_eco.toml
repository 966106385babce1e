# ============================================================================
# odc_eco.toml : layout files of the ECO on release 1.0
# ============================================================================

# Release 1.1 as make release-1.1 rebuilds it. The RTL checks read
# design.json, which names the current RTL, so a whole run of this layout
# stands only at release 1.1's own commit, 96d7d7a.
# files.synth is release 1.1's synthesis, so equiv judges the patch
[files]
synth = "build/odc_1.1/synth/odc.v"
def   = "build/odc_1.1/eco/odc.def"
gds   = "build/odc_1.1/eco/odc.gds"

# ----------------------------------------------------------------------------
# Frozen against the routed release 1.0 database
# ----------------------------------------------------------------------------
[frozen]
start  = "build/odc_1.0/final/odc.def"
# The ECO removes four cells and adds five tie cells (eco_tie_*), which no
# kept item counts. Each removed cell is dead in the new RTL:
#   u_core_cfg_rst_sync.meta_q, sync_q  the core reset synchronizer on cfg_clk
#                                       that fed only the acknowledge
#                                       synchronizer's reset, and clock sinks
#   _45383_                             its test_mode bypass multiplexer
#   rebuffer2887                        a reset buffer whose loads were all
#                                       u_regs.rdata_hold flops
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_core_cfg_rst_sync.meta_q$_DFF_PN0_", "u_core_cfg_rst_sync.sync_q$_DFF_PN0_", "_45383_", "rebuffer2887"]
reason = "R16 removes the core reset synchronizer on cfg_clk, its bypass multiplexer and a reset buffer left without loads"
