# ============================================================================
# cases.mk : case files against a fresh run of their generator
# ============================================================================

CASES_DIR       ?= $(BUILD)/cases
CASES_BAD_DIR   := $(BUILD)/cases_bad
CASES_GENERATED := $(CASES_DIR)/generated
CASES_SOURCES   := tests/cases/make_cases.py model/odc_model.py model/odc_arith.py

# The bad run changes one word of this copy
CASES_BAD_FILE  := mbist_reset_strip64.hex
CASES_BAD_LINE  := 17

# Every case file, the cosine table and the derivative's list of differences,
# byte for byte and both ways, so a file that only one side has fails too
# $(call compare_cases,COMMITTED_DIR,GENERATED_DIR)
compare_cases = committed=$$(cd $(1) && ls *.hex *.txt 2>/dev/null | sort || true); \
  generated=$$(cd $(2) && ls *.hex *.txt 2>/dev/null | sort || true); \
  compared=0; failed=0; \
  for file in $$(printf '%s\n' $$committed $$generated | sort -u); do \
    if [ ! -f $(1)/$$file ]; then \
      echo "cases-check: $$file is written by the generator but not committed"; failed=$$((failed + 1)); \
    elif [ ! -f $(2)/$$file ]; then \
      echo "cases-check: $$file is committed but not written by the generator"; failed=$$((failed + 1)); \
    elif ! cmp -s $(1)/$$file $(2)/$$file; then \
      line=$$(cmp $(1)/$$file $(2)/$$file | sed -n 's/.* line \([0-9]*\).*/\1/p' || true); \
      echo "cases-check: $$file differs from the generator's output at line $$line"; failed=$$((failed + 1)); \
    fi; \
    compared=$$((compared + 1)); \
  done; \
  echo "cases-check: $$((compared - failed)) of $$compared files as generated"; \
  if [ "$$compared" -gt 0 ] && [ "$$failed" -eq 0 ]; then echo "CASES CHECK PASS"; \
  else echo "CASES CHECK FAIL"; exit 1; fi

.PHONY: cases-check cases-check-bad

# The generator writes into a folder of its own on every run
$(CASES_DIR)/generated.done: $(CASES_SOURCES) FORCE
	@rm -rf $(CASES_GENERATED) $@ && mkdir -p $(CASES_GENERATED)
	@python3 tests/cases/make_cases.py --out $(CASES_GENERATED) > $(CASES_DIR)/generate.log 2>&1 \
	  || { tail -5 $(CASES_DIR)/generate.log; echo "cases-check: the generator failed"; echo "CASES CHECK FAIL"; exit 1; }
	@touch $@

cases-check: $(CASES_DIR)/generated.done
	@$(call compare_cases,tests/cases,$(CASES_GENERATED))

# A copy of the committed cases with one word changed must fail, on that
# file alone. The generator's output of cases-check is taken where it exists.
cases-check-bad:
	@test -f $(CASES_DIR)/generated.done || $(MAKE) --no-print-directory $(CASES_DIR)/generated.done
	@rm -rf $(CASES_BAD_DIR) && mkdir -p $(CASES_BAD_DIR)/committed
	@cp tests/cases/*.hex tests/cases/*.txt $(CASES_BAD_DIR)/committed/
	@test -f $(CASES_BAD_DIR)/committed/$(CASES_BAD_FILE) || { echo "cases-check-bad: no $(CASES_BAD_FILE)"; exit 1; }
	@awk -v line=$(CASES_BAD_LINE) 'NR == line { digits = "0123456789abcdef"; \
	  digit = index(digits, substr($$0, 16, 1)); $$0 = substr($$0, 1, 15) substr(digits, digit % 16 + 1, 1) substr($$0, 17) } 1' \
	  $(CASES_BAD_DIR)/committed/$(CASES_BAD_FILE) > $(CASES_BAD_DIR)/changed.hex
	@mv $(CASES_BAD_DIR)/changed.hex $(CASES_BAD_DIR)/committed/$(CASES_BAD_FILE)
	@sed -n '$(CASES_BAD_LINE)p' $(CASES_BAD_DIR)/committed/$(CASES_BAD_FILE)
	@! ( $(call compare_cases,$(CASES_BAD_DIR)/committed,$(CASES_GENERATED)) ) > $(CASES_BAD_DIR)/check.log 2>&1 \
	  || { cat $(CASES_BAD_DIR)/check.log; echo "cases-check-bad: the check passed"; exit 1; }
	@grep -x "cases-check: $(CASES_BAD_FILE) differs from the generator's output at line $(CASES_BAD_LINE)" \
	  $(CASES_BAD_DIR)/check.log || { cat $(CASES_BAD_DIR)/check.log; echo "cases-check-bad: not the expected message"; exit 1; }
	@test "$$(grep -c -E '(differs from|not committed|not written)' $(CASES_BAD_DIR)/check.log)" -eq 1 \
	  || { cat $(CASES_BAD_DIR)/check.log; echo "cases-check-bad: more than one file failed"; exit 1; }
	@grep -x 'CASES CHECK FAIL' $(CASES_BAD_DIR)/check.log
	@echo "cases-check-bad: the changed copy failed as it must"
