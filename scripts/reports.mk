# HAND-OFF REPORTS
# Timing of the final database with the extracted parasitics of its views, one mode and one corner a
# session: setup, hold and port budgets, clock insertion and skew, and the Gray pointer buses.
HANDOFF_DATABASE ?= $(FLOW_OUT)/6_final.odb
HANDOFF_SPEF ?= $(FLOW_VIEWS)/bwv.spef
HANDOFF_REPORTS ?= $(FLOW_OUT)/reports/handoff

HANDOFF_DIR = $(abspath $(HANDOFF_REPORTS))
HANDOFF_CASES := $(foreach mode,func shift,$(foreach corner,$(FLOW_CORNERS),$(mode)_$(corner)))
HANDOFF_FILES := $(foreach case,$(HANDOFF_CASES),timing_$(case).rpt clock_tree_$(case).rpt) \
	$(foreach corner,$(FLOW_CORNERS),gray_bus_$(corner).rpt gray_summary_$(corner).rpt)
HANDOFF_INPUTS = $(HANDOFF_DATABASE) $(HANDOFF_SPEF) scripts/check_common.tcl flow/setup.tcl $(FLOW_SDC)

handoff_run = $(call flow_stage,handoff_$(1),scripts/$(2),FLOW_DATABASE=$(abspath $(HANDOFF_DATABASE)) \
	CHECK_SPEF=$(abspath $(HANDOFF_SPEF)) CHECK_REPORT=$(HANDOFF_DIR)/$(1).rpt FLOW_MODE=$(3) CORNERS=$(4))
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))

# A missed limit ends a script with FAIL and a non-zero status. That report is kept, so that the other
# reports are still written, and make reports fails on it below. A report that does not end in PASS
# or FAIL did not finish: it is moved aside and fails its own target.
handoff_finished = tail -n 1 $@ | grep -qx 'PASS\|FAIL' || { mv $@ $@.unfinished; echo "REPORT $@ did not finish"; exit 1; }

$(HANDOFF_DIR)/timing_%.rpt: $(HANDOFF_INPUTS) scripts/handoff_reports.tcl
	rm -f $@
	$(call handoff_run,timing_$*,handoff_reports.tcl,$(call handoff_mode,$*),$(call handoff_corner,$*)) || { $(handoff_finished); }
	@$(handoff_finished)

$(HANDOFF_DIR)/clock_tree_%.rpt: $(HANDOFF_INPUTS) scripts/clock_tree_report.tcl
	rm -f $@
	$(call handoff_run,clock_tree_$*,clock_tree_report.tcl,$(call handoff_mode,$*),$(call handoff_corner,$*)) || { $(handoff_finished); }
	@$(handoff_finished)

$(HANDOFF_DIR)/gray_bus_%.rpt: $(HANDOFF_INPUTS) scripts/gray_bus_report.tcl
	rm -f $@
	$(call handoff_run,gray_bus_$*,gray_bus_report.tcl,func,$*) || { $(handoff_finished); }
	@$(handoff_finished)

$(HANDOFF_DIR)/gray_summary_%.rpt: $(HANDOFF_DIR)/gray_bus_%.rpt scripts/gray_bus_summary.tcl
	tclsh scripts/gray_bus_summary.tcl $< $@

# The limits that each report misses, and its estimates, are listed at the end. Any report that does
# not end in PASS fails the target, also when it was written by an earlier run.
.PHONY: reports
reports: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))
	@cd $(HANDOFF_DIR) && missed=0 && for report in $(HANDOFF_FILES); do \
		echo "$$report: $$(tail -n 1 $$report), $$(grep -c '^FAIL ' $$report) missed, $$(grep -c 'estimate' $$report) estimates"; \
		grep '^FAIL ' $$report | sed 's/^/    /'; \
		test "$$(tail -n 1 $$report)" = PASS || missed=$$((missed + 1)); \
	done > summary.txt; \
	cat summary.txt; \
	if [ $$missed -gt 0 ]; then echo "REPORTS $$missed of $(words $(HANDOFF_FILES)) reports end in FAIL"; exit 1; fi
