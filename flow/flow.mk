FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))
FLOW_THREADS ?= 8

# The platform sets DONT_USE_CELLS itself, so the whole list goes on the command line.
# DFFHQx4 has no scan twin, and keeping it out leaves DFFHQN for the scan swap.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

FLOW_OUT := $(abspath $(FLOW_BUILD))
FLOW_NETLIST := $(FLOW_OUT)/orfs/results/asap7/bwv/base/1_2_yosys.v
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_OUT)/orfs \
	VERILOG_FILES="$(abspath $(FLOW_RTL))" \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	NUM_CORES=$(FLOW_THREADS) \
	BWV_ROOT=$(CURDIR) \
	BWV_BUILD=$(FLOW_OUT)

# Each stage runs one script in openroad with the ORFS settings and saves its database in FLOW_BUILD.
flow_stage = $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(1) $(3)

FLOW_SETUP = flow/config.mk flow/setup.tcl
FLOW_SDC = constraints/func.sdc constraints/shift.sdc constraints/common.sdc

.PHONY: synth floorplan place flow-ci flow-clean

synth: $(FLOW_NETLIST)

# ORFS keeps its own record of what is up to date, so a change here always starts synthesis afresh.
$(FLOW_NETLIST): $(FLOW_RTL) flow/config.mk
	$(ORFS) clean_synth
	$(ORFS) $(FLOW_NETLIST)

$(FLOW_OUT)/2_1_floorplan.odb: $(FLOW_NETLIST) flow/floorplan.tcl flow/scan_rules.tcl $(FLOW_SETUP)
	$(call flow_stage,2_1_floorplan,flow/floorplan.tcl)

$(FLOW_OUT)/2_2_scan_swap.odb: $(FLOW_OUT)/2_1_floorplan.odb flow/scan_swap.tcl flow/scan_rules.tcl $(FLOW_SETUP)
	$(call flow_stage,2_2_scan_swap,flow/scan_swap.tcl)

$(FLOW_OUT)/2_3_pdn.odb: $(FLOW_OUT)/2_2_scan_swap.odb flow/pdn.tcl $(FLOW_SETUP)
	$(call flow_stage,2_3_pdn,flow/pdn.tcl)

floorplan: $(FLOW_OUT)/2_3_pdn.odb

$(FLOW_OUT)/3_1_global_place.odb: $(FLOW_OUT)/2_3_pdn.odb flow/global_place.tcl $(FLOW_SETUP)
	$(call flow_stage,3_1_global_place,flow/global_place.tcl)

$(FLOW_OUT)/3_2_scan_stitch.odb: $(FLOW_OUT)/3_1_global_place.odb flow/scan_stitch.tcl flow/scan_rules.tcl $(FLOW_SETUP) $(FLOW_SDC)
	$(call flow_stage,3_2_scan_stitch,flow/scan_stitch.tcl)

$(FLOW_OUT)/3_3_detail_place.odb: $(FLOW_OUT)/3_2_scan_stitch.odb flow/detail_place.tcl $(FLOW_SETUP) $(FLOW_SDC)
	$(call flow_stage,3_3_detail_place,flow/detail_place.tcl)

place: $(FLOW_OUT)/3_3_detail_place.odb

# CI stops at the stitched global placement: both modes' constraints, then the floorplan and scan targets.
flow-ci: $(FLOW_OUT)/3_2_scan_stitch.odb
	$(call flow_stage,check_func,flow/check_constraints.tcl,FLOW_MODE=func FLOW_DATABASE=$<)
	$(call flow_stage,check_shift,flow/check_constraints.tcl,FLOW_MODE=shift FLOW_DATABASE=$<)
	$(call flow_stage,check_floorplan,scripts/check_floorplan.tcl,FLOW_DATABASE=$<)

flow-clean:
	rm -rf $(FLOW_OUT)
