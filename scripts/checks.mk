# PROJECT CHECKS
CHECK_DATABASE ?= $(FLOW_OUT)/6_final.odb
# A SPEF beside the database, with the same stem, is read when present. Without one the scripts
# estimate the parasitics from the database and say which estimate they used.
CHECK_SPEF ?= $(wildcard $(basename $(CHECK_DATABASE)).spef)
CHECK_REPORTS ?= build/reports

CHECK_REPORT_DIR = $(abspath $(CHECK_REPORTS))
check_script = $(call flow_stage,$(1),scripts/$(2),FLOW_DATABASE=$(abspath $(CHECK_DATABASE)) \
	CHECK_SPEF=$(abspath $(CHECK_SPEF)) CHECK_REPORT=$(CHECK_REPORT_DIR)/$(1).rpt $(3))

# Every run goes ahead after another has failed, and the target fails at the end.
check_clocks = $(call check_script,clock_tree_func,clock_tree_report.tcl,FLOW_MODE=func) || status=1; \
	$(call check_script,clock_tree_shift,clock_tree_report.tcl,FLOW_MODE=shift) || status=1;
check_gray = $(call check_script,gray_bus,gray_bus_report.tcl) || status=1;
check_slvt = $(call check_script,slvt_share,slvt_share.tcl) || status=1;
check_all = @status=0; $(1) exit $$status

.PHONY: own-checks check-clocks check-gray check-slvt

own-checks: $(CHECK_DATABASE)
	$(call check_all,$(check_clocks) $(check_gray) $(check_slvt))

check-clocks: $(CHECK_DATABASE)
	$(call check_all,$(check_clocks))

check-gray: $(CHECK_DATABASE)
	$(call check_all,$(check_gray))

check-slvt: $(CHECK_DATABASE)
	$(call check_all,$(check_slvt))

# CLOCK PATHS
# The steps of the latest and earliest clock path of each domain, and the clock cells and wire, in
# both modes. It checks nothing that clock_tree_report.tcl does not, and fails only when it cannot run.
.PHONY: clock-paths
clock-paths: $(CHECK_DATABASE)
	$(call check_all,$(call check_script,clock_paths_func,clock_path_report.tcl,FLOW_MODE=func) || status=1; \
	$(call check_script,clock_paths_shift,clock_path_report.tcl,FLOW_MODE=shift) || status=1;)

# CLOCK GATE ENABLES
# Setup and hold slack at every clock gate's enable in functional mode, at both corners. A report only.
.PHONY: gate-enables
gate-enables: $(CHECK_DATABASE)
	$(call check_all,$(call check_script,gate_enables,gate_enable_report.tcl,FLOW_MODE=func) || status=1;)
