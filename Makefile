# Yildun-BTT build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/yildun_btt.toml
BUILD := build
START_TABLE := signoff/yildun_btt_start.txt
FROZEN_START := $(BUILD)/frozen/yildun_btt_start.def

.PHONY: all cases cases-check bench mutants coverage ci signoff early check-floorplan scan-check scan-check-broken stall-reach latency clean

all: place

# Test cases from the reference model
cases:
	$(PYTHON) tests/cases/generate.py

cases-check:
	scripts/check_cases.sh

# Bench on the RTL
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage

# Stall-reach assertions and the seed-to-track figure, each also on designs that must fail
stall-reach:
	tests/stall_reach/run.sh

latency:
	tests/latency/run.sh

# Proofs that the mutants surviving the bench change no defined output, and the same proofs on mutants that must fail
mutant-proofs:
	tests/mutants/run.sh

mutant-proofs-bad:
	! tests/mutants/run.sh --bad

# Physical flow stages
-include flow/flow.mk

# Checks on the placed database
early: place frozen-start
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB)

check-floorplan: place
	openroad -exit -no_init scripts/check_floorplan.tcl

# The floorplan check in CI, which may fail only on the listed miss
# Release 2.0 starts above the waived utilization bound of the fixed outline, a
# listed miss (README, Status). CI accepts the check's failure when that is the
# only item it fails, and fails on any other.
.PHONY: check-floorplan-listed
check-floorplan-listed: place
	@mkdir -p $(BUILD)
	openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check-floorplan.log; status=$${PIPESTATUS[0]}; \
	  others=$$(grep "^FAIL" $(BUILD)/check-floorplan.log | grep -vc "^FAIL  starting utilization"); \
	  if [ $$status -eq 0 ]; then exit 0; fi; \
	  if [ $$others -eq 0 ] && grep -q "^FAIL  starting utilization" $(BUILD)/check-floorplan.log && \
	      grep -q "^floorplan check FAILED: 1 items" $(BUILD)/check-floorplan.log; then \
	    echo "check-floorplan-listed: the check fails only on the listed starting-utilization miss"; \
	  else \
	    echo "check-floorplan-listed: FAIL, the check fails on more than the listed miss"; exit 1; \
	  fi

# Die, rows, macros and pins of the frozen start: the committed table, written from a routed database
.PHONY: start-def
start-def:
	@test -n "$(START_DB)" -a -n "$(START_FROM)" || { echo "start-def: give START_DB=FILE START_FROM=\"RELEASE, RUN\""; exit 2; }
	@mkdir -p $(BUILD)/frozen
	START_DB=$(abspath $(START_DB)) START_DEF=$(BUILD)/frozen/from_database.def START_FROM="$(START_FROM)" \
	  $(OWN_OPENROAD) scripts/write_start_def.tcl
	$(PYTHON) scripts/start_table.py table $(BUILD)/frozen/from_database.def $(START_TABLE) "$(START_FROM), its routed database"

# The frozen start as the DEF that sign-off's [frozen] check reads, made from the table
.PHONY: frozen-start frozen-start-bad
# It takes under a second, so it is written every time rather than judged by file dates.
frozen-start:
	@mkdir -p $(dir $(FROZEN_START))
	$(PYTHON) scripts/start_table.py def $(START_TABLE) $(FROZEN_START)

# The table with one unknown line, which the script must refuse
frozen-start-bad:
	@mkdir -p $(BUILD)/frozen
	sed '0,/^row /s/^row /rows /' $(START_TABLE) >$(BUILD)/frozen/bad_table.txt
	! $(PYTHON) scripts/start_table.py def $(BUILD)/frozen/bad_table.txt $(BUILD)/frozen/bad.def
	@echo "frozen-start-bad: the unknown line was refused"

# Scan shift through every chain of the placed block
scan-check: place
	scripts/scan_shift_sim.sh $(PLACED_ODB) $(FLOW_BUILD)/scan_chains.txt $(FLOW_BUILD)/scan_sim

# The same shift with one link of chain 3 tied low, which must fail
scan-check-broken: place
	scripts/scan_shift_sim.sh --break 3 $(PLACED_ODB) $(FLOW_BUILD)/scan_chains.txt $(FLOW_BUILD)/scan_sim_broken; \
	  test $$? -eq 1 && echo "scan-check-broken: the broken link was caught"

# Own checks, beside sign-off
# They read the databases that the flow has built and never start the flow themselves.
.PHONY: xprop clock-report utilization idle-power power-sources own-checks own-checks-bad
OWN_OPENROAD = openroad -exit -no_init -no_splash -threads 4

