# ============================================================================
# test_power.mk : power of a running memory test
# ============================================================================

# The sign-off power check over the first test of the mbist_run case, which
# selects all five memories. It reads release 1.4's rebuilt layout
# (signoff/odc_flow_1_4.toml) whatever BUILD holds, or with SPEED_GRADE=153
# the grade's layout in build/odc_153mhz (signoff/odc_flow_153mhz.toml), each
# corner in a folder of its own.
ifeq ($(GRADE),153mhz)
TEST_POWER_BUILD    := build/odc_153mhz
TEST_POWER_CONFIG   := signoff/odc_153mhz.toml
TEST_POWER_LAYOUT   := flow_153mhz
TEST_POWER_WORKLOAD := +test=mbist_run +sample_cycles=10
TEST_PERIOD_NS      := 6.5104
else
TEST_POWER_BUILD    := $(RELEASE_1_4)
TEST_POWER_CONFIG   := signoff/odc.toml
TEST_POWER_LAYOUT   := flow_1_4
TEST_POWER_WORKLOAD := +test=mbist_run
TEST_PERIOD_NS      := 7.2338
endif

TEST_POWER_DIR    := build/test_power
TEST_POWER_CORNER ?= typ_1p20V_25C
TEST_POWER_GRADE  := $(if $(GRADE),_$(GRADE))
TEST_POWER_SUFFIX := $(TEST_POWER_GRADE)$(if $(filter-out typ_1p20V_25C,$(TEST_POWER_CORNER)),_$(TEST_POWER_CORNER))
TEST_POWER_RUN    ?= build/signoff/power_test$(TEST_POWER_SUFFIX)
TEST_POWER_TABLE  ?= $(TEST_POWER_DIR)/power_table_test$(TEST_POWER_SUFFIX).rst
TEST_POWER_FROM   ?= test_start_ns
TEST_POWER_TO     ?= test_end_ns
TEST_POWER_LOG    := $(TEST_POWER_DIR)/$(notdir $(TEST_POWER_RUN)).log

# The window must hold the test's 13,966 core cycles at the layout's period
# within 2%, so a figure printed at the wrong test fails
TEST_CYCLES := 13966

# Release 1.4's sustained workload at each corner and its idle run (run r21)
SUSTAINED_MW_typ_1p20V_25C   := 18.657
SUSTAINED_MW_slow_1p08V_125C := 15.816
SUSTAINED_MW_fast_1p32V_m40C := 23.236
IDLE_MW_typ_1p20V_25C        := 0.398

# The grade's sustained workload at the typical corner. This is the capture
# trial's figure (run r25), to be replaced by the released layout's.
SUSTAINED_MW_153mhz_typ_1p20V_25C := 18.560

TEST_POWER_SUSTAINED := $(SUSTAINED_MW$(TEST_POWER_GRADE)_$(TEST_POWER_CORNER))
TEST_POWER_IDLE      := $(IDLE_MW$(TEST_POWER_GRADE)_$(TEST_POWER_CORNER))

.PHONY: test-power test-power-bad

test-power: scripts/power_table.py $(TEST_POWER_CONFIG) signoff/odc_$(TEST_POWER_LAYOUT).toml
	@mkdir -p $(TEST_POWER_DIR)

# Layout
	@for file in $(TEST_POWER_BUILD)/final/odc.def $(TEST_POWER_BUILD)/final/odc.gds $(TEST_POWER_BUILD)/synth/odc.v; do \
	  [ -s $$file ] || { echo "test-power: no $$file (make $(if $(GRADE),SPEED_GRADE=153 layout,release-1.4))"; exit 1; }; done
ifndef GRADE
	@for view in odc.gds odc.v; do \
	  digest=$$(awk -v view=$$view '$$1 == view {print $$3}' $(MANIFEST_1_4)); \
	  [ -n "$$digest" ] && [ "$$(sha256sum < $(RELEASE_1_4)/final/$$view | cut -d' ' -f1)" = "$$digest" ] || \
	    { echo "test-power: $(RELEASE_1_4)/final/$$view differs from $(MANIFEST_1_4)"; exit 1; }; \
	done
endif

