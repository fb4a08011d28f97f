# Yildun-BTT build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/yildun_btt.toml
BUILD := build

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

# Release 1.1, a functional ECO on the release 1.0 block
ECO1_CONFIG := signoff/yildun_btt_eco1.toml
-include flow/eco1.mk

# Checks on the placed database
early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB)

check-floorplan: place
	openroad -exit -no_init scripts/check_floorplan.tcl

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
ci: cases-check
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants
	scripts/xprop_sim.sh
	tests/stall_reach/run.sh
	tests/latency/run.sh
	$(MAKE) mutant-proofs
	$(MAKE) mutant-proofs-bad
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) scan-check
	$(MAKE) ci-eco1

# The same checks on the patched sources of release 1.1
.PHONY: ci-eco1
ci-eco1: eco1-source
	cd $(ECO1_SOURCE) && $(FLOW_ROOT)/scripts/check_cases.sh
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants
	XPROP_RTL=$(ECO1_SOURCE)/rtl XPROP_OUT=$(BUILD)/eco1/xprop scripts/xprop_sim.sh
	$(ECO1_SOURCE)/tests/stall_reach/run.sh
	$(ECO1_SOURCE)/tests/latency/run.sh
	$(ECO1_SOURCE)/tests/mutants/run.sh
	! $(ECO1_SOURCE)/tests/mutants/run.sh --bad

# Probes of the mutant proofs' limits, on both releases
# Three of the four probes fail, as listed misses, so CI does not run them.
.PHONY: limits
limits:
	tests/limits/run.sh

# Full sign-off, outside CI
# Release 1.0 is rebuilt and signed off, and the release 1.1 ECO is made on its
# routed block beside that sign-off and then signed off itself. The own checks
# read the parasitics that each sign-off run extracts, so they come after it,
# and run whatever its verdict. The two runs take turns at the record file.
.PHONY: scan-check-final power-sources-check views-check ir-map signoff-1.0 signoff-eco1 eco1-own-checks
signoff:
	$(MAKE) -k -j2 signoff-1.0 signoff-eco1; status=$$?; \
	  grep -H "^SIGNOFF" $(BUILD)/signoff.log $(BUILD)/eco1/signoff.log; exit $$status

signoff-1.0: final views
	@mkdir -p $(BUILD)
	flock $(BUILD)/record.lock $(SIGNOFF) run $(CONFIG) --record 2>&1 | tee $(BUILD)/signoff.log; \
	  $(MAKE) -k own-checks scan-check-final power-sources-check views-check; own=$$?; \
	  grep -q "^SIGNOFF PASS" $(BUILD)/signoff.log && test $$own -eq 0

signoff-eco1: eco1-final eco1-views
	@mkdir -p $(BUILD)/eco1
	flock $(BUILD)/record.lock $(SIGNOFF) run $(ECO1_CONFIG) --record 2>&1 | tee $(BUILD)/eco1/signoff.log; \
	  $(MAKE) -k eco1-own-checks; own=$$?; \
	  grep -q "^SIGNOFF PASS" $(BUILD)/eco1/signoff.log && test $$own -eq 0

# Own checks on the release 1.1 block
# The idle and workload runs of the bench are the same in both releases, so the
# idle power is simulated with the release 1.0 bench on the ECO netlist.
ECO1_SIGNOFF = $(BUILD)/signoff/yildun_btt_eco1
eco1-own-checks:
	XPROP_RTL=$(BUILD)/eco1/src/rtl XPROP_OUT=$(BUILD)/eco1/xprop scripts/xprop_sim.sh
	CLOCK_DB=$(BUILD)/eco1/flow/6_final.odb CLOCK_SPEF=$(ECO1_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(OWN_OPENROAD) scripts/clock_report.tcl
	UTIL_PLACED=$(FLOW_BUILD)/5_place.odb UTIL_FINAL=$(BUILD)/eco1/flow/6_final.odb $(OWN_OPENROAD) scripts/utilization.tcl
	POWER_DB=$(BUILD)/eco1/flow/6_final.odb POWER_SPEF=$(ECO1_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  POWER_OUT=$(BUILD)/eco1/power POWER_WORK=$(BUILD)/eco1/power-work scripts/idle_power.sh
	scripts/scan_shift_sim.sh $(BUILD)/eco1/flow/6_final.odb $(BUILD)/eco1/flow/scan_chains.txt $(BUILD)/eco1/flow/scan_sim_final
	SOURCES_DB=$(BUILD)/eco1/flow/6_final.odb SOURCES_OUT=$(BUILD)/eco1/power-sources.toml $(OWN_OPENROAD) scripts/power_sources.tcl
	diff <(grep -v "^#" signoff/yildun_btt.power.toml) <(grep -v "^#" $(BUILD)/eco1/power-sources.toml) && echo "power sources: the committed feed points match the release 1.1 grid"
	VIEWS_DIR=$(abspath $(BUILD)/eco1/flow/views) $(OWN_OPENROAD) scripts/check_views.tcl
	$${PYTHON_EXE:-python3} scripts/check_gds.py $(BUILD)/eco1/flow/views/yildun_btt.gds

scan-check-final: final
	scripts/scan_shift_sim.sh $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/scan_chains.txt $(FLOW_BUILD)/scan_sim_final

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
