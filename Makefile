# ============================================================================
# Makefile : build targets of the odc block
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

include tools/tools.mk

# ============================================================================
# Design inputs
# ============================================================================
# LANES overrides the RTL's default for trial synthesis only, in a folder of
# its own
LANES     ?=

# STRIP_WORDS=64 builds the derivative with the 64-word FFT strips, in a
# folder of its own; the RTL takes it as the define ODC_STRIP64
STRIP_WORDS ?= 256
ifeq ($(STRIP_WORDS),64)
DERIVATIVE := strip64
else ifneq ($(STRIP_WORDS),256)
$(error STRIP_WORDS is 256 or 64, not $(STRIP_WORDS))
endif

# SPEED_GRADE=153 builds the speed grade of the reference configuration at
# 153.6 MHz, ten cycles a sample, in a folder of its own; the RTL takes it as
# the define ODC_153MHZ
SPEED_GRADE ?= 138
ifeq ($(SPEED_GRADE),153)
GRADE := 153mhz
else ifneq ($(SPEED_GRADE),138)
$(error SPEED_GRADE is 138 or 153, not $(SPEED_GRADE))
endif
ifneq ($(and $(DERIVATIVE),$(GRADE)),)
$(error the 153.6 MHz grade is a grade of the reference configuration, so STRIP_WORDS stays 256)
endif

VARIANT   := $(DERIVATIVE)$(GRADE)
DEFINES   := $(if $(DERIVATIVE),ODC_STRIP64)$(if $(GRADE),ODC_153MHZ)

# Each configuration has its own sign-off configuration, and its runs their
# own folders
SUFFIX         := $(if $(VARIANT),_$(VARIANT))
SIGNOFF_CONFIG := signoff/odc$(SUFFIX).toml
SIGNOFF_NAME   := odc$(if $(VARIANT),-$(VARIANT))
BUILD     ?= build/odc$(SUFFIX)$(if $(LANES),/lanes$(LANES))
DESIGN_JSON  := $(if $(VARIANT),designs/odc_$(VARIANT).json,design.json)

# Core period and cycles a sample of the benches: the configuration's clock,
# and ten cycles at 153.6 MHz
CORE_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
SAMPLE_CYCLES  := $(if $(GRADE),10,9)
CADENCE_ARGS   := +period_ns=$(CORE_PERIOD_NS) +sample_cycles=$(SAMPLE_CYCLES)
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_FILES    ?= $(DESIGN_FILES)

# Releases keep their own RTL under release/, so a change of rtl/ or of
# design.json never reaches them. Release 1.1 lists its files in
# release/1.1/files.txt, and release 1.0 is release 1.1 with the files kept
# under release/1.0 in place of its own.
FILES_1_1     := $(file < release/1.1/files.txt)
RTL_FILES_1_1 := $(addprefix release/1.1/,$(FILES_1_1))
FILES_1_2     := $(file < release/1.2/files.txt)
RTL_FILES_1_2 := $(addprefix release/1.2/,$(FILES_1_2))
FILES_1_3     := $(file < release/1.3/files.txt)
RTL_FILES_1_3 := $(addprefix release/1.3/,$(FILES_1_3))
FILES_1_4     := $(file < release/1.4/files.txt)
RTL_FILES_1_4 := $(addprefix release/1.4/,$(FILES_1_4))
FILES_1_6     := $(file < release/1.6/files.txt)
RTL_FILES_1_6 := $(addprefix release/1.6/,$(DESIGN_FILES))
FILES_1_7     := $(file < release/1.7/files.txt)
RTL_FILES_1_7 := $(addprefix release/1.7/,$(DESIGN_FILES))
RTL_FILES_1_0 := $(foreach file,$(FILES_1_1),$(or $(wildcard release/1.0/$(file)),release/1.1/$(file)))

# Each release's build folder always takes that release's RTL and layout, so
# no other target can overwrite the release there. Release 1.0 is the full
# flow's layout, and release 1.1 the ECO on release 1.0's routed database.
RELEASE_1_0 := build/odc_1.0
RELEASE_1_1 := build/odc_1.1
RELEASE_1_2 := build/odc_1.2
RELEASE_1_3 := build/odc_1.3
RELEASE_1_4 := build/odc_1.4
RELEASE_1_5 := build/odc_1.5
RELEASE_1_6 := build/odc_1.6

# Release 1.7 has all three configurations, each in a folder of its own
RELEASE_1_7_BUILDS := build/odc_1.7 build/odc_1.7_strip64 build/odc_1.7_153mhz

ifneq ($(filter $(RELEASE_1_0) $(RELEASE_1_1),$(BUILD)),)
ifeq ($(FILES_1_1),)
$(error no file list in release/1.1/files.txt)
endif
endif

# Release 1.2 keeps release 1.1's outline and pins, which the floorplan takes
# from flow/interface_1_1.tcl (written by scripts/pin_interface.py from release
# 1.1's routed DEF); the earlier releases derive theirs from the netlist.
INTERFACE_FILE ?= flow/interface_1_1.tcl

# The earlier releases also keep the flow settings that they were built with
FLOW_OVERLAY :=

ifeq ($(BUILD),$(RELEASE_1_0))
override RTL_FILES      := $(RTL_FILES_1_0)
override FINAL          := $(BUILD)/final
override INTERFACE_FILE :=
FLOW_OVERLAY            := release/1.0/flow_settings.tcl
endif

ifeq ($(BUILD),$(RELEASE_1_2))
ifeq ($(FILES_1_2),)
$(error no file list in release/1.2/files.txt)
endif
override RTL_FILES := $(RTL_FILES_1_2)
FLOW_OVERLAY       := release/1.2/flow_settings.tcl
endif

ifeq ($(BUILD),$(RELEASE_1_3))
ifeq ($(FILES_1_3),)
$(error no file list in release/1.3/files.txt)
endif
override RTL_FILES := $(RTL_FILES_1_3)
FLOW_OVERLAY       := release/1.3/flow_settings.tcl
endif

ifeq ($(BUILD),$(RELEASE_1_4))
ifeq ($(FILES_1_4),)
$(error no file list in release/1.4/files.txt)
endif
ifneq ($(VARIANT),)
$(error release 1.4 is the reference configuration at 138.24 MHz)
endif
override RTL_FILES := $(RTL_FILES_1_4)
SDC_FUNC           := release/1.4/constraints/odc_func.sdc
SDC_SHIFT          := release/1.4/constraints/odc_shift.sdc
endif

# Releases 1.5 and 1.6 share one copy of the RTL. The memory clock step
# after the tree and the capture step came with release 1.6, which keeps its
# own copies, and the releases before it have no memory clock step.
MACRO_CLOCK_SCRIPT  ?= flow/macro_clock.tcl
CAPTURE_SCRIPT      ?= flow/capture.tcl
REVISION_TIE_SCRIPT ?= flow/revision_ties.tcl
ROUTE_REPAIR_SCRIPT ?= flow/route_repair.tcl

ifneq ($(filter $(RELEASE_1_0) $(RELEASE_1_2) $(RELEASE_1_3) $(RELEASE_1_4) $(RELEASE_1_5),$(BUILD)),)
override MACRO_CLOCK_SCRIPT :=
endif

# The steps that hold the revision tie pairs side by side and repair the
# routed nets came with release 1.8, so the releases before it are built
# without them
ifneq ($(filter $(RELEASE_1_0) $(RELEASE_1_1) $(RELEASE_1_2) $(RELEASE_1_3) $(RELEASE_1_4) $(RELEASE_1_5) $(RELEASE_1_6) \
                $(RELEASE_1_7_BUILDS),$(BUILD)),)
override REVISION_TIE_SCRIPT :=
override ROUTE_REPAIR_SCRIPT :=
endif

ifneq ($(filter $(RELEASE_1_5) $(RELEASE_1_6),$(BUILD)),)
ifneq ($(filter-out $(FILES_1_6),$(DESIGN_FILES)),)
$(error release/1.6/files.txt lacks $(filter-out $(FILES_1_6),$(DESIGN_FILES)))
endif
override RTL_FILES := $(RTL_FILES_1_6)
endif

ifeq ($(BUILD),$(RELEASE_1_5))
ifeq ($(DERIVATIVE),)
$(error release 1.5 is the derivative, STRIP_WORDS=64)
endif
endif

ifneq ($(filter $(RELEASE_1_7_BUILDS),$(BUILD)),)
ifneq ($(filter-out $(FILES_1_7),$(DESIGN_FILES)),)
$(error release/1.7/files.txt lacks $(filter-out $(FILES_1_7),$(DESIGN_FILES)))
endif
ifneq ($(BUILD),build/odc_1.7$(SUFFIX))
$(error $(BUILD) holds another configuration of release 1.7 than $(SUFFIX))
endif
override RTL_FILES := $(RTL_FILES_1_7)
endif