# Power check
	@echo "test-power: $(TEST_POWER_CORNER), window $(TEST_POWER_FROM) to $(TEST_POWER_TO), log $(TEST_POWER_LOG)"
	@$(SIGNOFF) run $(TEST_POWER_CONFIG) --only power -j 4 -D layout=$(TEST_POWER_LAYOUT) -D power_corner=$(TEST_POWER_CORNER) \
	  -D workload='$(TEST_POWER_WORKLOAD)' -D power_from=$(TEST_POWER_FROM) -D power_to=$(TEST_POWER_TO) \
	  --out $(TEST_POWER_RUN) > $(TEST_POWER_LOG) 2>&1 || true
	@grep -E "^(PASS|FAIL|ERROR) +power " $(TEST_POWER_LOG) || \
	  { tail -5 $(TEST_POWER_LOG); echo "test-power: no verdict of the power check"; exit 1; }
	@grep -qE "^PASS +power " $(TEST_POWER_LOG) || \
	  { grep -A8 -E "^(FAIL|ERROR) +power " $(TEST_POWER_LOG); echo "test-power: the power check failed"; exit 1; }

# Window
	@python3 -c 'import json, sys; window = json.load(open(sys.argv[1]))["figures"]["workload_ns"]; \
	  cycles = window / float(sys.argv[2]); \
	  print(f"test-power: window {window / 1e3:.1f} us, {cycles:,.0f} core cycles"); \
	  sys.exit(abs(cycles / int(sys.argv[3]) - 1) > 0.02 and f"test-power: the window is not one test of {sys.argv[3]} cycles")' \
	  $(TEST_POWER_RUN)/report.json $(TEST_PERIOD_NS) $(TEST_CYCLES)

# Tables
	@python3 scripts/power_table.py $(TEST_POWER_RUN) --window test --corner $(TEST_POWER_CORNER) \
	  --out $(TEST_POWER_TABLE) > /dev/null
	@sed -n '/^Power by class/,/^Power by unit/p' $(TEST_POWER_TABLE) | sed '$$d'
	@sed -n '/^Memory test window/,$$p' $(TEST_POWER_TABLE)

# Against the sustained workload and the idle run
	@python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
	  power, energy = figures["power_mw"], figures["workload_energy_nj"]; \
	  print(f"test power {power:.3f} mW, {energy:.1f} nJ in the window"); \
	  sys.argv[2] and print(f"sustained workload {sys.argv[2]} mW: test at {100 * power / float(sys.argv[2]):.1f}%"); \
	  sys.argv[3] and print(f"idle run {sys.argv[3]} mW: test at {power / float(sys.argv[3]):.1f} times")' \
	  $(TEST_POWER_RUN)/report.json "$(TEST_POWER_SUSTAINED)" "$(TEST_POWER_IDLE)" \
	  | tee $(TEST_POWER_DIR)/test_power$(TEST_POWER_SUFFIX).rpt

# The same target with a window start that the run never prints must fail
# on the power check, and write no table
TEST_POWER_BAD := $(TEST_POWER_DIR)/bad$(TEST_POWER_GRADE)

test-power-bad: scripts/power_table.py
	@rm -rf $(TEST_POWER_BAD) && mkdir -p $(TEST_POWER_BAD)
	@if $(MAKE) --no-print-directory test-power TEST_POWER_FROM=test_never_printed_ns \
	    TEST_POWER_RUN=build/signoff/power_test$(TEST_POWER_GRADE)_bad TEST_POWER_TABLE=$(TEST_POWER_BAD)/power_table.rst \
	    > $(TEST_POWER_BAD)/make.log 2>&1; then \
	  echo "test-power-bad: the target passed"; exit 1; fi
	@grep -qx "test-power: the power check failed" $(TEST_POWER_BAD)/make.log || \
	  { tail -5 $(TEST_POWER_BAD)/make.log; echo "test-power-bad: not the expected failure"; exit 1; }
	@[ ! -e $(TEST_POWER_BAD)/power_table.rst ] || { echo "test-power-bad: a table was written"; exit 1; }
	@grep -m1 -F "power.from_ns must be" $(TEST_POWER_DIR)/power_test$(TEST_POWER_GRADE)_bad.log || \
	  { echo "test-power-bad: the power check does not refuse the window start"; exit 1; }
	@echo "test-power-bad: PASS, the target failed on the window figure that the run never prints"
