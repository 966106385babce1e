# ============================================================================
# eco.mk : functional ECO stage on a routed database
# ============================================================================

# The start is a routed, filled and signed-off database with its extraction,
# and the netlist that synthesis gave for it. These rules never build it.
START_DB      ?= $(RELEASE_1_0)/final/odc.odb
START_NETLIST ?= $(RELEASE_1_0)/synth/odc.v
ECO           := $(BUILD)/eco

ECO_MEMORIES := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
ECO_LIBERTY  := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(foreach memory,$(ECO_MEMORIES),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(memory)_slow_1p08V_125C.lib)

# ============================================================================
# Change list
# ============================================================================
# Register cones of the start's netlist against the present synthesis
$(KEYS)/eco_diff.key: $(START_NETLIST) $(BUILD)/synth/odc.v scripts/eco_diff.py
$(eval $(call key_rule,eco_diff,$(START_NETLIST) $(ECO_LIBERTY)))

$(ECO)/changes.eco: $(KEYS)/eco_diff.key
	@mkdir -p $(ECO)
	@$(call logged,eco_diff,python3 scripts/eco_diff.py $(addprefix --liberty ,$(ECO_LIBERTY)) \
	  $(START_NETLIST) $(BUILD)/synth/odc.v $(ECO))
	@sed -n '1,/^$$/p' $(ECO)/changes.txt

# ============================================================================
# ECO layout
# ============================================================================
# The stage keeps its change list, so only its own outputs are cleared
$(KEYS)/eco.key: $(START_DB) $(START_DB:.odb=.spef) $(ECO)/changes.eco flow/eco.tcl $(FLOW) $(SDC_FILES) $(SCENES) tools/tools.mk
$(eval $(call key_rule,eco,$(LAYOUT_VERSION) $(START_DB)))

$(ECO)/odc.odb: $(KEYS)/eco.key
	@rm -f $(addprefix $(ECO)/odc.,odb def v sdc spef gds)
	@$(call logged,eco,START_DB=$(START_DB) CHANGE_LIST=$(ECO)/changes.eco STAGE_DIR=$(ECO) \
	  REPORT_DIR=$(REPORTS) SDC_FILE=$(SDC_FUNC) $(SCENE_ENV) $(call lay_out,flow/eco.tcl))
	@sed -n '1,/^Worst/p' $(REPORTS)/eco_report.rpt

.PHONY: eco-diff eco eco-gds
eco-diff: $(ECO)/changes.eco
eco:      $(ECO)/odc.odb
eco-gds:  $(ECO)/odc.gds
