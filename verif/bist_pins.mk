# ============================================================================
# bist_pins.mk : memory test enable arrival and test clock pins
# ============================================================================

# Both checks read a routed database as it stands and never build one.
# CHECK_FINAL names another final folder, CHECK_SDC the constraints it was
# built with. The arrival takes the slow corner's parasitics of the views,
# the flow's extraction with the sign-off rules' maximum capacitance.
CHECK_FINAL ?= $(FINAL)
CHECK_SDC   ?= $(SDC_FUNC)
CHECK_SPEF  ?= $(CHECK_FINAL)/../views/odc_slow_1p08V_125C.spef

# The derivative's strip macros have no test pins, because its wrappers
# select the test inputs at the functional pins, which are timed. Its three
# other memories give three pins and three pairs, against seven in the
# reference configuration and the grade.
BIST_EN_PINS      := $(if $(DERIVATIVE),3,7)
MACRO_CLOCK_PAIRS := $(if $(DERIVATIVE),3,7)

BIST_EN_REPORT     := $(REPORTS)/bist_en_arrival.rpt
BIST_EN_PATHS      := $(REPORTS)/bist_en_paths.rpt
BIST_EN_CHECK      := $(REPORTS)/bist_en_check.rpt
MACRO_CLOCK_REPORT := $(REPORTS)/macro_clock_check.rpt
BIST_PINS_BAD      := $(BUILD)/bist_pins_bad

# $(call bist_en_session,DB,REPORT,PATHS)
bist_en_session = DB_FILE=$(1) SDC_FILE=$(CHECK_SDC) SPEF_FILE=$(CHECK_SPEF) \
  REPORT_FILE=$(2) PATH_FILE=$(3) $(call lay_out,scripts/bist_en_arrival.tcl)

.PHONY: bist-en-arrival bist-en-arrival-bad macro-clock-check macro-clock-check-bad

# ============================================================================
# BIST_EN arrival
# ============================================================================
# Latest arrival at every ?_BIST_EN pin at the slow corner, with the flow's
# extraction and the constraints' derate, against one period of the
# launching clock less its setup uncertainty. The pins are no timing
# endpoint, so the setup reports never reach them.
bist-en-arrival: scripts/bist_en_arrival.tcl scripts/bist_en_check.py
	@for file in $(CHECK_FINAL)/odc.odb $(CHECK_SPEF) $(CHECK_SDC); do \
	  [ -s $$file ] || { echo "BIST_EN ARRIVAL FAIL: missing file $$file"; exit 1; }; done
	@rm -f $(BIST_EN_REPORT) $(BIST_EN_CHECK)
	@( $(call logged,bist_en_arrival,$(call bist_en_session,$(CHECK_FINAL)/odc.odb,$(BIST_EN_REPORT),$(BIST_EN_PATHS))) ) \
	  || { echo "BIST_EN ARRIVAL FAIL: no arrival report"; exit 1; }
	@python3 scripts/bist_en_check.py $(BIST_EN_REPORT) --pins $(BIST_EN_PINS) | tee $(BIST_EN_CHECK)

