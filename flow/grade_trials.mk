# ============================================================================
# grade_trials.mk : trial layouts of the 153.6 MHz speed grade
# ============================================================================

# The grade with release 1.4's RTL, die, pins and floorplan (build/odc_153mhz),
# the same with the memory capture registers at the pins and the memories'
# clock pins earlier (build/odc_153mhz_capture), and the derivative at the
# grade's period in release 1.5's die (build/odc_strip64_153mhz). Each is
# judged by the sign-off command's timing and power checks alone, and its
# slack is reported by class.
GRADE_CHECKS   := size,structure,crossings,frozen,placement,macros,grid,routing,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
CAPTURE_BUILD  := build/odc_153mhz_capture
CAPTURE_ARGS   := SPEED_GRADE=153 BUILD=$(CAPTURE_BUILD) FLOW_OVERLAY=flow/153mhz_capture_settings.tcl
DERIVED_BUILD  := build/odc_strip64_153mhz
DERIVED_ARGS   := STRIP_WORDS=64 BUILD=$(DERIVED_BUILD) SDC_FUNC=constraints/odc_153mhz_func.sdc

.PHONY: grade-trial grade-capture-trial derivative-grade-trial

grade-trial:
	$(MAKE) SPEED_GRADE=153 layout
	$(SIGNOFF) run signoff/odc_153mhz.toml --only $(GRADE_CHECKS),power --out build/signoff/grade_trial
	$(MAKE) SPEED_GRADE=153 slack-classes CLASS_STAGE=grt
	$(MAKE) SPEED_GRADE=153 slack-classes CLASS_STAGE=final CLASS_SIGNOFF=build/signoff/grade_trial
	$(MAKE) SPEED_GRADE=153 clock-tree congestion-picture power-table SIGNOFF_OUT=build/signoff/grade_trial

grade-capture-trial:
	$(MAKE) $(CAPTURE_ARGS) layout
	$(SIGNOFF) run signoff/odc_153mhz.toml -D layout=flow_153mhz_capture --only $(GRADE_CHECKS),power \
	  --out build/signoff/grade_capture_trial
	$(MAKE) $(CAPTURE_ARGS) slack-classes CLASS_STAGE=grt
	$(MAKE) $(CAPTURE_ARGS) slack-classes CLASS_STAGE=final CLASS_SIGNOFF=build/signoff/grade_capture_trial
	$(MAKE) $(CAPTURE_ARGS) clock-tree power-table SIGNOFF_OUT=build/signoff/grade_capture_trial

# Through the clock tree for its slack, then routed for its power. Its slack
# is a figure of the comparison, not a goal, so the run must give both
# verdicts and the power check must pass.
DERIVED_LOG := $(DERIVED_BUILD)/logs/derivative_grade_trial.log

derivative-grade-trial: scripts/derivative_trial_config.py
	$(MAKE) $(DERIVED_ARGS) cts
	$(MAKE) $(DERIVED_ARGS) slack-classes CLASS_STAGE=cts
	$(MAKE) $(DERIVED_ARGS) layout
	python3 scripts/derivative_trial_config.py $(DERIVED_BUILD)
	$(SIGNOFF) run $(DERIVED_BUILD)/trial/signoff.toml --only power,slack --out build/signoff/derivative_grade_trial \
	  > $(DERIVED_LOG) 2>&1 || true
	@grep -E "^(PASS|FAIL|ERROR) +slack " $(DERIVED_LOG) || { tail -5 $(DERIVED_LOG); echo "no verdict of the slack check"; exit 1; }
	@grep -E "^PASS +power " $(DERIVED_LOG) || { tail -5 $(DERIVED_LOG); echo "the power check did not pass"; exit 1; }
	@grep '^figures:' $(DERIVED_LOG)
	$(MAKE) $(DERIVED_ARGS) slack-classes CLASS_STAGE=final CLASS_SIGNOFF=build/signoff/derivative_grade_trial
