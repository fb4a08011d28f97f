# Yildun-BTT build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/yildun_btt.toml
BUILD := build

.PHONY: all cases cases-check bench mutants coverage ci signoff early check-floorplan clean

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