# The check on faulty inputs, after the unaltered report has passed: a bound
# below the arrival, a pin's fall arrival lost, a pin's lines dropped, a line
# cut short, no report at all, and a database copy with one pin disconnected
bist-en-arrival-bad: scripts/bist_en_arrival.tcl scripts/bist_en_check.py scripts/bist_pins_bad.tcl
	@[ -s $(CHECK_FINAL)/odc.odb ] || { echo "bist-en-arrival-bad: no database $(CHECK_FINAL)/odc.odb"; exit 1; }
	@rm -rf $(BIST_PINS_BAD)/enable && mkdir -p $(BIST_PINS_BAD)/enable
	@bad=$(BIST_PINS_BAD)/enable; \
	  $(call bist_en_session,$(CHECK_FINAL)/odc.odb,$$bad/good.rpt,$$bad/good_paths.rpt) > $$bad/good.log 2>&1 \
	    || { tail -5 $$bad/good.log; echo "bist-en-arrival-bad: no report of the unaltered database"; exit 1; }; \
	  python3 scripts/bist_en_check.py $$bad/good.rpt --pins $(BIST_EN_PINS) > $$bad/good.out \
	    || { tail -3 $$bad/good.out; echo "bist-en-arrival-bad: the unaltered report fails"; exit 1; }; \
	  DB_FILE=$(CHECK_FINAL)/odc.odb OUT_DIR=$$bad CASE=open_enable \
	    $(call lay_out,scripts/bist_pins_bad.tcl) > $$bad/open_enable.copy.log 2>&1 \
	    || { tail -5 $$bad/open_enable.copy.log; echo "bist-en-arrival-bad: the copy open_enable was not written"; exit 1; }; \
	  $(call bist_en_session,$$bad/open_enable.odb,$$bad/open_enable.rpt,$$bad/open_enable_paths.rpt) \
	    > $$bad/open_enable.log 2>&1 \
	    || { tail -5 $$bad/open_enable.log; echo "bist-en-arrival-bad: no report of the copy open_enable"; exit 1; }; \
	  cd $$bad; \
	  cp good.rpt bound.rpt; \
	  awk '!done && $$1 ~ /_BIST_EN$$/ && $$2 == "fall" {$$3 = "-"; done = 1} {print}' good.rpt > lost_arrival.rpt; \
	  first=$$(awk '$$1 ~ /_BIST_EN$$/ {print $$1; exit}' good.rpt); \
	  awk -v pin="$$first" '$$1 != pin' good.rpt > count.rpt; \
	  awk '!done && $$1 ~ /_BIST_EN$$/ {$$0 = $$1 " " $$2 " " $$3; done = 1} {print}' good.rpt > unparsed.rpt; \
	  failed=0; \
	  for case in "bound:above the bound:--bound 1.0" "lost_arrival:: no fall arrival:" \
	    "count:pins, expected $(BIST_EN_PINS):" "unparsed:unparsed line:" "missing:missing file:" \
	    "open_enable:$$(cat open_enable.pin): unconnected:"; do \
	    name=$${case%%:*}; rest=$${case#*:}; expected=$${rest%:*}; option=$${rest##*:}; \
	    [ $$name = missing ] || [ $$name = bound ] || ! cmp -s $$name.rpt good.rpt \
	      || { echo "$$name: the copy equals the report"; failed=1; continue; }; \
	    if python3 $(CURDIR)/scripts/bist_en_check.py $$name.rpt --pins $(BIST_EN_PINS) $$option > $$name.out 2>&1; then \
	      echo "$$name: the check passed"; failed=1; \
	    elif grep -q "^BIST_EN ARRIVAL FAIL" $$name.out && grep -qF -- "$$expected" $$name.out; then \
	      echo "$$name: $$(grep -m1 -F -- "$$expected" $$name.out)"; \
	    else echo "$$name: not the expected failure"; tail -2 $$name.out; failed=1; fi; \
	  done; \
	  [ $$failed = 0 ] || { echo "bist-en-arrival-bad: FAIL"; exit 1; }; \
	  echo "bist-en-arrival-bad: PASS, the check refused all 6 faulty inputs"

# ============================================================================
# Test clock pins
# ============================================================================
# Every ?_BIST_CLK pin must share the net of its port's ?_CLK pin
# (specification, section 4.1)
macro-clock-check: scripts/macro_clock_check.tcl
	@[ -s $(CHECK_FINAL)/odc.odb ] || { echo "MACRO CLOCK CHECK FAIL: missing file $(CHECK_FINAL)/odc.odb"; exit 1; }
	@rm -f $(MACRO_CLOCK_REPORT)
	@status=0; \
	  ( $(call logged,macro_clock_check,DB_FILE=$(CHECK_FINAL)/odc.odb PAIRS=$(MACRO_CLOCK_PAIRS) \
	    REPORT_FILE=$(MACRO_CLOCK_REPORT) $(call lay_out,scripts/macro_clock_check.tcl)) ) > /dev/null || status=1; \
	  [ -s $(MACRO_CLOCK_REPORT) ] || { echo "MACRO CLOCK CHECK FAIL: no report, see $(LOGS)/macro_clock_check.log"; exit 1; }; \
	  cat $(MACRO_CLOCK_REPORT); exit $$status

# The check on two copies of the database: a test clock pin that shared its
# port's net moved one tree stage up, and another left unconnected
macro-clock-check-bad: scripts/macro_clock_check.tcl scripts/bist_pins_bad.tcl
	@[ -s $(CHECK_FINAL)/odc.odb ] || { echo "macro-clock-check-bad: no database $(CHECK_FINAL)/odc.odb"; exit 1; }
	@rm -rf $(BIST_PINS_BAD)/clock && mkdir -p $(BIST_PINS_BAD)/clock
	@bad=$(BIST_PINS_BAD)/clock; failed=0; \
	  for name in moved_clock open_clock; do \
	    DB_FILE=$(CHECK_FINAL)/odc.odb OUT_DIR=$$bad CASE=$$name \
	      $(call lay_out,scripts/bist_pins_bad.tcl) > $$bad/$$name.copy.log 2>&1 \
	      || { tail -5 $$bad/$$name.copy.log; echo "macro-clock-check-bad: the copy $$name was not written"; exit 1; }; \
	    expected="MISS $$(cat $$bad/$$name.pin): unconnected"; \
	    [ $$name = open_clock ] || expected="MISS $$(cat $$bad/$$name.pin) on $$(cat $$bad/$$name.net),"; \
	    if DB_FILE=$$bad/$$name.odb PAIRS=$(MACRO_CLOCK_PAIRS) REPORT_FILE=$$bad/$$name.rpt \
	      $(call lay_out,scripts/macro_clock_check.tcl) > $$bad/$$name.log 2>&1; then \
	      echo "$$name: the check passed"; failed=1; \
	    elif grep -q "^MACRO CLOCK CHECK FAIL" $$bad/$$name.rpt && grep -qF -- "$$expected" $$bad/$$name.rpt; then \
	      echo "$$name: $$(grep -m1 -F -- "$$expected" $$bad/$$name.rpt)"; \
	    else echo "$$name: not the expected failure"; tail -3 $$bad/$$name.log; failed=1; fi; \
	  done; \
	  [ $$failed = 0 ] || { echo "macro-clock-check-bad: FAIL"; exit 1; }; \
	  echo "macro-clock-check-bad: PASS, the check refused both faulty copies"