ifeq ($(BUILD),$(RELEASE_1_6))
ifeq ($(GRADE),)
$(error release 1.6 is the speed grade, SPEED_GRADE=153)
endif
override MACRO_CLOCK_SCRIPT := release/1.6/macro_clock.tcl
override CAPTURE_SCRIPT     := release/1.6/capture.tcl
endif

# The speed grade keeps release 1.4's outline, pins and floorplan, and takes
# its own period and crossing bound from the constraints
ifneq ($(GRADE),)
SDC_FUNC     := constraints/odc_$(GRADE)_func.sdc
FLOW_OVERLAY := flow/$(GRADE)_settings.tcl
endif

# The derivative has an outline of its own, drawn by the same rule as the
# reference configuration's first one, with the ports in release 1.4's order
# along each edge
ifneq ($(DERIVATIVE),)
FLOW_OVERLAY := flow/$(DERIVATIVE)_settings.tcl
endif

# Releases 1.5 and 1.6 keep the settings that they were built with
ifeq ($(BUILD),$(RELEASE_1_5))
FLOW_OVERLAY := release/1.5/flow_settings.tcl
endif
ifeq ($(BUILD),$(RELEASE_1_6))
FLOW_OVERLAY := release/1.6/flow_settings.tcl
endif

# Later layouts of the derivative keep release 1.5's die and pins, from
# flow/interface_1_5.tcl (written by scripts/pin_interface.py from release
# 1.5's routed DEF)
ifneq ($(DERIVATIVE),)
ifeq ($(BUILD),$(RELEASE_1_5))
override INTERFACE_FILE :=
PIN_ORDER_FILE          := flow/interface_1_1.tcl
else
override INTERFACE_FILE := flow/interface_1_5.tcl
endif
endif

ifeq ($(BUILD),$(RELEASE_1_1))
override INTERFACE_FILE :=
FLOW_OVERLAY            := release/1.0/flow_settings.tcl
override RTL_FILES     := $(RTL_FILES_1_1)
override FINAL         := $(BUILD)/eco
override START_DB      := $(RELEASE_1_0)/final/odc.odb
override START_NETLIST := $(RELEASE_1_0)/synth/odc.v
endif

# Releases 1.0 to 1.3 were built with the constraints kept under release/1.3
ifneq ($(filter $(RELEASE_1_0) $(RELEASE_1_1) $(RELEASE_1_2) $(RELEASE_1_3),$(BUILD)),)
SDC_FUNC  := release/1.3/constraints/odc_func.sdc
SDC_SHIFT := release/1.3/constraints/odc_shift.sdc
endif

SDC_FUNC  ?= constraints/odc_func.sdc
SDC_SHIFT ?= constraints/odc_shift.sdc
SDC_FILES := $(sort $(SDC_FUNC) $(SDC_SHIFT) $(wildcard $(dir $(SDC_FUNC))*.sdc))
FLOW      := flow/settings.tcl flow/common.tcl $(FLOW_OVERLAY)
export FLOW_OVERLAY
PIN_ORDER_FILE ?=

REPORTS   := $(BUILD)/reports
LOGS      := $(BUILD)/logs
KEYS      := $(BUILD)/keys

# ============================================================================
# Stage bookkeeping
# ============================================================================
# A stage runs again only when the content of its inputs changes: its key
# file, a hash of those inputs, is rewritten only then.
# $(call key_rule,STAGE,WORDS)
define key_rule
$(KEYS)/$(1).key: FORCE
	@mkdir -p $(KEYS)
	@{ echo "$(2)"; cat $$(filter-out FORCE,$$^); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Each run keeps its own log, and the stage's time goes to times.txt
# $(call logged,STAGE,COMMAND)
logged = mkdir -p $(LOGS) $(REPORTS); \
  start=$$(date +%s); log=$(LOGS)/$(1)-$$(date +%Y%m%d-%H%M%S).log; \
  ln -sfn $$(basename $$log) $(LOGS)/$(1).log; \
  ( $(2) ) > $$log 2>&1 || { tail -30 $$log; echo "$(1) failed, see $$log"; exit 1; }; \
  echo "$(1) $$(( $$(date +%s) - start )) s $$(date +%FT%T)" >> $(LOGS)/times.txt; \
  echo "$(1): $$(( $$(date +%s) - start )) s"

# ============================================================================
# Synthesis
# ============================================================================
$(KEYS)/synth.key: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk
$(eval $(call key_rule,synth,$(SYNTHESIS_VERSION) LANES=$(LANES) DEFINES=$(DEFINES) $(RTL_FILES)))

$(BUILD)/synth/odc.v: $(KEYS)/synth.key
	@mkdir -p $(BUILD)/synth
	@printf '%s\n' $(RTL_FILES) > $(BUILD)/synth/sources.f
	@cp $(SDC_FILES) $(BUILD)/synth/
	@$(call logged,synth,$(call synthesize,$(BUILD)/synth,$(REPORTS),$(SDC_FUNC),$(BUILD)/synth/sources.f,$(LANES),$(DEFINES)))
	@cat $(REPORTS)/synth_cells.rpt

# ============================================================================
# Layout stages
# ============================================================================
# $(call layout_stage,STAGE,SCRIPT,INPUTS,ENVIRONMENT)
define layout_stage
$(KEYS)/$(1).key: $(3) $(2) $(FLOW) $(SDC_FILES) tools/tools.mk
$(eval $(call key_rule,$(1),$(LAYOUT_VERSION)))

$(BUILD)/$(1)/odc.odb: $(KEYS)/$(1).key
	@rm -rf $(BUILD)/$(1)
	@$$(call logged,$(1),$(4) STAGE_DIR=$(BUILD)/$(1) REPORT_DIR=$(REPORTS) SDC_FILE=$(SDC_FUNC) $(call lay_out,$(2)))
endef

$(eval $(call layout_stage,floorplan,flow/floorplan.tcl,$(BUILD)/synth/odc.v $(INTERFACE_FILE) $(PIN_ORDER_FILE),NETLIST=$(BUILD)/synth/odc.v INTERFACE_FILE=$(INTERFACE_FILE) PIN_ORDER_FILE=$(PIN_ORDER_FILE)))
$(eval $(call layout_stage,scan,flow/scan_replace.tcl,$(BUILD)/floorplan/odc.odb,STAGE_IN=$(BUILD)/floorplan))
$(eval $(call layout_stage,pdn,flow/pdn.tcl,$(BUILD)/scan/odc.odb,STAGE_IN=$(BUILD)/scan))
$(eval $(call layout_stage,place,flow/place.tcl,$(BUILD)/pdn/odc.odb flow/scan_stitch.tcl flow/spares.tcl $(CAPTURE_SCRIPT) $(REVISION_TIE_SCRIPT),STAGE_IN=$(BUILD)/pdn CAPTURE_SCRIPT=$(CAPTURE_SCRIPT) REVISION_TIE_SCRIPT=$(REVISION_TIE_SCRIPT)))

# Placed timing of both modes at the slow corner
$(REPORTS)/timing_func.rpt $(REPORTS)/timing_shift.rpt: $(REPORTS)/timing_%.rpt: $(BUILD)/place/odc.odb flow/report_timing.tcl
	@$(call logged,timing_$*,MODE=$* STAGE_IN=$(BUILD)/place REPORT_DIR=$(REPORTS) \
	  SDC_FILE=$(if $(filter func,$*),$(SDC_FUNC),$(SDC_SHIFT)) $(call lay_out,flow/report_timing.tcl))
	@head -2 $@


$(BUILD)/place/odc.png: $(BUILD)/place/odc.odb flow/picture.tcl
	@$(call logged,picture,STAGE_IN=$(BUILD)/place IMAGE=$@ $(call draw,flow/picture.tcl))

# ============================================================================
# Clock tree, routing and final views
# ============================================================================
# From the clock tree on, each stage times and repairs both modes at both
# corners in one session
SCENES    := flow/corners.tcl
SCENE_ENV := SHIFT_SDC_FILE=$(SDC_SHIFT)

$(eval $(call layout_stage,cts,flow/cts.tcl,$(BUILD)/place/odc.odb $(SCENES) $(MACRO_CLOCK_SCRIPT),STAGE_IN=$(BUILD)/place $(SCENE_ENV) MACRO_CLOCK_SCRIPT=$(MACRO_CLOCK_SCRIPT)))
$(eval $(call layout_stage,grt,flow/grt.tcl,$(BUILD)/cts/odc.odb $(SCENES),STAGE_IN=$(BUILD)/cts $(SCENE_ENV)))
$(eval $(call layout_stage,drt,flow/drt.tcl,$(BUILD)/grt/odc.odb $(SCENES) $(ROUTE_REPAIR_SCRIPT),STAGE_IN=$(BUILD)/grt $(SCENE_ENV) ROUTE_REPAIR_SCRIPT=$(ROUTE_REPAIR_SCRIPT)))
$(eval $(call layout_stage,final,flow/finish.tcl,$(BUILD)/drt/odc.odb $(SCENES),STAGE_IN=$(BUILD)/drt $(SCENE_ENV)))

# ============================================================================
# Functional ECO on the routed database of release 1.0
# ============================================================================
include flow/eco.mk

# ============================================================================
# Released layout
# ============================================================================
# Release 1.2 is the full flow's database, as release 1.0 was; release 1.1's
# folder takes the ECO stage's (see above).
FINAL ?= $(BUILD)/final

# Chains as stitched, or as the ECO left them
STITCH_REPORT ?= $(if $(filter $(BUILD)/eco,$(FINAL)),$(FINAL)/scan_chains.rpt,$(REPORTS)/scan_chains.rpt)

# The routed DEF with the kit's cell and memory layouts
$(BUILD)/%/odc.gds: $(BUILD)/%/odc.odb flow/gds.py
	@$(call logged,gds,klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/$*/odc.def -rd gds_file=$@)

# Extracted timing of both modes at both corners
$(REPORTS)/final_timing.rpt: $(FINAL)/odc.odb flow/final_timing.tcl $(SCENES)
	@$(call logged,final_timing,STAGE_IN=$(FINAL) REPORT_DIR=$(REPORTS) SDC_FILE=$(SDC_FUNC) $(SCENE_ENV) \
	  $(call lay_out,flow/final_timing.tcl))
	@grep -E "^(wns|tns)" $@

$(FINAL)/odc.png: $(FINAL)/odc.odb flow/picture.tcl
	@$(call logged,final_picture,STAGE_IN=$(FINAL) IMAGE=$@ $(call draw,flow/picture.tcl))

# The global route's congested edges over the final layout
$(FINAL)/congestion.png: $(FINAL)/odc.gds scripts/congestion_picture.py
	@$(call logged,congestion_picture,klayout -zz -r scripts/congestion_picture.py -rd gds_file=$(FINAL)/odc.gds \
	  -rd report=$(REPORTS)/grt_congestion.rpt -rd image=$@)

.PHONY: congestion-picture
congestion-picture: $(FINAL)/congestion.png

# The GDS with the spare groups marked over the memories, straps and cells
$(FINAL)/odc_spares.png: $(FINAL)/odc.gds scripts/spare_picture.py
	@$(call logged,spare_picture,klayout -zz -r scripts/spare_picture.py -rd gds_file=$(FINAL)/odc.gds \
	  -rd def_file=$(FINAL)/odc.def -rd image=$@)

# The GDS with the memory test's registers and clock gates marked
$(FINAL)/odc_mbist.png: $(FINAL)/odc.gds scripts/test_logic_picture.py
	@$(call logged,test_picture,klayout -zz -r scripts/test_logic_picture.py -rd gds_file=$(FINAL)/odc.gds \
	  -rd def_file=$(FINAL)/odc.def -rd image=$@)

# ============================================================================
# Hand-off views
# ============================================================================
VIEWS        := $(BUILD)/views
VIEW_CORNERS := slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C
MODEL_SDC    := $(BUILD)/timing_model/odc_func.sdc

# Layout, netlist and functional constraints as routed
$(VIEWS)/odc.gds: $(FINAL)/odc.gds
	@mkdir -p $(VIEWS)
	@cp $< $@

$(VIEWS)/odc.v $(VIEWS)/odc.sdc: $(VIEWS)/odc.%: $(FINAL)/odc.odb
	@mkdir -p $(VIEWS)
	@cp $(FINAL)/odc.$* $@

# Parasitics of each corner: the final extraction with all capacitance scaled
# through the SPEF's unit, since the rules hold a nominal model alone. The
# scales are the sign-off extraction's maximum and minimum RC.
CAP_SCALE_slow_1p08V_125C := 1.12
CAP_SCALE_fast_1p32V_m40C := 0.88
CAP_SCALE_typ_1p20V_25C   := 1

$(VIEWS)/odc_%.spef: $(FINAL)/odc.odb
	@mkdir -p $(VIEWS)
	@sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(CAP_SCALE_$*) PF/' $(FINAL)/odc.spef > $@
	@grep -q '^\*C_UNIT $(CAP_SCALE_$*) PF$$' $@ || { rm $@; echo "no capacitance scale for $*"; exit 1; }

# The written constraints name the slow library's port driver, whose delay
# would enter every arc of every corner's model, so the models are written
# from a copy without drivers
$(MODEL_SDC): $(FINAL)/odc.odb
	@mkdir -p $(dir $@)
	@grep -v '^set_driving_cell' $(FINAL)/odc.sdc > $@

$(KEYS)/abstract.key: $(FINAL)/odc.odb flow/views.tcl $(FLOW) tools/tools.mk
$(eval $(call key_rule,abstract,$(LAYOUT_VERSION)))

$(VIEWS)/odc.lef: $(KEYS)/abstract.key
	@mkdir -p $(VIEWS)
	@rm -f $@
	@$(call logged,abstract,VIEW=abstract STAGE_IN=$(FINAL) VIEW_DIR=$(VIEWS) $(call lay_out,flow/views.tcl))

# $(call timing_view,CORNER)
define timing_view
$(KEYS)/model_$(1).key: $(FINAL)/odc.odb $(VIEWS)/odc_$(1).spef $(MODEL_SDC) flow/views.tcl $(FLOW) tools/tools.mk
$(eval $(call key_rule,model_$(1),$(LAYOUT_VERSION)))

$(VIEWS)/odc_$(1).lib: $(KEYS)/model_$(1).key
	@rm -f $$@
	@$$(call logged,model_$(1),VIEW=$(1) STAGE_IN=$(FINAL) VIEW_DIR=$(VIEWS) SDC_FILE=$(MODEL_SDC) \
	  $(call lay_out,flow/views.tcl))
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(corner))))

