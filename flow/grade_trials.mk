# ============================================================================
# grade_trials.mk : trial layouts of the 153.6 MHz speed grade
# ============================================================================

# The derivative at the grade's period in release 1.5's die
# (build/odc_strip64_153mhz), a comparison and not a configuration of its
# own. The grade itself is built by make SPEED_GRADE=153, whose flow holds
# the capture registers and early memory clocks that run r25's capture trial
# measured; the grade's plain trial and the capture trial's overlay were
# dropped with release 1.6.
DERIVED_BUILD  := build/odc_strip64_153mhz
DERIVED_ARGS   := STRIP_WORDS=64 BUILD=$(DERIVED_BUILD) SDC_FUNC=constraints/odc_153mhz_func.sdc

.PHONY: derivative-grade-trial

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

# Layout variants of release 1.6 (run r26): the grade's settings with the
# lines of GRADE_VARIANT_SETTINGS read after them, separated by ';', in
# build/odc_153mhz_GRADE_VARIANT, at six threads as run, judged by the
# sign-off command's power, slack, clock and electrical checks
GRADE_VARIANT          ?=
GRADE_VARIANT_SETTINGS ?=
GRADE_VARIANT_BUILD    := build/odc_153mhz_$(GRADE_VARIANT)
GRADE_VARIANT_CONFIG   := signoff/odc_flow_variant_$(GRADE_VARIANT).toml

.PHONY: grade-variant
grade-variant:
	@[ -n "$(GRADE_VARIANT)" ] && [ -n "$(GRADE_VARIANT_SETTINGS)" ] || { echo "grade-variant: name GRADE_VARIANT and GRADE_VARIANT_SETTINGS"; exit 1; }
	@mkdir -p $(GRADE_VARIANT_BUILD)
	@{ cat flow/153mhz_settings.tcl; echo; echo "# Variant $(GRADE_VARIANT)"; \
	   echo '$(GRADE_VARIANT_SETTINGS)' | tr ';' '\n' | sed 's/^ *//; s/^/set /'; } > $(GRADE_VARIANT_BUILD)/settings.tcl
	$(MAKE) SPEED_GRADE=153 BUILD=$(GRADE_VARIANT_BUILD) FLOW_OVERLAY=$(GRADE_VARIANT_BUILD)/settings.tcl THREADS=6 layout
	@sed 's#build/odc_153mhz/#$(GRADE_VARIANT_BUILD)/#' signoff/odc_flow_153mhz.toml > $(GRADE_VARIANT_CONFIG)
	$(SIGNOFF) run signoff/odc_153mhz.toml -D layout=flow_variant_$(GRADE_VARIANT) --only power,slack,clocks,electrical -j 4 \
	  --out build/signoff/variant_$(GRADE_VARIANT) || true
	@rm -f $(GRADE_VARIANT_CONFIG)
	$(MAKE) SPEED_GRADE=153 BUILD=$(GRADE_VARIANT_BUILD) FLOW_OVERLAY=$(GRADE_VARIANT_BUILD)/settings.tcl slack-classes \
	  CLASS_STAGE=final CLASS_SIGNOFF=build/signoff/variant_$(GRADE_VARIANT)
