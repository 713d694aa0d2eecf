SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_THREADS ?= 8

.PHONY: all test model bench lanes early signoff clean

all: place

include flow/flow.mk
include scripts/sims.mk
include scripts/checks.mk

# CI
test: model bench lanes flow-ci early

model:
	$(PYTHON) model/test_model.py

bench:
	$(SIGNOFF) run signoff/bwv.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/bench

lanes:
	tclsh scripts/lane_variants.tcl

early: $(FLOW_OUT)/3_2_scan_stitch.odb
	$(SIGNOFF) run signoff/bwv.toml -j $(SIGNOFF_THREADS) --early $< --out build/signoff/early

# SIGN-OFF
signoff:
	$(SIGNOFF) run signoff/bwv.toml -j $(SIGNOFF_THREADS)

clean: flow-clean
	rm -rf build/signoff build/sim