# Constraints of the shift mode, written from the routed database as the
# final stage applies them
$(KEYS)/sdc_shift.key: $(FINAL)/odc.odb flow/views.tcl $(SCENES) $(FLOW) $(SDC_FILES) tools/tools.mk
$(eval $(call key_rule,sdc_shift,$(LAYOUT_VERSION)))

$(VIEWS)/odc_shift.sdc: $(KEYS)/sdc_shift.key
	@mkdir -p $(VIEWS)
	@rm -f $@
	@$(call logged,sdc_shift,VIEW=shift STAGE_IN=$(FINAL) VIEW_DIR=$(VIEWS) SDC_FILE=$(SDC_FUNC) $(SCENE_ENV) \
	  $(call lay_out,flow/views.tcl))

# Scan chains traced in the netlist view
$(VIEWS)/odc_scan_chains.txt: $(VIEWS)/odc.v scripts/scan_chains.py
	@python3 scripts/scan_chains.py $< $@
	@tail -1 $@

# ============================================================================
# Read-back of the views
# ============================================================================
# Each view is read in a session of its own and the models are timed against
# the routed block. CHECK_JOBS sessions run side by side, one thread each.
CHECK_JOBS  ?= 4
CHECK_ARGS  := --def $(FINAL)/odc.def --stitch $(STITCH_REPORT) \
               --corners $(VIEW_CORNERS) --jobs $(CHECK_JOBS) \
               --settings $(CURDIR)/flow/settings.tcl $(if $(FLOW_OVERLAY),--settings $(CURDIR)/$(FLOW_OVERLAY))

check-views: views scripts/check_views.py scripts/read_views.tcl scripts/read_abstract.tcl scripts/read_gds.py
	@$(call logged,check_views,python3 scripts/check_views.py $(CHECK_ARGS) --views $(VIEWS) \
	  --report $(REPORTS)/check_views.rpt --work $(BUILD)/check_views)
	@sed -n '/^CHECK VIEWS/,$$p' $(REPORTS)/check_views.rpt

# The same check on copies of the views with one fault each, every one of
# which it must fail
check-views-bad: views scripts/bad_views.py scripts/check_views.py
	@$(call logged,check_views_bad,python3 scripts/bad_views.py --views $(VIEWS) --work $(BUILD)/views_bad \
	  -- $(CHECK_ARGS))
	@cat $(LOGS)/check_views_bad.log

# ============================================================================
# Targets
# ============================================================================
.PHONY: synth floorplan scan pdn place timing picture check-floorplan ci-flow early equiv function bench fourstate port-reset gate-check ci clean-flow FORCE
.PHONY: cts grt drt final gds final-timing final-picture spare-picture test-picture layout views check-views check-views-bad

synth:     $(BUILD)/synth/odc.v
floorplan: $(BUILD)/floorplan/odc.odb
scan:      $(BUILD)/scan/odc.odb
pdn:       $(BUILD)/pdn/odc.odb
place:     $(BUILD)/place/odc.odb
timing:    $(REPORTS)/timing_func.rpt $(REPORTS)/timing_shift.rpt
picture:   $(BUILD)/place/odc.png

