# ============================================================================
# grade_benches.mk : benches and power table refusing a wrong clock
# ============================================================================

GRADE_BAD_DIR := $(BUILD)/grade_bad
OTHER_CYCLES  := $(if $(GRADE),9,10)
OTHER_PERIOD  := $(if $(GRADE),7.2338,6.5104)

.PHONY: cadence-bad gate-marks-bad port-band-bad power-cadence-bad power-table-grade idle-cadence-bad

# ============================================================================
# Benches
# ============================================================================
# The reset, port and memory-test benches stop at time 0 when given the
# other configuration's cycles a sample, or a period that does not give the
# build's cycles at 15.36 MS/s
CADENCE_CYCLES_ARGS  := +period_ns=$(OTHER_PERIOD) +sample_cycles=$(OTHER_CYCLES)
CADENCE_CYCLES_TEXT  := +sample_cycles=$(OTHER_CYCLES), but the build runs $(SAMPLE_CYCLES) cycles a sample
CADENCE_PERIOD_ARGS  := +period_ns=$(OTHER_PERIOD) +sample_cycles=$(SAMPLE_CYCLES)
CADENCE_PERIOD_TEXT  := +period_ns=$(OTHER_PERIOD) does not give $(SAMPLE_CYCLES) cycles a sample

cadence-bad:
	@rm -rf $(GRADE_BAD_DIR)/cadence && mkdir -p $(GRADE_BAD_DIR)/cadence
	@cd $(GRADE_BAD_DIR)/cadence; failed=0; \
	  for fault in cycles period; do \
	    if [ $$fault = cycles ]; then args="$(CADENCE_CYCLES_ARGS)"; text="$(CADENCE_CYCLES_TEXT)"; \
	    else args="$(CADENCE_PERIOD_ARGS)"; text="$(CADENCE_PERIOD_TEXT)"; fi; \
	    for target in fourstate port-reset mbist-faults; do \
	      run=$(abspath $(GRADE_BAD_DIR))/cadence/$$target-$$fault; \
	      if $(MAKE) --no-print-directory -C $(CURDIR) $$target BUILD=$$run MBIST_DIR=$$run/mbist \
	          MBIST_CASES=none-slot1 CADENCE_ARGS="$$args" > $$target-$$fault.log 2>&1; then \
	        echo "$$target, $$fault: the run passed"; failed=1; \
	      elif line=$$(cat $$run/logs/*.log $$run/mbist/*.log 2>/dev/null | grep -m1 -F -- "$$text" || true); \
	          [ -n "$$line" ]; then \
	        echo "$$target, $$fault: $${line#*: }"; \
	      else echo "$$target, $$fault: not the expected failure: $$(tail -1 $$target-$$fault.log)"; failed=1; fi; \
	    done; \
	  done; \
	  [ $$failed = 0 ] || { echo "cadence-bad: FAIL"; exit 1; }; \
	  echo "cadence-bad: PASS, every bench refused both"

# At ten cycles a sample, a copy of the gate bench that keeps its marks at
# nine cycles must fail the comparison with the bench's own idle marks
GATE_MARKS_BAD := $(GRADE_BAD_DIR)/gate_marks

gate-marks-bad: tb/odc_gate_tb.sv
	@rm -rf $(GATE_MARKS_BAD) && mkdir -p $(GATE_MARKS_BAD)
	@sed 's/"sample_cycles=%d", sample_cycles/"mark_cycles=%d", sample_cycles/' tb/odc_gate_tb.sv \
	  > $(GATE_MARKS_BAD)/odc_gate_tb.sv
	@! cmp -s tb/odc_gate_tb.sv $(GATE_MARKS_BAD)/odc_gate_tb.sv \
	  || { echo "gate-marks-bad: no plusarg to change"; exit 1; }
	@! $(MAKE) --no-print-directory gate-check SPEED_GRADE=153 STRIP_WORDS=256 BUILD=$(GATE_MARKS_BAD) \
	  GATE_BENCH=$(GATE_MARKS_BAD)/odc_gate_tb.sv > $(GATE_MARKS_BAD)/make.log 2>&1 \
	  || { echo "gate-marks-bad: the gate check passed"; exit 1; }
	@grep -qx 'gate_check: stretch differs from the idle marks' $(GATE_MARKS_BAD)/make.log \
	  || { tail -3 $(GATE_MARKS_BAD)/make.log; echo "gate-marks-bad: not the expected failure"; exit 1; }
	@grep -h '^FIGURE idle_\|^idle stretch' $(GATE_MARKS_BAD)/logs/gate_check.log
	@echo "gate-marks-bad: PASS, marks at nine cycles differ from the bench's at ten"

# At 6.5104 ns, a copy of the port bench whose fine band stays at the 94 to
# 117 ns of 7.2338 ns misses the earliest write strobes and must fail
PORT_BAND_BAD := $(GRADE_BAD_DIR)/port_band

port-band-bad: tb/odc_port_tb.sv
	@rm -rf $(PORT_BAND_BAD) && mkdir -p $(PORT_BAND_BAD)
	@sed -e 's/fine_from  = $$floor(.*);/fine_from  = 94.0;/' -e 's/fine_to    = $$ceil(.*);/fine_to    = 117.0;/' \
	  tb/odc_port_tb.sv > $(PORT_BAND_BAD)/odc_port_tb.sv
	@[ $$(diff tb/odc_port_tb.sv $(PORT_BAND_BAD)/odc_port_tb.sv | grep -c '^>') = 2 ] \
	  || { echo "port-band-bad: the band was not found"; exit 1; }
	@! $(MAKE) --no-print-directory port-reset SPEED_GRADE=153 STRIP_WORDS=256 BUILD=$(PORT_BAND_BAD) \
	  PORT_BENCH=$(PORT_BAND_BAD)/odc_port_tb.sv > $(PORT_BAND_BAD)/make.log 2>&1 \
	  || { echo "port-band-bad: the sweep passed"; exit 1; }
	@grep -m1 '^VIOLATION .*write strobe outside the fine band' $(PORT_BAND_BAD)/logs/port_reset.log \
	  || { tail -3 $(PORT_BAND_BAD)/make.log; echo "port-band-bad: not the expected failure"; exit 1; }
	@echo "port-band-bad: PASS, the fixed band failed at 6.5104 ns"

# ============================================================================
# Power table and idle ratio
# ============================================================================
# Copies of a run whose clock and cadence disagree: the constraints at the
# other configuration's period, a workload at other cycles a sample, a period
# of no whole number of cycles a sample, a simulated core_clk off its period,
# and no constraints at all. The unaltered copy must pass first.
POWER_CADENCE_BAD := $(GRADE_BAD_DIR)/power_cadence

power-cadence-bad: scripts/power_table.py
	@rm -rf $(POWER_CADENCE_BAD)
	@for file in $(POWER_FILES); do \
	  mkdir -p $(POWER_CADENCE_BAD)/good/$$(dirname $$file); cp $(POWER_RUN)/$$file $(POWER_CADENCE_BAD)/good/$$file; done
	@python3 scripts/power_table.py $(POWER_CADENCE_BAD)/good > $(POWER_CADENCE_BAD)/good.out 2>&1 || \
	  { tail -1 $(POWER_CADENCE_BAD)/good.out; echo "power-cadence-bad: the unaltered copy fails"; exit 1; }
	@cd $(POWER_CADENCE_BAD); \
	  fault() { cp -rs $$PWD/good $$1; rm $$1/$$2; }; \
	  period=$$(awk '$$1 == "create_clock" && $$3 == "core_clk" {print $$5}' good/power/mode.sdc); \
	  other=$$(awk -v period=$$period 'BEGIN {print (period > 7) ? 6.5104 : 7.2338}'); \
	  cycles=$$(grep -o '+sample_cycles=[0-9]*' good/activity/run.log.cmd | cut -d= -f2 || true); \
	  fault clock power/mode.sdc; \
	  sed "/^create_clock -name core_clk/s/-period [0-9.]*/-period $$other/" good/power/mode.sdc > clock/power/mode.sdc; \
	  fault cadence activity/run.log.cmd; \
	  sed "s/ +sample_cycles=[0-9]*//; s/+test=[^ ]*/& +sample_cycles=$$(( $${cycles:-9} == 9 ? 10 : 9 ))/" \
	    good/activity/run.log.cmd > cadence/activity/run.log.cmd; \
	  fault whole power/mode.sdc; \
	  sed "/^create_clock -name core_clk/s/-period [0-9.]*/-period 7.0/" good/power/mode.sdc > whole/power/mode.sdc; \
	  fault rate activity/activity.tcl; \
	  sed 's/^\(set "::so::activity(core_clk)" {\)[^ ]*/\12.5e+08/' good/activity/activity.tcl \
	    > rate/activity/activity.tcl; \
	  fault constraints power/mode.sdc
	@cd $(POWER_CADENCE_BAD); failed=0; \
	  for case in "clock:cycles a sample, but core_clk at" "cadence:cycles a sample, but core_clk at" \
	    "whole:is no whole number of cycles a sample" "rate:core_clk toggles" "constraints:missing file"; do \
	    name=$${case%%:*}; expected=$${case#*:}; \
	    if python3 $(CURDIR)/scripts/power_table.py $$name > $$name.out 2>&1; then \
	      echo "$$name: the script passed"; failed=1; \
	    elif grep -qF "$$expected" $$name.out; then echo "$$name: $$(tail -1 $$name.out)"; \
	    else echo "$$name: not the expected failure: $$(tail -1 $$name.out)"; failed=1; fi; \
	  done; \
	  [ $$failed = 0 ] || { echo "power-cadence-bad: FAIL"; exit 1; }; \
	  echo "power-cadence-bad: PASS, the script refused all 5 copies"

# A copy of a reference run moved to 153.6 MHz: constraints at 6.5104 ns, a
# workload at ten cycles a sample and every toggle rate scaled by 10/9. The
# script must class every flop as it does on the run itself, at a full rate
# of 307.20e6 transitions/s and frames of 640 cycles.
POWER_GRADE_RUN ?= build/signoff/odc
POWER_GRADE_DIR := $(BUILD)/power_table_grade

power-table-grade: scripts/power_table.py
	@rm -rf $(POWER_GRADE_DIR) && mkdir -p $(POWER_GRADE_DIR)/run/power $(POWER_GRADE_DIR)/run/activity
	@grep -q 'core_clk -period 7.2' $(POWER_GRADE_RUN)/power/mode.sdc \
	  || { echo "power-table-grade: $(POWER_GRADE_RUN) is not a run at 7.2338 ns"; exit 1; }
	@cd $(POWER_GRADE_DIR)/run; source=$(abspath $(POWER_GRADE_RUN)); \
	  ln -s $$source/report.json report.json; ln -s $$source/layout layout; \
	  ln -s $$source/power/instances.tsv power/instances.tsv; \
	  sed '/^create_clock -name core_clk/s/-period [0-9.]*/-period 6.5104/' $$source/power/mode.sdc > power/mode.sdc; \
	  sed 's/+period_ns=[0-9.]*/+period_ns=6.5104 +sample_cycles=10/' $$source/activity/run.log.cmd \
	    > activity/run.log.cmd; \
	  python3 -c 'import re, sys; \
	    scaled = lambda match: f"{{{float(match[1]) * 10 / 9:g} {match[2]}}}"; \
	    sys.stdout.writelines(re.sub(r"\{(\S+) (\S+)\}$$", scaled, line.rstrip("\n")) + "\n" \
	                          if line.startswith("set ") else line for line in open(sys.argv[1]))' \
	    $$source/activity/activity.tcl > activity/activity.tcl
	@python3 scripts/power_table.py $(POWER_GRADE_RUN) > $(POWER_GRADE_DIR)/reference.out 2>&1 \
	  || { tail -1 $(POWER_GRADE_DIR)/reference.out; echo "power-table-grade: the reference run fails"; exit 1; }
	@python3 scripts/power_table.py $(POWER_GRADE_DIR)/run > $(POWER_GRADE_DIR)/grade.out 2>&1 \
	  || { tail -1 $(POWER_GRADE_DIR)/grade.out; echo "power-table-grade: the moved run fails"; exit 1; }
	@for file in reference grade; do \
	  sed -n '/^Table 3/,/^Memory accesses/p' $(POWER_GRADE_DIR)/$$file.out | sed -n '/^=/,$$p' \
	    > $(POWER_GRADE_DIR)/$$file.flops; done
	@[ -s $(POWER_GRADE_DIR)/grade.flops ] && diff $(POWER_GRADE_DIR)/reference.flops $(POWER_GRADE_DIR)/grade.flops \
	  || { echo "power-table-grade: the flops are classed otherwise"; exit 1; }
	@grep -qzP 'Full\s+rate\s+is\s+307\.20e6\s+transitions/s' $(POWER_GRADE_DIR)/grade.out \
	  && grep -qzP 'per\s+frame\s+of\s+640\s+cycles' $(POWER_GRADE_DIR)/grade.out \
	  || { echo "power-table-grade: not a full rate of 307.20e6 and frames of 640 cycles"; exit 1; }
	@grep -h 'Total ' $(POWER_GRADE_DIR)/grade.flops
	@echo "power-table-grade: PASS, the same flops at full rate at 307.20e6 transitions/s, frames of 640 cycles"

# Copies of the idle-power runs, the idle run's workload at other cycles a
# sample, which the ratio must refuse. The unaltered copies must pass first.
IDLE_CADENCE_BAD := $(GRADE_BAD_DIR)/idle_cadence
IDLE_FILES       := report.json power/mode.sdc activity/run.log.cmd

idle-cadence-bad: scripts/idle_ratio.py
	@rm -rf $(IDLE_CADENCE_BAD)
	@for run in full idle; do for file in $(IDLE_FILES); do \
	  mkdir -p $(IDLE_CADENCE_BAD)/$$run/$$(dirname $$file); \
	  cp build/signoff/power_$$run$(SUFFIX)/$$file $(IDLE_CADENCE_BAD)/$$run/$$file; done; done
	@python3 scripts/idle_ratio.py $(IDLE_CADENCE_BAD)/full/report.json $(IDLE_CADENCE_BAD)/idle/report.json \
	  build/signoff/power_full$(SUFFIX)/layout/final.v > $(IDLE_CADENCE_BAD)/good.out 2>&1 \
	  || { tail -1 $(IDLE_CADENCE_BAD)/good.out; echo "idle-cadence-bad: the unaltered copies fail"; exit 1; }
	@cd $(IDLE_CADENCE_BAD); \
	  cycles=$$(grep -o '+sample_cycles=[0-9]*' idle/activity/run.log.cmd | cut -d= -f2 || true); \
	  sed -i "s/ +sample_cycles=[0-9]*//; s/+test=[^ ]*/& +sample_cycles=$$(( $${cycles:-9} == 9 ? 10 : 9 ))/" \
	    idle/activity/run.log.cmd
	@! python3 scripts/idle_ratio.py $(IDLE_CADENCE_BAD)/full/report.json $(IDLE_CADENCE_BAD)/idle/report.json \
	  build/signoff/power_full$(SUFFIX)/layout/final.v > $(IDLE_CADENCE_BAD)/bad.out 2>&1 \
	  || { echo "idle-cadence-bad: the ratio passed"; exit 1; }
	@grep -F 'cycles a sample, the idle run' $(IDLE_CADENCE_BAD)/bad.out \
	  || { tail -1 $(IDLE_CADENCE_BAD)/bad.out; echo "idle-cadence-bad: not the expected failure"; exit 1; }
	@echo "idle-cadence-bad: PASS, the ratio refused runs at different cycles a sample"
