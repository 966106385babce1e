# ============================================================================
# cadence.mk : bench runs at nine and ten cycles a sample
# ============================================================================

# Every run of design.json's bench on the reference RTL at 138.24 MHz, nine
# cycles a sample, and at 153.6 MHz, ten cycles a sample. Both must pass
# with the same gain decisions, which the bench prints with +decisions.
COMPARE_DIR      ?= $(BUILD)/cadence
COMPARE_BAD_DIR  := $(BUILD)/cadence_bad
COMPARE_JOBS     ?= 2
COMPARE_BENCH    ?= tb/odc_tb.sv
COMPARE_CADENCES := 9 10
COMPARE_PERIOD_9  := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
COMPARE_PERIOD_10 := $(shell python3 -c 'import json; print(json.load(open("designs/odc_153mhz.json"))["clocks"][0]["period_ns"])' 2>/dev/null)
COMPARE_ARGS_9   ?= +period_ns=$(COMPARE_PERIOD_9) +sample_cycles=9
COMPARE_ARGS_10  ?= +period_ns=$(COMPARE_PERIOD_10) +sample_cycles=10

# Case files are read from tests/cases under each cadence's root
COMPARE_ROOT_9   ?= $(CURDIR)
COMPARE_ROOT_10  ?= $(CURDIR)

# The runs, numbered in design.json's order
COMPARE_PLUSARGS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))')
COMPARE_ALL      := $(addprefix run,$(shell seq 1 $(words $(COMPARE_PLUSARGS))))
COMPARE_RUNS     ?= $(COMPARE_ALL)
$(foreach index,$(shell seq 1 $(words $(COMPARE_PLUSARGS))),\
  $(eval COMPARE_TEST_run$(index) := $(word $(index),$(COMPARE_PLUSARGS))))

COMPARE_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: cadence-compare cadence-runs cadence-compare-bad cadence-interval-bad cadence-stream-bad cadence-window-bad
.PHONY: cadence-args-bad cadence-checks-bad grade-config grade-config-bad

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
$(COMPARE_DIR)/files.f: $(COMPARE_FILES) $(COMPARE_BENCH) verif/cadence.mk
	@mkdir -p $(COMPARE_DIR)
	@$(call simulation_list,$@,$(COMPARE_FILES) $(COMPARE_BENCH))

# One log a run and cadence, with the simulator's exit status beside it
$(COMPARE_DIR)/%.log: $(COMPARE_DIR)/files.f FORCE
	@run=$*; cycles=$${run##*-}; run=$${run%-*}; \
	  case $$cycles in 9) root=$(COMPARE_ROOT_9); args="$(COMPARE_ARGS_9)";; \
	    10) root=$(COMPARE_ROOT_10); args="$(COMPARE_ARGS_10)";; *) echo "no cadence $$cycles"; exit 1;; esac; \
	  test="$(COMPARE_TEST_$(firstword $(subst -, ,$*)))"; \
	  [ -n "$$test" ] || { echo "no run $$run"; exit 1; }; \
	  start=$$(date +%s.%N); \
	  ( cd $$root && timeout 600 $(call simulate_four_state,$(abspath $<),odc_tb) $$test $$args +decisions ) \
	    > $@ 2>&1 && status=0 || status=$$?; \
	  echo "$$status $$(echo "$$(date +%s.%N) - $$start" | bc)" > $@.exit; \
	  echo "$$run $$test at $$cycles cycles: exit $$status, $$(tail -1 $@)"