xprop:
	scripts/xprop_sim.sh

clock-report:
	$(OWN_OPENROAD) scripts/clock_report.tcl

utilization:
	$(OWN_OPENROAD) scripts/utilization.tcl

idle-power:
	scripts/idle_power.sh

power-sources:
	SOURCES_DB=$(FLOW_BUILD)/6_final.odb $(OWN_OPENROAD) scripts/power_sources.tcl

own-checks: xprop clock-report utilization idle-power

# Each own check on a bad input, which it must reject
own-checks-bad:
	! scripts/xprop_sim.sh --skip-reset
	! CLOCK_DB=$(PLACED_ODB) CLOCK_SPEF=none $(OWN_OPENROAD) scripts/clock_report.tcl
	$(OWN_OPENROAD) tests/utilization/drop_macros.tcl
	! UTIL_PLACED=build/utilization/no_macros.odb UTIL_FINAL=none $(OWN_OPENROAD) scripts/utilization.tcl
	! POWER_OUT=build/power-bad POWER_WORK=build/power-work-bad scripts/idle_power.sh --placed --idle-as-workload
	! SOURCES_DB=$(FLOW_BUILD)/3_scan.odb SOURCES_OUT=build/power-sources-bad.toml $(OWN_OPENROAD) scripts/power_sources.tcl
	! VIEWS_DIR=build/no-views $(OWN_OPENROAD) scripts/check_views.tcl
	! $${PYTHON_EXE:-python3} scripts/check_gds.py $(FLOW_BUILD)/6_3_route.odb
	@echo "own checks: every bad input was rejected"

# Test command of the README, run by CI
ci: cases-check frozen-start
	$(MAKE) frozen-start-bad
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants
	scripts/xprop_sim.sh
	tests/stall_reach/run.sh
	tests/latency/run.sh
	$(MAKE) mutant-proofs
	$(MAKE) mutant-proofs-bad
	$(MAKE) limits
	$(MAKE) early
	$(MAKE) check-floorplan-listed
	$(MAKE) scan-check

# Probes of the mutant proofs' limits
.PHONY: limits
limits:
	tests/limits/run.sh

# Full sign-off, outside CI
# The own checks read the parasitics that the sign-off run extracts, so they
# come after it, and run whatever its verdict. The sign-off run has a line of
# its own, without $(MAKE), so that make -n prints it and records no run.
.PHONY: scan-check-final scan-check-final-broken power-sources-check views-check ir-map
signoff: final views frozen-start
	@mkdir -p $(BUILD)
	$(SIGNOFF) run $(CONFIG) --record 2>&1 | tee $(BUILD)/signoff.log
	$(MAKE) -k own-checks scan-check-final scan-check-final-broken power-sources-check views-check; own=$$?; \
	  grep -q "^SIGNOFF PASS" $(BUILD)/signoff.log && test $$own -eq 0

scan-check-final: final
	scripts/scan_shift_sim.sh $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/scan_chains.txt $(FLOW_BUILD)/scan_sim_final

# The final shift with one link of chain 3 tied low, which must fail
scan-check-final-broken: final
	scripts/scan_shift_sim.sh --break 3 $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/scan_chains.txt $(FLOW_BUILD)/scan_sim_final_broken; \
	  test $$? -eq 1 && echo "scan-check-final-broken: the broken link was caught"

# Read every hand-off view back
views-check: views
	$(OWN_OPENROAD) scripts/check_views.tcl
	$${PYTHON_EXE:-python3} scripts/check_gds.py $(FLOW_BUILD)/views/yildun_btt.gds

# The committed feed points must be those of the final grid
power-sources-check: final
	SOURCES_DB=$(FLOW_BUILD)/6_final.odb SOURCES_OUT=$(BUILD)/power-sources.toml $(OWN_OPENROAD) scripts/power_sources.tcl
	diff <(grep -v "^#" signoff/yildun_btt.power.toml) <(grep -v "^#" $(BUILD)/power-sources.toml) && echo "power sources: the committed feed points match the final grid"

# Map of the sign-off IR drop, both rails on one scale
ir-map:
	$(PYTHON) scripts/ir_map.py --vdd $(BUILD)/signoff/yildun_btt/ir/VDD.voltage.csv \
	  --vss $(BUILD)/signoff/yildun_btt/ir/VSS.voltage.csv --out $(BUILD)/ir_map.png

clean:
	rm -rf $(BUILD)/*
