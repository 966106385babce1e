# ============================================================================
# eco_metal.mk : metal-only ECO on the spare cells of a routed layout
# ============================================================================

# ============================================================================
# Patch
# ============================================================================
# The start is a routed layout with spare cells (odc.v, odc.def, odc.odb in
# one folder), and the change a patch of rtl/ that applies with -p1 from the
# repository root. These rules never build the start.
ECO_METAL       ?= $(BUILD)/eco_metal
ECO_METAL_START ?= $(BUILD)/final
ECO_METAL_PATCH ?= eco/$(if $(VARIANT),$(VARIANT)_change,test_change)/change.patch

ECO_METAL_STRIP    := $(if $(DERIVATIVE),RM_IHPSG13_2P_64x32_c2,RM_IHPSG13_2P_256x32_c2_bm_bist)
ECO_METAL_MEMORIES := RM_IHPSG13_1P_256x32_c2_bm_bist $(ECO_METAL_STRIP) RM_IHPSG13_1P_64x64_c2_bm_bist
ECO_METAL_LIBERTY  := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                      $(foreach memory,$(ECO_METAL_MEMORIES),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(memory)_slow_1p08V_125C.lib)

# On the derivative the new register's leaf arrives 0.45 ns ahead of the
# gated register that it feeds at the fast corner, and two spare buffers left
# hold 30 ps short
ECO_METAL_HOLD_BUFFERS ?= $(if $(DERIVATIVE),4,2)
ECO_METAL_ARGS     := $(addprefix --liberty ,$(ECO_METAL_LIBERTY)) --def $(ECO_METAL_START)/odc.def \
                      --hold-buffers $(ECO_METAL_HOLD_BUFFERS)

# The design's sources with the patch applied, in a folder of their own. A
# patch of any file outside the design's list would be lost, so it stops here.
$(ECO_METAL)/src/sources.f: $(DESIGN_FILES) $(ECO_METAL_PATCH)
	@rm -rf $(ECO_METAL)/src
	@mkdir -p $(ECO_METAL)/src
	@cp --parents $(DESIGN_FILES) $(ECO_METAL)/src/
	@for file in $$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(ECO_METAL_PATCH)); do \
	  case " $(DESIGN_FILES) " in *" $$file "*) ;; \
	  *) echo "eco-metal: the patch changes $$file, which design.json does not list"; exit 1;; esac; \
	done
	@patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_METAL)/src < $(ECO_METAL_PATCH)
	@printf '$(ECO_METAL)/src/%s\n' $(DESIGN_FILES) > $@

# The patched RTL through the project's own synthesis
$(ECO_METAL)/synth/odc.v: $(ECO_METAL)/src/sources.f $(SDC_FILES) tools/synth.tcl tools/tools.mk
	@mkdir -p $(ECO_METAL)/synth
	@cp $(SDC_FILES) $(ECO_METAL)/synth/
	@$(call logged,eco_metal_synth,$(call synthesize,$(ECO_METAL)/synth,$(ECO_METAL)/reports,$(SDC_FUNC),$(ECO_METAL)/src/sources.f,$(LANES),$(DEFINES)))
	@cat $(ECO_METAL)/reports/synth_cells.rpt

# Edit list of spare and tie cells, and the report of the patch
$(ECO_METAL)/edits.txt: $(ECO_METAL)/synth/odc.v $(ECO_METAL_START)/odc.v $(ECO_METAL_START)/odc.def \
                        scripts/eco_spare.py scripts/eco_diff.py
	@rm -f $@
	@$(call logged,eco_metal_patch,python3 scripts/eco_spare.py $(ECO_METAL_ARGS) --edits $@ \
	  --report $(ECO_METAL)/patch.rpt $(ECO_METAL_START)/odc.v $(ECO_METAL)/synth/odc.v)
	@sed -n '/^Endpoints/,/^Matched nets/{/^Matched nets/d;p};/^Check/,$$p' $(ECO_METAL)/patch.rpt

# The edit list's check must refuse a copy without the first edit that moves
# a spare gate's input from its tie onto a routed net
ECO_METAL_BAD := $(ECO_METAL)/bad