cadence-runs: $(foreach run,$(COMPARE_RUNS),$(foreach cycles,$(COMPARE_CADENCES),$(COMPARE_DIR)/$(run)-$(cycles).log))

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
# A side passes with exit 0, BENCH PASS as its last line and one DECISION
# line for each decision that its closing line counts. A frame interval is
# 64 samples of the side's cadence, and the latency at most 400 cycles. A
# run with a memory test marks its first test, start before end.
# $(call compare_runs,DIR,RUNS)
define compare_runs
  failed=0; passed=0; \
  printf '%-6s %-24s %5s %6s %8s %7s %9s %10s %8s\n' run cases cycles result interval latency decisions "test us" seconds; \
  for run in $(2); do \
    good=1; \
    for cycles in $(COMPARE_CADENCES); do \
      log=$(1)/$$run-$$cycles.log; \
      [ -f $$log ] && [ -f $$log.exit ] || { echo "$$run: no log at $$cycles cycles"; good=0; continue; }; \
      read status seconds < $$log.exit; \
      test=$$(sed -n 's/^case \([a-z0-9_]*\):.*/\1/p' $$log | paste -sd, -); test=$${test:--}; \
      result=PASS; \
      if [ "$$status" != 0 ] || [ "$$(grep -v '^$$' $$log | tail -1)" != "BENCH PASS" ]; then result=FAIL; good=0; \
        echo "$$run: no BENCH PASS at $$cycles cycles, exit $$status: $$(grep -m1 'BENCH FAIL' $$log)"; fi; \
      grep '^DECISION ' $$log > $$log.decisions || true; \
      printed=$$(wc -l < $$log.decisions); \
      counted=$$(sed -n 's/^frames [0-9]*, decisions \([0-9]*\),.*/\1/p' $$log); \
      if [ "$$result" = PASS ] && [ "$$printed" != "$$counted" ]; then good=0; \
        echo "$$run: $$printed DECISION lines at $$cycles cycles, the bench counts $${counted:-none}"; fi; \
      interval=$$(sed -n 's/^FIGURE frame_interval_cycles //p' $$log); \
      latency=$$(sed -n 's/^FIGURE gain_latency_cycles //p' $$log); \
      if [ -n "$$interval" ] && [ "$$interval" != $$((64 * cycles)) ]; then good=0; \
        echo "$$run: frame interval $$interval cycles at $$cycles cycles a sample, not $$((64 * cycles))"; fi; \
      if [ "$$test" = workload ] && { [ -z "$$interval" ] || [ -z "$$latency" ]; }; then good=0; \
        echo "$$run: the sustained workload prints no frame interval or latency at $$cycles cycles"; fi; \
      if [ -n "$$latency" ] && [ "$$latency" -gt 400 ]; then good=0; \
        echo "$$run: latency $$latency cycles at $$cycles cycles a sample, beyond 400"; fi; \
      from=$$(sed -n 's/^FIGURE test_start_ns //p' $$log); to=$$(sed -n 's/^FIGURE test_end_ns //p' $$log); \
      window=-; \
      if echo ",$$test," | grep -q ',mbist_'; then \
        if [ -z "$$from" ] || [ -z "$$to" ] || [ "$$from" -ge "$$to" ]; then good=0; \
          echo "$$run: no test window at $$cycles cycles (start $${from:-none}, end $${to:-none})"; \
        else window=$$(( (to - from) / 1000 )); fi; \
      elif [ -n "$$from$$to" ]; then good=0; echo "$$run: a test window without a memory test"; fi; \
      printf '%-6s %-24.24s %5s %6s %8s %7s %9s %10s %8.1f\n' $$run $$test $$cycles $$result \
        $${interval:--} $${latency:--} $$printed $$window $$seconds; \
    done; \
    first=$(1)/$$run-$(firstword $(COMPARE_CADENCES)).log.decisions; \
    for cycles in $(wordlist 2,9,$(COMPARE_CADENCES)); do \
      other=$(1)/$$run-$$cycles.log.decisions; \
      if [ -f $$first ] && [ -f $$other ] && ! cmp -s $$first $$other; then good=0; \
        echo "$$run: decisions differ at $$cycles cycles, $$(diff $$first $$other | grep -m1 '^<') against" \
          "$$(diff $$first $$other | grep -m1 '^>')"; fi; \
    done; \
    if [ $$good = 1 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
  done; \
  echo "cadence-compare: $$passed passed, $$failed failed"; \
  if [ $$failed = 0 ] && [ $$passed -gt 0 ]; then echo "CADENCE COMPARE PASS"; else echo "CADENCE COMPARE FAIL"; exit 1; fi
endef

cadence-compare:
	@[ -z "$(VARIANT)" ] || { echo "cadence-compare: runs the reference configuration, not $(VARIANT)"; exit 1; }
	@[ -n "$(COMPARE_PERIOD_10)" ] || { echo "cadence-compare: no period in designs/odc_153mhz.json"; exit 1; }
	@rm -rf $(COMPARE_DIR) && mkdir -p $(COMPARE_DIR)
	@$(MAKE) --no-print-directory -j$(COMPARE_JOBS) cadence-runs > $(COMPARE_DIR)/runs.log 2>&1 \
	  || { tail -5 $(COMPARE_DIR)/runs.log; echo "cadence-compare: the runs failed to start"; exit 1; }
	@{ $(call compare_runs,$(COMPARE_DIR),$(COMPARE_RUNS)); } | tee $(COMPARE_DIR)/summary.txt

# ----------------------------------------------------------------------------
# Runs that must fail
# ----------------------------------------------------------------------------
# $(call compare_bad,NAME,MAKE_ARGUMENTS,EXPECTED_LINE)
define compare_bad
	@! $(MAKE) --no-print-directory cadence-compare COMPARE_DIR=$(COMPARE_BAD_DIR)/$(1) $(2) \
	  > $(COMPARE_BAD_DIR)/$(1).log 2>&1 || { echo "$(1): the comparison passed"; exit 1; }
	@grep -qx 'CADENCE COMPARE FAIL' $(COMPARE_BAD_DIR)/$(1).log || { tail -3 $(COMPARE_BAD_DIR)/$(1).log; \
	  echo "$(1): no FAIL line"; exit 1; }
	@grep -m1 -E '$(strip $(3))' $(COMPARE_BAD_DIR)/$(1).log || { tail -3 $(COMPARE_BAD_DIR)/$(1).log; \
	  echo "$(1): not the expected failure"; exit 1; }
endef

# The ten-cycle side reads a copy of the cases whose workload writes another
# gain word, so that its decisions differ
COMPARE_BAD_ROOT := $(COMPARE_BAD_DIR)/changed_cases

cadence-compare-bad:
	@rm -rf $(COMPARE_BAD_ROOT) && mkdir -p $(COMPARE_BAD_ROOT)/tests
	@cp -r tests/cases $(COMPARE_BAD_ROOT)/tests/
	@sed -i 's/^1000000a00000300  \/\/ write 0x00a$$/1000000a00000340  \/\/ write 0x00a/' \
	  $(COMPARE_BAD_ROOT)/tests/cases/workload.hex
	@! cmp -s tests/cases/workload.hex $(COMPARE_BAD_ROOT)/tests/cases/workload.hex \
	  || { echo "cadence-compare-bad: the gain write was not found"; exit 1; }
	$(call compare_bad,compare,COMPARE_RUNS=run1 COMPARE_ROOT_10=$(abspath $(COMPARE_BAD_ROOT)),\
	  ^run1: decisions differ at 10 cycles)
	@echo "cadence-compare-bad: PASS, the changed decisions failed the comparison"

# The ten-cycle side of the workload runs at nine cycles, so its frame
# interval is 576 cycles
cadence-interval-bad:
	@mkdir -p $(COMPARE_BAD_DIR)
	$(call compare_bad,interval,COMPARE_RUNS=run1 COMPARE_ARGS_10="+period_ns=$(COMPARE_PERIOD_9) +sample_cycles=9",\
	  ^run1: frame interval 576 cycles at 10 cycles a sample)
	@echo "cadence-interval-bad: PASS, a frame interval of 576 cycles failed at ten cycles a sample"

# A copy of the bench whose periods keep nine cycles at +sample_cycles=10
# must fail its stream check
COMPARE_BAD_BENCHES := $(COMPARE_BAD_DIR)/benches

cadence-stream-bad: tb/odc_tb.sv
	@mkdir -p $(COMPARE_BAD_BENCHES)
	@sed 's/core_edges(sample_cycles - VALID_CYCLE);/core_edges(4);/' tb/odc_tb.sv > $(COMPARE_BAD_BENCHES)/stream_tb.sv
	@! cmp -s tb/odc_tb.sv $(COMPARE_BAD_BENCHES)/stream_tb.sv || { echo "cadence-stream-bad: no period to change"; exit 1; }
	$(call compare_bad,stream,COMPARE_RUNS=run1 COMPARE_BENCH=$(COMPARE_BAD_BENCHES)/stream_tb.sv,\
	  BENCH FAIL: valid 9 cycles after the previous one. fewer than 10)
	@echo "cadence-stream-bad: PASS, a stream at nine cycles failed at ten"

# A copy of the bench that no longer takes the FREEZE record as the flag of
# an accepted start marks no test window
cadence-window-bad: tb/odc_tb.sv
	@mkdir -p $(COMPARE_BAD_BENCHES)
	@sed 's/start_flagged  = word\[0\];/start_flagged  = 1'"'"'b0;/' tb/odc_tb.sv > $(COMPARE_BAD_BENCHES)/window_tb.sv
	@! cmp -s tb/odc_tb.sv $(COMPARE_BAD_BENCHES)/window_tb.sv || { echo "cadence-window-bad: no flag to change"; exit 1; }
	$(call compare_bad,window,COMPARE_RUNS=run12 COMPARE_BENCH=$(COMPARE_BAD_BENCHES)/window_tb.sv,\
	  ^run12: no test window at 9 cycles)
	@echo "cadence-window-bad: PASS, a run without its test window failed"

# Cycles a sample other than 9 and 10, and a period that does not give the
# cycles, stop the bench at time 0
cadence-args-bad:
	@rm -rf $(COMPARE_BAD_DIR)/args && mkdir -p $(COMPARE_BAD_DIR)/args
	@$(call simulation_list,$(COMPARE_BAD_DIR)/args/files.f,$(COMPARE_FILES) tb/odc_tb.sv)
	@failed=0; \
	  for case in "+period_ns=$(COMPARE_PERIOD_9) +sample_cycles=11:+sample_cycles=11, a sample comes every 9 or 10 cycles" \
	    "+period_ns=$(COMPARE_PERIOD_10):+period_ns=$(COMPARE_PERIOD_10) does not give 9 cycles a sample" \
	    "+period_ns=$(COMPARE_PERIOD_9) +sample_cycles=10:+period_ns=$(COMPARE_PERIOD_9) does not give 10 cycles a sample"; do \
	    args=$${case%%:*}; expected=$${case#*:}; log=$(COMPARE_BAD_DIR)/args/$$(echo $$args | tr -c 'a-z0-9\n' _).log; \
	    if $(call simulate_four_state,$(COMPARE_BAD_DIR)/args/files.f,odc_tb) +test=idle $$args > $$log 2>&1; then \
	      echo "$$args: the run passed"; failed=1; \
	    elif grep -q '^BENCH PASS' $$log; then echo "$$args: BENCH PASS"; failed=1; \
	    elif grep -m1 -F "BENCH FAIL: $$expected" $$log; then :; \
	    else echo "$$args: not the expected failure: $$(grep -m1 FAIL $$log)"; failed=1; fi; \
	  done; \
	  [ $$failed = 0 ] || { echo "cadence-args-bad: FAIL"; exit 1; }; \
	  echo "cadence-args-bad: PASS, the bench refused all three"

# Every demonstration above
cadence-checks-bad: cadence-compare-bad cadence-interval-bad cadence-stream-bad cadence-window-bad cadence-args-bad \
                    grade-config-bad

# ----------------------------------------------------------------------------
# Configuration word of the speed grade
# ----------------------------------------------------------------------------
# The grade's build reads CONFIG as 0x000A_0100, which its own case expects.
# The reference build reads 0 there and must fail the case.
GRADE_CONFIG_DIR := $(BUILD)/grade_config

# $(call grade_config,FOLDER,DEFINE)
define grade_config
	@rm -rf $(1) && mkdir -p $(1)
	@$(call simulation_list,$(1)/files.tmp,$(COMPARE_FILES) tb/odc_tb.sv)
	@{ $(if $(2),echo "+define+$(2)";) cat $(1)/files.tmp; } > $(1)/files.f
	@$(call simulate_four_state,$(1)/files.f,odc_tb) +test=config_153mhz $(COMPARE_ARGS_10) > $(1)/bench.log 2>&1 \
	  || { tail -3 $(1)/bench.log; echo "grade-config: the simulator failed"; exit 1; }
endef

grade-config: tests/cases/config_153mhz.hex
	$(call grade_config,$(GRADE_CONFIG_DIR),ODC_153MHZ)
	@grep -h '^case \|^BENCH' $(GRADE_CONFIG_DIR)/bench.log
	@[ "$$(tail -1 $(GRADE_CONFIG_DIR)/bench.log)" = "BENCH PASS" ] || { echo "grade-config: no BENCH PASS line"; exit 1; }

grade-config-bad: tests/cases/config_153mhz.hex
	@[ -z "$(VARIANT)" ] || { echo "grade-config-bad: runs the reference configuration, not $(VARIANT)"; exit 1; }
	$(call grade_config,$(GRADE_CONFIG_DIR)_bad,)
	@! grep -q '^BENCH PASS' $(GRADE_CONFIG_DIR)_bad/bench.log || { echo "grade-config-bad: BENCH PASS"; exit 1; }
	@grep -m1 'read 0x020 .* returned 0x00000000, expected 0x000a0100' $(GRADE_CONFIG_DIR)_bad/bench.log \
	  || { tail -3 $(GRADE_CONFIG_DIR)_bad/bench.log; echo "grade-config-bad: not the expected failure"; exit 1; }
	@echo "grade-config-bad: PASS, the reference build failed the grade's CONFIG"
