SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_THREADS ?= 8

.PHONY: all test model bench lanes early signoff clean

all: place

include flow/flow.mk
include scripts/sims.mk
include scripts/checks.mk
include scripts/reports.mk

# CI
# The bench and the lane check share no file with the flow, so they run beside it, and the early sign-off
# runs beside the flow's own checks once the stitched placement exists. Each side job's log is printed
# whole when it ends, and any failure fails the target. The early run is called directly, not through
# its make target, so that only one make computes the stage stamps.
TEST_LOGS := build/test

test: model
	@mkdir -p $(TEST_LOGS); status=0; \
	$(MAKE) --no-print-directory bench lanes > $(TEST_LOGS)/bench.log 2>&1 & bench=$$!; \
	if $(MAKE) --no-print-directory $(FLOW_OUT)/3_2_scan_stitch.odb; then \
		$(SIGNOFF) run signoff/bwv.toml -j $(SIGNOFF_THREADS) --early $(FLOW_OUT)/3_2_scan_stitch.odb \
			--out build/signoff/early > $(TEST_LOGS)/early.log 2>&1 & early=$$!; \
		$(MAKE) --no-print-directory flow-ci || status=1; \
		wait $$early || { status=1; echo "early sign-off failed"; }; \
		cat $(TEST_LOGS)/early.log; \
	else \
		status=1; \
	fi; \
	wait $$bench || { status=1; echo "bench or lane check failed"; }; \
	cat $(TEST_LOGS)/bench.log; \
	exit $$status

model:
	$(PYTHON) model/test_model.py

bench:
	$(SIGNOFF) run signoff/bwv.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/bench

lanes:
	FLOW_HOME=$(FLOW_HOME) tclsh scripts/lane_variants.tcl

early: $(FLOW_OUT)/3_2_scan_stitch.odb
	$(SIGNOFF) run signoff/bwv.toml -j $(SIGNOFF_THREADS) --early $< --out build/signoff/early

# SIGN-OFF
# The flow from synthesis to the GDS, then the sign-off run with the hand-off views and reports beside it,
# then the project's own checks and simulations. Every part runs even after another has failed, and the
# target fails at the end. The views take about an hour, one session at a time, so they run alongside
# sign-off, whose log they would garble: theirs goes to views.log in the build folder.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=

# The simulations and the lane check need no sign-off figure, so they run beside it.
signoff: $(FLOW_OUT)/6_final.gds
	@status=0; \
	$(MAKE) --no-print-directory views reports > $(FLOW_OUT)/views.log 2>&1 & views=$$!; \
	( result=0; $(MAKE) --no-print-directory sims || result=1; \
	  $(MAKE) --no-print-directory lanes || result=1; exit $$result ) > $(FLOW_OUT)/sims.log 2>&1 & sims=$$!; \
	/usr/bin/time -f "FLOW signoff: %e s elapsed, %M kB peak of its largest process" \
		$(SIGNOFF) run signoff/bwv.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	wait $$views || { status=1; echo "views or reports failed: see $(FLOW_OUT)/views.log"; }; \
	tail -n 20 $(FLOW_OUT)/views.log; \
	$(MAKE) --no-print-directory own-checks CHECK_SPEF=$(FLOW_VIEWS)/bwv.spef || status=1; \
	wait $$sims || { status=1; echo "simulations or lane check failed: see $(FLOW_OUT)/sims.log"; }; \
	tail -n 20 $(FLOW_OUT)/sims.log; \
	exit $$status

clean: flow-clean
	rm -rf build/signoff build/sim
