# Yildun-BTT build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/yildun_btt.toml
BUILD := build

.PHONY: all cases cases-check bench mutants coverage ci signoff early check-floorplan scan-check scan-check-broken clean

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

# Physical flow stages
-include flow/flow.mk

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

# Test command of the README, run by CI
ci: cases-check
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench
	$(MAKE) early
	$(MAKE) check-floorplan

# Full sign-off, outside CI
signoff: final
	$(SIGNOFF) run $(CONFIG)

clean:
	rm -rf $(BUILD)/*
