# ============================================================================
# equiv.mk : equivalence proof must refute a faulty netlist
# ============================================================================

# ----------------------------------------------------------------------------
# Faulty netlist
# ----------------------------------------------------------------------------
# Gate _28034_ is the nand2 that drives u_regs.rdata_hold[4] in release
# 1.3's routed netlist. Another layout renames its gates, so the target stops
# where the gate is not found exactly once rather than prove an unchanged
# copy. Gate _47573_ of release 1.2, deep in the growth unit's rise test, is
# still left undecided (exit 2) with the same setup.
FAULT_NETLIST ?= $(FINAL)/odc.v
FAULT_STAGES  ?= $(EQUIV_STAGES)
FAULT_SOURCES ?= $(RTL_FILES)
FAULT_GATE    ?= _28034_
FAULT_FROM    ?= sg13g2_nand2_1
FAULT_TO      ?= sg13g2_nor2_1
FAULT_DIR     := $(BUILD)/equiv_fault

.PHONY: equiv-fault

equiv-fault: $(FAULT_NETLIST)
	@mkdir -p $(FAULT_DIR)
	@count=$$(grep -c -E '^ *$(FAULT_FROM) $(FAULT_GATE) ' $< || true); \
	  [ "$$count" = 1 ] || { echo "equiv-fault: $(FAULT_FROM) $(FAULT_GATE) found $$count times in $<"; exit 1; }
	@sed -E 's/^( *)$(FAULT_FROM) $(FAULT_GATE) /\1$(FAULT_TO) $(FAULT_GATE) /' $< > $(FAULT_DIR)/odc_faulty.v
	@cmp -s $< $(FAULT_DIR)/odc_faulty.v && { echo "equiv-fault: no gate was changed"; exit 1; } || true
	@$(call logged,equiv_fault,$(call refute_faulty,$(FAULT_DIR)/odc_faulty.v,$(FAULT_STAGES),$(FAULT_DIR)/proof,$(FAULT_SOURCES)))
	@grep -h "compare point differs" $(LOGS)/equiv_fault.log