eco-metal-patch-bad: $(ECO_METAL)/edits.txt
	@mkdir -p $(ECO_METAL_BAD)
	@line=$$(grep -nE '^connect spare_[0-9]+_(inv|nand|nor|aoi|andor|xor|xnor|mux)[0-9]* [A-Z][0-9]? [^e]' \
	  $(ECO_METAL)/edits.txt | head -1 | cut -d: -f1); \
	  [ -n "$$line" ] || { echo "eco-metal-patch-bad: no spare gate input to drop"; exit 1; }; \
	  sed "$${line}d" $(ECO_METAL)/edits.txt > $(ECO_METAL_BAD)/edits.txt; \
	  echo "dropped: $$(sed -n "$${line}p" $(ECO_METAL)/edits.txt)"
	@if python3 scripts/eco_spare.py $(ECO_METAL_ARGS) --verify --edits $(ECO_METAL_BAD)/edits.txt \
	  $(ECO_METAL_START)/odc.v $(ECO_METAL)/synth/odc.v > $(ECO_METAL_BAD)/verify.log 2>&1; then \
	  cat $(ECO_METAL_BAD)/verify.log; echo "eco-metal-patch-bad: FAIL, the check passed the faulty list"; exit 1; fi
	@cat $(ECO_METAL_BAD)/verify.log
	@echo "eco-metal-patch-bad: PASS, the check refused the faulty list"

.PHONY: eco-metal-patch eco-metal-patch-bad
eco-metal-patch: $(ECO_METAL)/edits.txt

# ============================================================================
# Routing
# ============================================================================
# The stage also reads the start's extraction, for the slack before the
# change. A list written by hand can stand in for the patch's edit list.
ECO_METAL_EDITS ?= $(ECO_METAL)/edits.txt

$(KEYS)/eco_metal.key: $(ECO_METAL_START)/odc.odb $(ECO_METAL_START)/odc.spef $(ECO_METAL_EDITS) \
  flow/eco_metal.tcl $(FLOW) $(SDC_FILES) $(SCENES) tools/tools.mk
$(eval $(call key_rule,eco_metal,$(LAYOUT_VERSION) $(ECO_METAL_START)))

# The stage keeps its edit list, so only its own outputs are cleared
$(ECO_METAL)/odc.odb: $(KEYS)/eco_metal.key
	@mkdir -p $(ECO_METAL)
	@rm -f $(addprefix $(ECO_METAL)/odc,.odb _unchecked.odb .def .v .sdc .spef .gds)
	@$(call logged,eco_metal,START_DB=$(ECO_METAL_START)/odc.odb EDIT_LIST=$(ECO_METAL_EDITS) \
	  STAGE_DIR=$(ECO_METAL) REPORT_DIR=$(REPORTS) SDC_FILE=$(SDC_FUNC) $(SCENE_ENV) \
	  $(call lay_out,flow/eco_metal.tcl))
	@sed -n '1,/^Worst/p' $(REPORTS)/eco_metal.rpt

# The GDS comes from the pattern rule of the released layout
.PHONY: eco-metal eco-metal-signoff
eco-metal: $(ECO_METAL)/odc.odb $(ECO_METAL)/odc.gds

# Frozen placement, the routed netlist against the patched synthesis, rule
# decks, antennas and timing of the ECO layout, against its own start
eco-metal-signoff: eco-metal
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D layout=eco_metal \
	  -D eco_metal=$(ECO_METAL) -D eco_metal_start=$(ECO_METAL_START) \
	  --only frozen,equiv,drc,lvs,antenna,timing --out build/signoff/eco_metal$(SUFFIX)

# ============================================================================
# Checks of the ECO layout
# ============================================================================
# The routed netlist against the patched RTL, in two proofs: the patched
# synthesis against the patched RTL here, guided by its own stages, and the
# routed netlist against that synthesis in the sign-off run's equiv check
# (eco-metal-signoff). Proved against the RTL in one step, with either
# synthesis' stages as hints, the rise test's two compare points were left
# open at the budget (run r20).
eco-metal-equiv: $(ECO_METAL)/synth/odc.v
	@$(call logged,eco_metal_equiv,$(call prove_equal,$(ECO_METAL)/synth/odc.v,$(ECO_METAL)/synth/stages,$(ECO_METAL)/equiv_synth,$$(cat $(ECO_METAL)/src/sources.f)))
	@grep -h "Verdict" $(ECO_METAL)/equiv_synth/equiv.log

# Every layer below Metal1 and every cell's own geometry against the start,
# and the check failing on a moved and a swapped cell of the start
eco-metal-base: $(ECO_METAL)/odc.gds
	@$(MAKE) --no-print-directory base-layers BASE_REF=$(ECO_METAL_START)/odc.gds BASE_GDS=$(ECO_METAL)/odc.gds \
	  BASE_REPORT=$(ECO_METAL)/base_layers.rpt
	@$(MAKE) --no-print-directory base-layers-bad BASE_REF=$(ECO_METAL_START)/odc.gds BASE_BAD=$(ECO_METAL)/base_bad

.PHONY: eco-metal-equiv eco-metal-base
