# ============================================================================
# base_layers.mk : base layers of an ECO GDS against the release
# ============================================================================

PYTHON ?= $(or $(PYTHON_EXE),python3)

BASE_REF    ?=
BASE_GDS    ?=
BASE_TOP    ?= odc
BASE_REPORT ?= $(REPORTS)/base_layers.rpt
BASE_BAD    ?= build/base_layers_bad
BASE_CHECK  := scripts/gds_base_compare.py --threads 4

.PHONY: base-layers base-layers-bad

# ============================================================================
# ECO layout against the release
# ============================================================================
base-layers: scripts/gds_base_compare.py
	@test -n "$(BASE_REF)" || { echo "base-layers: set BASE_REF to the released GDS"; exit 1; }
	@test -n "$(BASE_GDS)" || { echo "base-layers: set BASE_GDS to the ECO layout's GDS"; exit 1; }
	$(PYTHON) $(BASE_CHECK) $(BASE_REF) $(BASE_GDS) $(BASE_TOP) $(BASE_REPORT)

# ============================================================================
# Faulty copies of the release
# ============================================================================
# The check must pass on an unaltered copy and on one with a Metal2 rectangle
# added, and fail with the line in CASE.expect on a moved instance, a swapped
# instance and an added Activ rectangle.
# $(call base_must_fail,CASE)
base_must_fail = ! $(PYTHON) $(BASE_CHECK) $(BASE_REF) $(BASE_BAD)/$(1).gds $(BASE_TOP) $(BASE_BAD)/$(1).rpt \
	  > /dev/null; \
	tail -1 $(BASE_BAD)/$(1).rpt | grep -qx "BASE LAYERS FAIL" \
	  || { echo "base-layers-bad: $(1) did not fail"; exit 1; }; \
	grep -qF -f $(BASE_BAD)/$(1).expect $(BASE_BAD)/$(1).rpt \
	  || { echo "base-layers-bad: $(1) failed without naming $$(cat $(BASE_BAD)/$(1).expect)"; exit 1; }; \
	echo "base-layers-bad: $(1) failed as expected"; sed 's/^/  /' $(BASE_BAD)/$(1).expect

# $(call base_must_pass,CASE)
base_must_pass = $(PYTHON) $(BASE_CHECK) $(BASE_REF) $(BASE_BAD)/$(1).gds $(BASE_TOP) $(BASE_BAD)/$(1).rpt \
	  > /dev/null || { grep "^FAIL" $(BASE_BAD)/$(1).rpt; echo "base-layers-bad: $(1) did not pass"; exit 1; }; \
	echo "base-layers-bad: $(1) passed"

base-layers-bad: scripts/gds_base_compare.py
	@test -n "$(BASE_REF)" || { echo "base-layers-bad: set BASE_REF to a GDS to alter"; exit 1; }
	@rm -rf $(BASE_BAD) && mkdir -p $(BASE_BAD)
	@$(PYTHON) scripts/gds_base_compare.py --write-faulty $(BASE_BAD) $(BASE_REF) $(BASE_TOP) > /dev/null
	@cp $(BASE_REF) $(BASE_BAD)/copy.gds
	@$(call base_must_pass,copy)
	@$(call base_must_pass,metal)
	@$(call base_must_fail,moved)
	@$(call base_must_fail,swapped)
	@$(call base_must_fail,base_shape)
	@echo "base-layers-bad: all five cases as expected"