cts:           $(BUILD)/cts/odc.odb
grt:           $(BUILD)/grt/odc.odb
drt:           $(BUILD)/drt/odc.odb
final:         $(FINAL)/odc.odb
gds:           $(FINAL)/odc.gds
final-timing:  $(REPORTS)/final_timing.rpt
final-picture: $(FINAL)/odc.png
spare-picture: $(FINAL)/odc_spares.png
test-picture:  $(FINAL)/odc_mbist.png

# Routed and filled database, GDS, extracted timing and picture
layout: gds final-timing final-picture

# GDS, abstract, netlist with its scan chains, constraints of both modes,
# and timing models and parasitics of each corner, with their manifest
views: $(addprefix $(VIEWS)/odc,.gds .lef .v .sdc _shift.sdc _scan_chains.txt) \
       $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/odc_$(corner).lib $(VIEWS)/odc_$(corner).spef)
	@python3 scripts/view_manifest.py $(VIEWS)

# Floorplan and placed design against the floorplan and scan targets
check-floorplan: $(BUILD)/place/odc.odb scripts/check_floorplan.tcl
	@$(call logged,check_floorplan,STAGE=floorplan DEF_FILE=$(BUILD)/floorplan/odc.def \
	  REPORT_FILE=$(REPORTS)/check_floorplan.rpt $(call lay_out,scripts/check_floorplan.tcl))
	@$(call logged,check_placement,STAGE=place DEF_FILE=$(BUILD)/place/odc.def \
	  REPORT_FILE=$(REPORTS)/check_placement.rpt $(call lay_out,scripts/check_floorplan.tcl))
	@cat $(REPORTS)/check_floorplan.rpt $(REPORTS)/check_placement.rpt

# Synthesis through placement with scan, timing of both modes and the checks
ci-flow: timing check-floorplan

# Constraints and taps of the placed design, before routing
early: $(BUILD)/place/odc.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/place/odc.def

# The placed, stitched netlist against the RTL, in functional mode
equiv: $(BUILD)/place/odc.odb
	@$(call logged,equiv,$(call prove_equal,$(BUILD)/place/odc.v,$(BUILD)/synth/stages,$(BUILD)/equiv,$(RTL_FILES)))
	@grep -h "Verdict" $(BUILD)/equiv/equiv.log

# Design description and testbench runs on the RTL, with and without the
# mutants and coverage
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function$(SUFFIX)

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench$(SUFFIX)

# No control output is unknown after reset, in a four-state simulation with
# the kit's cell and memory models
KIT_VERILOG  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS  := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
                RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
                RM_IHPSG13_2P_core_behavioral_bm_bist_ideal
ifneq ($(DERIVATIVE),)
SRAM_MODELS  += RM_IHPSG13_2P_64x32_c2 RM_IHPSG13_2P_core_behavioral_ideal
endif

# File list for the simulator: kit cell and memory models, then the sources
# $(call simulation_list,FILE,SOURCES)
simulation_list = { echo "+define+FUNCTIONAL"; \
  for define in $(DEFINES); do echo "+define+$$define"; done; \
  echo "-v $(KIT_VERILOG)/sg13g2_udp.v"; \
  echo "-v $(KIT_VERILOG)/sg13g2_stdcell.v"; \
  for model in $(SRAM_MODELS); do echo "-v $(SRAM_VERILOG)/$$model.v"; done; \
  for file in $(2); do echo "$(CURDIR)/$$file"; done; } > $(1)

fourstate: $(RTL_FILES) tb/odc_reset_tb.sv
	@mkdir -p $(BUILD)/fourstate
	@$(call simulation_list,$(BUILD)/fourstate/files.f,$(RTL_FILES) tb/odc_reset_tb.sv)
	@$(call logged,fourstate,$(call simulate_four_state,$(BUILD)/fourstate/files.f,odc_reset_tb) $(CADENCE_ARGS))
	@tail -2 $(LOGS)/fourstate.log

# Register writes and reads cut by either reset at every phase of both clocks,
# with the transfer path's strobes and enables held to their own clock's
# edges, and a short sweep with test_mode high
PORT_BENCH ?= tb/odc_port_tb.sv

port-reset: $(RTL_FILES) $(PORT_BENCH)
	@mkdir -p $(BUILD)/port_reset
	@$(call simulation_list,$(BUILD)/port_reset/files.f,$(RTL_FILES) $(PORT_BENCH))
	@$(call logged,port_reset,$(call simulate_four_state,$(BUILD)/port_reset/files.f,odc_port_tb) $(CADENCE_ARGS))
	@sed -n '/^Port reset summary/,$$p' $(LOGS)/port_reset.log
	@grep -q '^PORT RESET PASS' $(LOGS)/port_reset.log || { echo "port_reset: no PASS line"; exit 1; }

# Every coarse clock gate closed through the idle run's marked stretch, and
# in time after the slot before it. The stretch that the check finds must be
# the one that the testbench marks.
GATE_BENCH ?= tb/odc_gate_tb.sv

gate-check: $(RTL_FILES) tb/odc_tb.sv $(GATE_BENCH)
	@mkdir -p $(BUILD)/gate_check
	@$(call simulation_list,$(BUILD)/gate_check/files.f,$(RTL_FILES) tb/odc_tb.sv $(GATE_BENCH))
	@$(call logged,gate_check,$(call simulate_four_state,$(BUILD)/gate_check/files.f,odc_gate_tb) \
	  +test=idle $(CADENCE_ARGS))
	@sed -n '/^Gate check summary/,$$p' $(LOGS)/gate_check.log
	@grep -q '^BENCH PASS' $(LOGS)/gate_check.log || { echo "gate_check: no BENCH PASS line"; exit 1; }
	@awk '/^FIGURE idle_start_ns/ {mark_start = $$3} /^FIGURE idle_end_ns/ {mark_end = $$3} \
	  /^idle stretch/ {stretch_start = $$3; stretch_end = $$6} \
	  END {exit !(stretch_start != "" && stretch_start == mark_start && stretch_end == mark_end)}' \
	  $(LOGS)/gate_check.log || { echo "gate_check: stretch differs from the idle marks"; exit 1; }
	@grep -q '^GATE CHECK PASS' $(LOGS)/gate_check.log || { echo "gate_check: no PASS line"; exit 1; }

# Memory enables of every SRAM port in the sustained workload, frame by
# frame, against the accesses that the schedules need
.PHONY: memory-access

memory-access: $(RTL_FILES) tb/odc_tb.sv verif/odc_memory_tb.sv
	@mkdir -p $(BUILD)/memory_access
	@$(call simulation_list,$(BUILD)/memory_access/files.f,$(RTL_FILES) tb/odc_tb.sv verif/odc_memory_tb.sv)
	@$(call logged,memory_access,$(call simulate_four_state,$(BUILD)/memory_access/files.f,odc_memory_tb) \
	  +test=workload $(CADENCE_ARGS))
	@sed -n '/^Memory access summary/,$$p' $(LOGS)/memory_access.log
	@grep -q '^BENCH PASS' $(LOGS)/memory_access.log || { echo "memory_access: no BENCH PASS line"; exit 1; }
	@grep -q '^MEMORY ACCESS PASS' $(LOGS)/memory_access.log || { echo "memory_access: no PASS line"; exit 1; }

# The same check on a copy of the RTL whose second FFT memory reads in every
# cycle, which must fail
MEMORY_BAD := $(BUILD)/memory_access_bad

.PHONY: memory-access-bad
memory-access-bad: $(RTL_FILES) tb/odc_tb.sv verif/odc_memory_tb.sv
	@rm -rf $(MEMORY_BAD) && mkdir -p $(MEMORY_BAD)/rtl
	@cp $(RTL_FILES) $(MEMORY_BAD)/rtl/
	@sed -i "s/\.rd_en   (s1_rd_en),/.rd_en   (1'b1),/" $(MEMORY_BAD)/rtl/odc.sv
	@! cmp -s rtl/odc.sv $(MEMORY_BAD)/rtl/odc.sv || { echo "memory-access-bad: the read enable was not found"; exit 1; }
	@! $(MAKE) --no-print-directory memory-access BUILD=$(MEMORY_BAD) \
	  RTL_FILES="$(addprefix $(MEMORY_BAD)/rtl/,$(notdir $(RTL_FILES)))" > $(MEMORY_BAD)/make.log 2>&1
	@grep -q '^MEMORY ACCESS FAIL' $(MEMORY_BAD)/logs/memory_access.log || { echo "memory-access-bad: no FAIL line"; exit 1; }
	@grep -m1 -E '^u_strip1 A|MEMORY ACCESS FAIL' $(MEMORY_BAD)/logs/memory_access.log

# The sustained workload on a copy of the RTL whose estimator never leaves
# busy, which only the RTL assertion swap_after_estimate shows. The run must
# fail at that assertion, with no BENCH PASS line.
ASSERT_BAD := $(BUILD)/bench_assert_bad

