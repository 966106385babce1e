# ============================================================================
# clock_power.mk : clock network power of release 1.4 and the grade
# ============================================================================

# The two runs are the sign-off power check on release 1.4's rebuilt layout
# (signoff/odc.toml with -D layout=flow_1_4) and on the grade's layout
# (signoff/odc_153mhz.toml), reference first
CLOCK_POWER_RUNS  ?= build/signoff/clock_power_1_4 build/signoff/clock_power_153mhz
CLOCK_POWER_DIR   := build/clock_power
CLOCK_POWER_BAD   := $(CLOCK_POWER_DIR)/bad
CLOCK_POWER_FILES := report.json power/instances.tsv power/mode.sdc power/power.tcl power/clocks.log \
                     activity/activity.tcl activity/run.log.cmd layout/final.v

.PHONY: clock-power clock-power-bad

clock-power: scripts/clock_power.py scripts/power_table.py
	@[ $(words $(CLOCK_POWER_RUNS)) = 2 ] || { echo "clock-power: CLOCK_POWER_RUNS must name two runs"; exit 1; }
	python3 scripts/clock_power.py $(CLOCK_POWER_RUNS) --out $(CLOCK_POWER_DIR)/clock_power.rst

# Faulty copies of the reference run, each of which the script must refuse
# with its own message. The unaltered copy must pass first. The truncated
# table stops in the middle of a line, the short one after a whole line. The clock buffer
# made unplaceable is the first clkbuf_ cell of the power table, renamed to
# a delay cell in the table and the netlist alike, and the first clock cell
# of the clock survey is moved to the sequential group.
clock-power-bad: scripts/clock_power.py scripts/power_table.py
	@[ $(words $(CLOCK_POWER_RUNS)) = 2 ] || { echo "clock-power-bad: CLOCK_POWER_RUNS must name two runs"; exit 1; }
	@rm -rf $(CLOCK_POWER_BAD)
	@for file in $(CLOCK_POWER_FILES); do \
	  mkdir -p $(CLOCK_POWER_BAD)/good/$$(dirname $$file); \
	  cp $(word 1,$(CLOCK_POWER_RUNS))/$$file $(CLOCK_POWER_BAD)/good/$$file || exit 1; done
	@python3 scripts/clock_power.py $(CLOCK_POWER_BAD)/good $(abspath $(word 2,$(CLOCK_POWER_RUNS))) \
	  > $(CLOCK_POWER_BAD)/good.out 2>&1 || \
	  { tail -1 $(CLOCK_POWER_BAD)/good.out; echo "clock-power-bad: the unaltered copy fails"; exit 1; }
	@cd $(CLOCK_POWER_BAD); \
	  fault() { cp -rs $$PWD/good $$1; rm $$1/$$2; }; \
	  fault truncated power/instances.tsv; \
	  { head -n 20000 good/power/instances.tsv; sed -n 20001p good/power/instances.tsv | cut -f1-3 | tr -d '\n'; } \
	    > truncated/power/instances.tsv; \
	  fault short power/instances.tsv; head -n 20000 good/power/instances.tsv > short/power/instances.tsv; \
	  fault clock_cell power/instances.tsv; rm clock_cell/layout/final.v; \
	  set -- $$(awk -F'\t' '$$1 ~ /^clkbuf_/ { print $$1, $$2; exit }' good/power/instances.tsv); \
	  [ -n "$$1" ] || { echo "clock-power-bad: no clkbuf_ cell in the power table"; exit 1; }; \
	  echo "$$1" > clock_cell/name; \
	  sed "s/^$$1\t$$2\t/$$1\tsg13g2_dlygate4sd1_1\t/" good/power/instances.tsv > clock_cell/power/instances.tsv; \
	  sed "s/^\( *\)$$2 $$1 /\1sg13g2_dlygate4sd1_1 $$1 /" good/layout/final.v > clock_cell/layout/final.v; \
	  fault memory_duty activity/activity.tcl; \
	  sed 's/\(u_strip0\.u_macro\.A_MEN)" {[^ ]*\) [^}]*}/\1 0.9}/' good/activity/activity.tcl \
	    > memory_duty/activity/activity.tcl; \
	  fault clock_figure report.json; \
	  python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    report["figures"]["clock_power_mw"] *= 1.05; print(json.dumps(report))' good/report.json \
	    > clock_figure/report.json; \
	  fault clock_group power/clocks.log; \
	  sed '0,/^GROUP clock /s//GROUP sequential /' good/power/clocks.log > clock_group/power/clocks.log; \
	  fault netlist layout/final.v
	@cd $(CLOCK_POWER_BAD); failed=0; \
	  for case in "truncated:instances.tsv:20001: cannot parse" "short:netlist instances have no power" \
	    "clock_cell:cannot place $$(cat clock_cell/name) " "memory_duty:internal power of u_strip0.u_macro" \
	    "clock_figure:clock network:" "clock_group:not counted as clock in the sign-off run" "netlist:missing file"; do \
	    name=$${case%%:*}; expected=$${case#*:}; \
	    if python3 $(CURDIR)/scripts/clock_power.py $$name $(abspath $(word 2,$(CLOCK_POWER_RUNS))) \
	      > $$name.out 2>&1; then echo "$$name: the script passed"; failed=1; \
	    elif grep -qF "$$expected" $$name.out; then echo "$$name: $$(tail -1 $$name.out)"; \
	    else echo "$$name: not the expected failure: $$(tail -1 $$name.out)"; failed=1; fi; \
	  done; \
	  [ $$failed = 0 ] || { echo "clock-power-bad: FAIL"; exit 1; }; \
	  echo "clock-power-bad: PASS, the script refused all 7 faulty copies"

# The two power runs themselves, on release 1.4 as make release-1.4 rebuilds
# it and on the grade's layout
.PHONY: clock-power-runs
clock-power-runs:
	$(SIGNOFF) run signoff/odc.toml -D layout=flow_1_4 --only power -j 4 --out build/signoff/clock_power_1_4
	$(SIGNOFF) run signoff/odc_153mhz.toml --only power -j 4 --out build/signoff/clock_power_153mhz