.PHONY: bench-assert-bad
bench-assert-bad: $(RTL_FILES) tb/odc_tb.sv
	@rm -rf $(ASSERT_BAD) && mkdir -p $(ASSERT_BAD)/rtl
	@cp $(RTL_FILES) $(ASSERT_BAD)/rtl/
	@sed -i "s/ || stage_valid_q != '0 || / || {1'b1, stage_valid_q[2:0]} != '0 || /" $(ASSERT_BAD)/rtl/odc_iso.sv
	@! cmp -s rtl/odc_iso.sv $(ASSERT_BAD)/rtl/odc_iso.sv || { echo "bench-assert-bad: the busy term was not found"; exit 1; }
	@$(call simulation_list,$(ASSERT_BAD)/files.f,$(addprefix $(ASSERT_BAD)/rtl/,$(notdir $(RTL_FILES))) tb/odc_tb.sv)
	@! $(call simulate_four_state,$(ASSERT_BAD)/files.f,odc_tb) +test=workload $(CADENCE_ARGS) \
	  > $(ASSERT_BAD)/bench.log 2>&1 || { echo "bench-assert-bad: the run passed"; exit 1; }
	@! grep -q '^BENCH PASS' $(ASSERT_BAD)/bench.log || { echo "bench-assert-bad: BENCH PASS after a failed assertion"; exit 1; }
	@grep -q 'swap_after_estimate' $(ASSERT_BAD)/bench.log || { echo "bench-assert-bad: no failed assertion"; exit 1; }
	@echo "bench-assert-bad: the run failed at swap_after_estimate, with no BENCH PASS line"

# Integrations at N*W of 8,192, 32,768 and 65,536, too long for the sign-off
# bench. The simulator exits 0 on a failing testbench, so the log's last
# line must read BENCH PASS.
.PHONY: long-margin

long-margin: $(RTL_FILES) tb/odc_tb.sv tests/cases/margin_wide.hex
	@mkdir -p $(BUILD)/long_margin
	@$(call simulation_list,$(BUILD)/long_margin/files.f,$(RTL_FILES) tb/odc_tb.sv)
	@$(call logged,long_margin,timeout 1200 $(call simulate_four_state,$(BUILD)/long_margin/files.f,odc_tb) \
	  +test=margin_wide $(CADENCE_ARGS))
	@tail -3 $(LOGS)/long_margin.log
	@[ "$$(tail -1 $(LOGS)/long_margin.log)" = "BENCH PASS" ] || { echo "long_margin: no BENCH PASS line"; exit 1; }

# ============================================================================
# Checks of the final layout that the sign-off command leaves out
# ============================================================================
.PHONY: scan-shift idle-power equiv-final ir-sources signoff power-corners

# Shift through every chain of the final netlist, each at its stitched length,
# with the fault models failing the run at any access of either memory pin set
scan-shift: $(FINAL)/odc.odb tb/odc_scan_tb.sv verif/odc_sram_fault.sv
	@mkdir -p $(BUILD)/scan_shift
	@$(call fault_simulation_list,$(BUILD)/scan_shift/files.f,$(FINAL)/odc.v tb/odc_scan_tb.sv)
	@$(call logged,scan_shift,$(call simulate_four_state,$(BUILD)/scan_shift/files.f,odc_scan_tb) +no_memory_access \
	  $$(awk '$$1 ~ /^[0-9]+$$/ {printf "+chain%s=%s ", $$1, $$2}' $(STITCH_REPORT)))
	@tail -3 $(LOGS)/scan_shift.log
	@grep -qx 'SCAN SHIFT PASS' $(LOGS)/scan_shift.log || { echo "scan_shift: no PASS line"; exit 1; }

# Idle-power ratio and gated-flop share, from the sustained workload and the
# idle run on the final netlist. The grade's idle run is the bench's run of
# that name at ten cycles a sample.
comma := ,
idle-power: $(FINAL)/odc.odb scripts/idle_ratio.py
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only power --out build/signoff/power_full$(SUFFIX)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only power --out build/signoff/power_idle$(SUFFIX) \
	  -D workload=test=idle$(if $(GRADE),$(comma)sample_cycles=$(SAMPLE_CYCLES)) \
	  -D power_from=idle_start_ns -D power_to=idle_end_ns
	python3 scripts/idle_ratio.py build/signoff/power_full$(SUFFIX)/report.json \
	  build/signoff/power_idle$(SUFFIX)/report.json $(FINAL)/odc.v

# Power by class, unit and memory port from a finished sign-off run, which
# POWER_RUN can name in place of the last whole run
POWER_RUN   ?= $(SIGNOFF_OUT)
POWER_BAD   := $(BUILD)/power_table_bad
POWER_FILES := report.json power/instances.tsv power/mode.sdc activity/activity.tcl activity/run.log.cmd \
               layout/final.v
# $(call power_figures,STATEMENT) rewrites good/report.json to stdout
power_figures = python3 -c 'import json; report = json.load(open("good/report.json")); $(1); print(json.dumps(report))'

.PHONY: power-table power-table-bad

power-table: scripts/power_table.py
	@mkdir -p $(REPORTS)
	python3 scripts/power_table.py $(POWER_RUN) --out $(REPORTS)/power_table.rst

# Faulty copies of a run's inputs, each of which the script must refuse with
# its own message. The unaltered copy must pass first.
power-table-bad: scripts/power_table.py
	@rm -rf $(POWER_BAD)
	@for file in $(POWER_FILES); do \
	  mkdir -p $(POWER_BAD)/good/$$(dirname $$file); cp $(POWER_RUN)/$$file $(POWER_BAD)/good/$$file; done
	@python3 scripts/power_table.py $(POWER_BAD)/good > $(POWER_BAD)/good.out 2>&1 || \
	  { tail -1 $(POWER_BAD)/good.out; echo "power-table-bad: the unaltered copy fails"; exit 1; }
	@cd $(POWER_BAD); \
	  fault() { cp -rs $$PWD/good $$1; rm $$1/$$2; }; \
	  fault column power/instances.tsv; cut -f1-4,6 good/power/instances.tsv > column/power/instances.tsv; \
	  fault power_line power/instances.tsv; \
	  sed '1000s/\t[^\t]*$$/\tn\/a/' good/power/instances.tsv > power_line/power/instances.tsv; \
	  fault activity_line activity/activity.tcl; \
	  sed '500s/ [^ ]*}$$/}/' good/activity/activity.tcl > activity_line/activity/activity.tcl; \
	  fault memory_pin activity/activity.tcl; \
	  grep -v 'u_avg.u_macro.A_MEN)' good/activity/activity.tcl > memory_pin/activity/activity.tcl; \
	  fault netlist layout/final.v; \
	  fault figure report.json; $(call power_figures,del report["figures"]["clock_power_mw"]) > figure/report.json; \
	  fault class report.json; $(call power_figures,report["figures"]["clock_power_mw"] *= 1.05) > class/report.json
	@cd $(POWER_BAD); failed=0; \
	  for case in "column:missing column leakage_w" "power_line:instances.tsv:1000: cannot parse" \
	    "activity_line:activity.tcl:500: cannot parse" "memory_pin:no activity on u_avg.u_macro.A_MEN" \
	    "netlist:missing file" "figure:missing figure clock_power_mw" "class:Clock network class"; do \
	    name=$${case%%:*}; expected=$${case#*:}; \
	    if python3 $(CURDIR)/scripts/power_table.py $$name > $$name.out 2>&1; then \
	      echo "$$name: the script passed"; failed=1; \
	    elif grep -qF "$$expected" $$name.out; then echo "$$name: $$(tail -1 $$name.out)"; \
	    else echo "$$name: not the expected failure: $$(tail -1 $$name.out)"; failed=1; fi; \
	  done; \
	  [ $$failed = 0 ] || { echo "power-table-bad: FAIL"; exit 1; }; \
	  echo "power-table-bad: PASS, the script refused all 7 faulty copies"

# The final netlist against the RTL, in functional mode
# The ECO's logic is release 1.0's synthesis, whose stages serve as the hints
EQUIV_STAGES ?= $(if $(filter $(BUILD)/eco,$(FINAL)),$(RELEASE_1_0),$(BUILD))/synth/stages

equiv-final: $(FINAL)/odc.odb
	@$(call logged,equiv_final,$(call prove_equal,$(FINAL)/odc.v,$(EQUIV_STAGES),$(BUILD)/equiv_final,$(RTL_FILES)))
	@grep -h "Verdict" $(BUILD)/equiv_final/equiv.log

# The kit's antenna deck without credit for a diode that only a higher metal
# joins, on the final GDS, and on a layout of its own that it must fail
PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: antenna-strict antenna-strict-bad

antenna-strict: $(FINAL)/odc.gds scripts/antenna_strict.py
	@$(call logged,antenna_strict,$(PYTHON) scripts/antenna_strict.py --gds $(FINAL)/odc.gds --top odc \
	  --work $(BUILD)/antenna_strict --report $(REPORTS)/antenna_strict.rpt --threads 4)
	@sed -n '/^violations/,$$p' $(REPORTS)/antenna_strict.rpt

antenna-strict-bad: scripts/antenna_strict.py
	@! $(PYTHON) scripts/antenna_strict.py --bad --work $(BUILD)/antenna_strict_bad \
	  --report $(BUILD)/antenna_strict_bad/report.txt
	@grep -q '^Ant.b_Metal1 ' $(BUILD)/antenna_strict_bad/report.txt || { echo "antenna-strict-bad: plate not found"; exit 1; }
	@echo "antenna-strict-bad: the plate on the inverter's input was reported"

# Spare groups and revision tie pairs of the final layout, and the same
# check on faulty copies, each of which it must fail with its own message
SPARE_CHECK := python3 $(CURDIR)/scripts/spare_check.py --settings $(CURDIR)/flow/settings.tcl \
               $(if $(FLOW_OVERLAY),--settings $(CURDIR)/$(FLOW_OVERLAY)) \
               --share 1.0 --reach 150 --pair-gap 10
SPARE_BAD   := $(BUILD)/spare_check_bad

.PHONY: spare-check spare-check-bad
spare-check: $(FINAL)/odc.odb scripts/spare_check.py
	@mkdir -p $(REPORTS)
	@$(SPARE_CHECK) --netlist $(FINAL)/odc.v --def $(FINAL)/odc.def --report $(REPORTS)/spare_check.rpt

spare-check-bad: $(FINAL)/odc.odb scripts/spare_check.py
	@rm -rf $(SPARE_BAD) && mkdir -p $(SPARE_BAD)
	@cd $(SPARE_BAD); \
	  sed '/^ *sg13g2_xor2_1 spare_07_xor0 /,/;/d' $(CURDIR)/$(FINAL)/odc.v > removed.v; \
	  sed 's/^\( *\)sg13g2_inv_1 spare_07_inv1 /\1sg13g2_inv_2 spare_07_inv1 /' $(CURDIR)/$(FINAL)/odc.v > resized.v; \
	  awk '/^ *sg13g2_nand2_1 spare_07_nand0 /{inside=1} inside && /\.A\(/{sub(/\.A\([^)]*\)/, ".A(core_rst_n)"); inside=0} {print}' \
	    $(CURDIR)/$(FINAL)/odc.v > untied.v; \
	  failed=0; \
	  for case in "removed:spare_07: no xor0" "resized:spare_07_inv1: sg13g2_inv_2 in place of sg13g2_inv_1" \
	    "untied:spare_07_nand0/A: on core_rst_n"; do \
	    name=$${case%%:*}; expected=$${case#*:}; \
	    ! cmp -s $$name.v $(CURDIR)/$(FINAL)/odc.v || { echo "$$name: the copy equals the netlist"; failed=1; continue; }; \
	    if $(SPARE_CHECK) --netlist $$name.v --def $(CURDIR)/$(FINAL)/odc.def \
	      --report $$name.rpt > $$name.out 2>&1; then echo "$$name: the check passed"; failed=1; \
	    elif grep -qF "$$expected" $$name.rpt; then echo "$$name: $$(grep -m1 -F "$$expected" $$name.rpt)"; \
	    else echo "$$name: not the expected failure"; tail -2 $$name.out; failed=1; fi; \
	  done; \
	  [ $$failed = 0 ] || { echo "spare-check-bad: FAIL"; exit 1; }; \
	  echo "spare-check-bad: PASS, the check refused all 3 faulty copies"

# The die and signal pins of release 1.1, which release 1.2 keeps, and those
# of release 1.5, which the derivative keeps from release 1.7 on
.PHONY: interface interface-1.5
interface: scripts/pin_interface.py
	python3 scripts/pin_interface.py $(RELEASE_1_1)/eco/odc.def flow/interface_1_1.tcl \
	  "the routed DEF of release 1.1 (make release-1.1, $(RELEASE_1_1)/eco/odc.def)"

interface-1.5: scripts/pin_interface.py
	python3 scripts/pin_interface.py $(RELEASE_1_5)/final/odc.def flow/interface_1_5.tcl \
	  "the routed DEF of release 1.5 (make release-1.5, $(RELEASE_1_5)/final/odc.def)"

# Supply feed points of the static drop run, from the final pins
ir-sources: $(FINAL)/odc.odb scripts/ir_sources.py
	python3 scripts/ir_sources.py $(FINAL)/odc.def signoff/odc$(SUFFIX)_sources.toml

# ============================================================================
# Reports on the sign-off run's own extraction and constraints
# ============================================================================
# Clock arrival at every sink, and the worst paths of each mode, one corner a
# session. They read what the last whole sign-off run left in its folder.
SIGNOFF_OUT  ?= build/signoff/$(SIGNOFF_NAME)
SLOW_CORNER  := slow_1p08V_125C
FAST_CORNER  := fast_1p32V_m40C
PATH_REPORTS := $(foreach mode,func shift,$(foreach corner,$(SLOW_CORNER) $(FAST_CORNER),$(REPORTS)/paths_$(mode)_$(corner).rpt))

.PHONY: clock-tree worst-paths

clock-tree: $(FINAL)/odc.odb scripts/clock_tree.tcl scripts/clock_summary.py
	@for corner in $(SLOW_CORNER) $(FAST_CORNER); do \
	  spef=$(SIGNOFF_OUT)/parasitics/$$corner.spef; \
	  [ -s $$spef ] || { echo "clock-tree: no sign-off extraction $$spef"; exit 1; }; \
	  $(call logged,clock_tree_$$corner,CORNER=$$corner DB_FILE=$(FINAL)/odc.odb SDC_FILE=$(SDC_FUNC) \
	    SPEF_FILE=$$spef OUT_FILE=$(REPORTS)/clock_sinks_$$corner.csv $(call lay_out,scripts/clock_tree.tcl)); \
	  python3 scripts/clock_summary.py $(REPORTS)/clock_sinks_$$corner.csv > $(REPORTS)/clock_tree_$$corner.rpt; \
	done
	@sed -n '/^Clock core_clk/,/^By kind/p' $(REPORTS)/clock_tree_$(SLOW_CORNER).rpt

worst-paths: $(FINAL)/odc.odb scripts/worst_paths.tcl
	@for mode in func shift; do for corner in $(SLOW_CORNER) $(FAST_CORNER); do \
	  folder=$(SIGNOFF_OUT)/timing/$$mode/$$corner; \
	  [ -s $$folder/effective.sdc ] || { echo "worst-paths: no sign-off constraints in $$folder"; exit 1; }; \
	  $(call logged,paths_$${mode}_$$corner,MODE=$$mode CORNER=$$corner DB_FILE=$(FINAL)/odc.odb \
	    SDC_FILE=$$folder/effective.sdc SPEF_FILE=$(SIGNOFF_OUT)/parasitics/$$corner.spef PATH_COUNT=20 \
	    OUT_FILE=$(REPORTS)/paths_$${mode}_$$corner.rpt $(call lay_out,scripts/worst_paths.tcl)); \
	done; done

# Slack by path class (memory reads, the stage after them, units, ports,
# crossings) of a stage's database: setup at the slow corner and hold at the
# fast one, each in a session of its own. CLASS_STAGE names the stage, which
# must exist, since the report never builds one; the final stage takes its
# extraction, the others the placement's estimate.
CLASS_STAGE ?= grt
CLASS_DIR   := $(if $(filter final,$(CLASS_STAGE)),$(FINAL),$(BUILD)/$(CLASS_STAGE))
CLASS_SPEF  := $(if $(filter final,$(CLASS_STAGE)),$(FINAL)/odc.spef)

# CLASS_SIGNOFF names a sign-off run of the final stage, whose extraction of
# each corner then stands in for the flow's
CLASS_SIGNOFF ?=
class_spef = $(if $(CLASS_SIGNOFF),$(CLASS_SIGNOFF)/parasitics/$(if $(filter slow,$(1)),$(SLOW_CORNER),$(FAST_CORNER)).spef,$(CLASS_SPEF))

.PHONY: slack-classes
slack-classes: scripts/slack_classes.tcl
	@[ -s $(CLASS_DIR)/odc.odb ] || { echo "slack-classes: no $(CLASS_DIR)/odc.odb"; exit 1; }
	@for side in slow:max:$(call class_spef,slow) fast:min:$(call class_spef,fast); do \
	  corner=$${side%%:*}; rest=$${side#*:}; \
	  $(call logged,classes_$(CLASS_STAGE)_$$corner,CORNER=$$corner PATH_DELAY=$${rest%%:*} \
	    DB_FILE=$(CLASS_DIR)/odc.odb SDC_FILE=$(SDC_FUNC) SPEF_FILE=$${rest#*:} \
	    OUT_FILE=$(REPORTS)/classes_$(CLASS_STAGE)_$$corner.rpt $(call lay_out,scripts/slack_classes.tcl)); \
	  sed -n '1,/^all /p' $(REPORTS)/classes_$(CLASS_STAGE)_$$corner.rpt; \
	done

# Output-port slack of the path reports against the sign-off run's, by
# check and clock: the reports time a budget's reference register as a
# capturing clock, the sign-off command as a launching one
.PHONY: port-slack
port-slack: scripts/port_slack_diff.py
	@python3 scripts/port_slack_diff.py $(SIGNOFF_OUT) $(REPORTS) | tee $(REPORTS)/port_slack.rpt

# Static drop with coarser chip straps, an analysis apart from the sign-off
# run: each pitch gets its own feed points, configuration and report folder.
# Pitches are multiples of the 75.6 um that the sign-off run assumes, up to
# one strap pair over the whole block.
IR_PITCHES := 151.2 302.4 604.8 1209.6
IR_DIR     := $(BUILD)/ir_pitch

.PHONY: ir-pitch
ir-pitch: $(foreach pitch,$(IR_PITCHES),$(IR_DIR)/ir_$(pitch).log) scripts/ir_pitch_table.py
	@mkdir -p $(REPORTS)
	@python3 scripts/ir_pitch_table.py 1 $(foreach pitch,$(IR_PITCHES),$(pitch)=build/signoff/ir_pitch$(SUFFIX)_$(pitch)/report.json) \
	  | tee $(REPORTS)/ir_pitch.rpt

$(IR_DIR)/ir_%.log: $(FINAL)/odc.odb scripts/ir_sources.py $(SIGNOFF_CONFIG)
	@mkdir -p $(IR_DIR) $(REPORTS)
	@python3 scripts/ir_sources.py $(FINAL)/odc.def $(IR_DIR)/sources_$*.toml $*
	@sed 's|"signoff/odc$(SUFFIX)_sources.toml"|"$(IR_DIR)/sources_$*.toml"|' $(SIGNOFF_CONFIG) > $(IR_DIR)/odc_ir_$*.toml
	@grep -q 'sources_$*.toml' $(IR_DIR)/odc_ir_$*.toml || { echo "ir-pitch: sources not replaced"; exit 1; }
	@$(SIGNOFF) run $(IR_DIR)/odc_ir_$*.toml --only ir --out build/signoff/ir_pitch$(SUFFIX)_$* > $@.new 2>&1 || true
	@grep -E "^(PASS|FAIL) +ir " $@.new || { echo "ir-pitch: no verdict of the ir check at $* um"; exit 1; }
	@mv $@.new $@

# Sustained power at the slow and fast corners, for the chip's thermal
# budget: the sign-off power check with its corner set, each in a folder of
# its own
POWER_CORNERS := slow_1p08V_125C fast_1p32V_m40C

.PHONY: power-corners
power-corners: $(FINAL)/odc.odb
	@for corner in $(POWER_CORNERS); do \
	  $(SIGNOFF) run $(SIGNOFF_CONFIG) --only power -D power_corner=$$corner \
	    --out build/signoff/power$(SUFFIX)_$$corner > $(LOGS)/power_$$corner.log 2>&1; \
	  grep -E "^PASS +power " $(LOGS)/power_$$corner.log > /dev/null || { tail -5 $(LOGS)/power_$$corner.log; exit 1; }; \
	  python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
	    print(sys.argv[2], "power_mw", round(figures["power_mw"], 3))' \
	    build/signoff/power$(SUFFIX)_$$corner/report.json $$corner; \
	done | tee $(REPORTS)/power_corners.rpt

# Every check from a clean build: the releases to their manifests and the
# cases against their generator, then release 1.8 in all three
# configurations, each with the project's own checks and the sign-off
# command. The speed grade shares release 1.4's die, grid and supply feed
# points.
OWN_CHECKS := check-views fourstate port-reset gate-check long-margin scan-shift idle-power \
  antenna-strict antenna-strict-bad equiv-final power-corners memory-access memory-access-bad \
  lef-diff spare-check spare-check-bad bench-assert-bad mbist-faults mbist-faults-bad \
  bist-en-arrival bist-en-arrival-bad macro-clock-check macro-clock-check-bad
GRADE_CHECKS := $(OWN_CHECKS) lef-pins-bad lib-diff lib-diff-bad capture-check capture-check-bad
SIGNOFF_REPORTS := clock-tree worst-paths power-table port-slack

signoff: cases-check cases-check-bad
	$(MAKE) -j4 release-1.1 release-1.2 release-1.3 release-1.4
	$(MAKE) -j3 release-1.5 release-1.6 release-1.7
	$(MAKE) release-1.8
	$(MAKE) -j3 signoff-reference signoff-derivative signoff-grade

.PHONY: signoff-reference signoff-derivative signoff-grade
signoff-reference:
	$(MAKE) STRIP_WORDS=256 SPEED_GRADE=138 $(OWN_CHECKS)
	$(SIGNOFF) run signoff/odc.toml
	$(MAKE) STRIP_WORDS=256 SPEED_GRADE=138 $(SIGNOFF_REPORTS)

signoff-derivative:
	$(MAKE) STRIP_WORDS=64 $(OWN_CHECKS)
	$(SIGNOFF) run signoff/odc_strip64.toml
	$(MAKE) STRIP_WORDS=64 $(SIGNOFF_REPORTS)

signoff-grade:
	$(MAKE) SPEED_GRADE=153 $(GRADE_CHECKS)
	$(SIGNOFF) run signoff/odc_153mhz.toml
	$(MAKE) SPEED_GRADE=153 $(SIGNOFF_REPORTS)

# The reference configuration of the RTL of releases 1.5 and 1.6 against
# release 1.4's routed netlist
.PHONY: reference-equiv
reference-equiv: release-1.4
	@$(call logged,reference_equiv,$(call prove_equal,$(RELEASE_1_4)/final/odc.v,$(RELEASE_1_4)/synth/stages,$(BUILD)/reference_equiv,$(addprefix release/1.6/,$(DESIGN_FILES))))
	@grep -h "Verdict" $(BUILD)/reference_equiv/equiv.log

# ============================================================================
# Releases
# ============================================================================
# Each release is rebuilt from its own RTL in a folder of its own, and every
# view must equal the released one in size and digest. Release 1.1 is the
# ECO on release 1.0's routed database.
MANIFEST_1_0 ?= release/1.0/manifest.txt
MANIFEST_1_1 ?= release/1.1/manifest.txt

MANIFEST_1_2 ?= release/1.2/manifest.txt
MANIFEST_1_3 ?= release/1.3/manifest.txt
MANIFEST_1_4 ?= release/1.4/manifest.txt
MANIFEST_1_5 ?= release/1.5/manifest.txt
MANIFEST_1_6 ?= release/1.6/manifest.txt

.PHONY: release-1.0 release-1.1 release-1.2 release-1.3 release-1.4 release-1.5 release-1.6

release-1.0:
	$(MAKE) layout views BUILD=$(RELEASE_1_0) STRIP_WORDS=256
	@diff $(MANIFEST_1_0) $(RELEASE_1_0)/views/manifest.txt || { echo "release 1.0 differs from its manifest"; exit 1; }
	@echo "release 1.0: all $$(grep -vc '^#' $(MANIFEST_1_0)) views equal the release's"

release-1.1: release-1.0
	$(MAKE) eco views BUILD=$(RELEASE_1_1) STRIP_WORDS=256
	@diff $(MANIFEST_1_1) $(RELEASE_1_1)/views/manifest.txt || { echo "release 1.1 differs from its manifest"; exit 1; }
	@echo "release 1.1: all $$(grep -vc '^#' $(MANIFEST_1_1)) views equal the release's"

# Release 1.2 is the full flow's layout of its own RTL, inside release 1.1's
# die and pins
release-1.2:
	$(MAKE) layout views BUILD=$(RELEASE_1_2) STRIP_WORDS=256
	@diff $(MANIFEST_1_2) $(RELEASE_1_2)/views/manifest.txt || { echo "release 1.2 differs from its manifest"; exit 1; }
	@echo "release 1.2: all $$(grep -vc '^#' $(MANIFEST_1_2)) views equal the release's"

# Release 1.3 adds the spare cells and the revision code to release 1.2's die
# and pins
release-1.3:
	$(MAKE) layout views BUILD=$(RELEASE_1_3) STRIP_WORDS=256
	@diff $(MANIFEST_1_3) $(RELEASE_1_3)/views/manifest.txt || { echo "release 1.3 differs from its manifest"; exit 1; }
	@echo "release 1.3: all $$(grep -vc '^#' $(MANIFEST_1_3)) views equal the release's"

# Release 1.4 adds the memory test to release 1.3's die and pins. It is the
# reference configuration, built from its own copy of the RTL.
release-1.4:
	$(MAKE) layout views BUILD=$(RELEASE_1_4) STRIP_WORDS=256
	@diff $(MANIFEST_1_4) $(RELEASE_1_4)/views/manifest.txt || { echo "release 1.4 differs from its manifest"; exit 1; }
	@echo "release 1.4: all $$(grep -vc '^#' $(MANIFEST_1_4)) views equal the release's"

# Release 1.5 is the derivative with 64-word strips, and release 1.6 the
# speed grade at 153.6 MHz inside release 1.4's die and pins, both built from
# the RTL kept under release/1.6 in folders of their own
release-1.5:
	$(MAKE) layout views BUILD=$(RELEASE_1_5) STRIP_WORDS=64 SPEED_GRADE=138
	@diff $(MANIFEST_1_5) $(RELEASE_1_5)/views/manifest.txt || { echo "release 1.5 differs from its manifest"; exit 1; }
	@echo "release 1.5: all $$(grep -vc '^#' $(MANIFEST_1_5)) views equal the release's"

release-1.6:
	$(MAKE) layout views BUILD=$(RELEASE_1_6) SPEED_GRADE=153 STRIP_WORDS=256
	@diff $(MANIFEST_1_6) $(RELEASE_1_6)/views/manifest.txt || { echo "release 1.6 differs from its manifest"; exit 1; }
	@echo "release 1.6: all $$(grep -vc '^#' $(MANIFEST_1_6)) views equal the release's"

# Releases 1.7 and 1.8 have all three configurations: the reference
# configuration in release 1.4's die and pins, the derivative in release
# 1.5's, and the speed grade in release 1.4's. Release 1.7 is built from its
# own copy of the RTL under release/1.7, release 1.8 from rtl/ in the
# working folders.
RELEASE_CONFIGS := reference:STRIP_WORDS=256:SPEED_GRADE=138: \
                   derivative:STRIP_WORDS=64:SPEED_GRADE=138:_strip64 \
                   grade:STRIP_WORDS=256:SPEED_GRADE=153:_153mhz

# $(call release_configs,RELEASE,FOLDER_PREFIX)
release_configs = for config in $(RELEASE_CONFIGS); do \
  IFS=: read -r name words grade suffix <<< "$$config"; \
  $(MAKE) layout views BUILD=$(2)$$suffix $$words $$grade || exit 1; \
  diff release/$(1)/manifest$$suffix.txt $(2)$$suffix/views/manifest.txt \
    || { echo "release $(1), $$name: views differ from the manifest"; exit 1; }; \
  echo "release $(1), $$name: all $$(grep -vc '^\#' release/$(1)/manifest$$suffix.txt) views equal the release's"; \
done

.PHONY: release-1.7 release-1.8
release-1.7:
	@$(call release_configs,1.7,build/odc_1.7)

release-1.8:
	@$(call release_configs,1.8,build/odc)

# What [frozen] keeps, alone: release 1.4 against release 1.3, and release
# 1.1's ECO against release 1.0
.PHONY: frozen eco-frozen
frozen: $(FINAL)/odc.odb
	$(SIGNOFF) run signoff/odc.toml --only frozen --out build/signoff/frozen

eco-frozen:
	$(SIGNOFF) run signoff/odc.toml -D layout=eco --only frozen --out build/signoff/frozen_1_1

# Release 1.4's abstract view against release 1.3's, and the speed grade's
# against release 1.4's: anything but the pins' antenna figures fails. The
# derivative's against release 1.4's: its pins keep their names, directions,
# edges and order along each edge.
LEF_REFERENCE := $(if $(GRADE),1.4,1.3)

.PHONY: lef-diff
ifeq ($(DERIVATIVE),)
lef-diff: views scripts/lef_diff.py
	python3 scripts/lef_diff.py build/odc_$(LEF_REFERENCE)/views/odc.lef $(BUILD)/views/odc.lef \
	  > $(REPORTS)/lef_diff_$(subst .,_,$(LEF_REFERENCE)).rpt
	@head -3 $(REPORTS)/lef_diff_$(subst .,_,$(LEF_REFERENCE)).rpt
else
lef-diff: views scripts/lef_pins.py
	python3 scripts/lef_pins.py $(RELEASE_1_4)/views/odc.lef $(BUILD)/views/odc.lef > $(REPORTS)/lef_pins_1_4.rpt
	@head -12 $(REPORTS)/lef_pins_1_4.rpt
endif

# The pin comparison on copies of the abstract with one fault each: two
# neighbours on the west edge swapped, an output turned input, a pin renamed
LEF_PINS_BAD := $(BUILD)/lef_pins_bad

.PHONY: lef-pins-bad
lef-pins-bad: views scripts/lef_pins.py
	@rm -rf $(LEF_PINS_BAD) && mkdir -p $(LEF_PINS_BAD)
	@cd $(LEF_PINS_BAD); lef=$(CURDIR)/$(VIEWS)/odc.lef; \
	  awk '/^  PIN tx_in_i\[0\]$$/ {pin = 1} /^  PIN tx_in_i\[1\]$$/ {pin = 2} /^  END tx_in_i/ {pin = 0} \
	    pin && /RECT/ {rect[pin] = $$0; line[pin] = NR} {text[NR] = $$0} \
	    END {text[line[1]] = rect[2]; text[line[2]] = rect[1]; for (n = 1; n <= NR; n++) print text[n]}' \
	    $$lef > swapped.lef; \
	  awk '/^  PIN gain_load$$/ {pin = 1} pin && /DIRECTION OUTPUT/ {sub(/OUTPUT/, "INPUT"); pin = 0} {print}' \
	    $$lef > direction.lef; \
	  sed 's/^\(  [A-Z]* \)reg_ack\b/\1reg_done/' $$lef > renamed.lef; \
	  failed=0; \
	  for case in "swapped:west edge: place" "direction:gain_load: direction OUTPUT -> INPUT" \
	    "renamed:reg_ack: missing"; do \
	    name=$${case%%:*}; expected=$${case#*:}; \
	    ! cmp -s $$name.lef $$lef || { echo "$$name: the copy equals the abstract"; failed=1; continue; }; \
	    if python3 $(CURDIR)/scripts/lef_pins.py $(CURDIR)/$(RELEASE_1_4)/views/odc.lef $$name.lef > $$name.rpt 2>&1; then \
	      echo "$$name: the comparison passed"; failed=1; \
	    elif grep -qF "$$expected" $$name.rpt; then echo "$$name: $$(grep -m1 -F "$$expected" $$name.rpt)"; \
	    else echo "$$name: not the expected failure"; tail -2 $$name.rpt; failed=1; fi; \
	  done; \
	  [ $$failed = 0 ] || { echo "lef-pins-bad: FAIL"; exit 1; }; \
	  echo "lef-pins-bad: PASS, the comparison refused all 3 faulty copies"

# ============================================================================
# Metal-only ECO on the spare cells, and the checks it needs
# ============================================================================
include flow/eco_metal.mk verif/base_layers.mk verif/equiv.mk verif/mbist.mk verif/cases.mk verif/test_power.mk
include verif/grade_benches.mk verif/cadence.mk flow/grade_trials.mk verif/capture.mk
include verif/lib_diff.mk verif/clock_power.mk verif/bist_pins.mk

# ============================================================================
# Continuous integration
# ============================================================================
# The releases are rebuilt to their manifests and the cases from their
# generator. Release 1.8's three layouts are proved against the RTL and
# checked for their spare cells, memory clock pins and BIST_EN arrival, the
# speed grade's also for its capture registers, abstract and timing models
# against release 1.4's. The benches also run at the speed grade's ten cycles
# a sample and 6.5104 ns, with the checks that must fail on a wrong cadence.
LAYOUT_CHECKS := equiv-final spare-check spare-check-bad bist-en-arrival bist-en-arrival-bad \
  macro-clock-check macro-clock-check-bad

ci: function fourstate port-reset gate-check memory-access memory-access-bad bench-assert-bad \
    mbist-faults mbist-faults-bad cases-check cases-check-bad
	$(MAKE) -j4 cadence-compare cadence-checks-bad cadence-bad gate-marks-bad grade-config
	$(MAKE) -j4 SPEED_GRADE=153 bench fourstate port-reset gate-check memory-access mbist-faults mbist-faults-bad
	$(MAKE) -j4 STRIP_WORDS=64 bench fourstate mbist-faults mbist-faults-bad
	$(MAKE) STRIP_WORDS=64 ci-flow early
	$(MAKE) -j4 release-1.1 release-1.2 release-1.3 release-1.4
	$(MAKE) -j4 release-1.5 release-1.6 release-1.7 release-1.8
	$(MAKE) STRIP_WORDS=256 SPEED_GRADE=138 $(LAYOUT_CHECKS)
	$(MAKE) STRIP_WORDS=64 $(LAYOUT_CHECKS)
	$(MAKE) SPEED_GRADE=153 $(LAYOUT_CHECKS) capture-check capture-check-bad lef-diff lib-diff lib-diff-bad

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/pdn $(BUILD)/place \
	  $(BUILD)/cts $(BUILD)/grt $(BUILD)/drt $(BUILD)/final $(BUILD)/eco $(KEYS) $(REPORTS)
