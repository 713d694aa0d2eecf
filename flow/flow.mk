FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))
FLOW_THREADS ?= 8
# The detailed router's memory follows its batches of tiles, not its threads, so it gets every core but one.
FLOW_ROUTE_THREADS ?= 14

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
# The wall time and peak memory of every stage are printed after it, to plan runs on this machine.
flow_stage = /usr/bin/time -f "FLOW $(1): %e s elapsed, %M kB peak" $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(1) $(3)

FLOW_SETUP = flow/config.mk flow/setup.tcl
FLOW_SDC = constraints/func.sdc constraints/shift.sdc constraints/common.sdc

# CONTENT STAMPS
# A stage depends on a stamp of its inputs' content, not on their dates, because a new checkout gives
# every file a new date while the build folder is kept. A stamp is rewritten only when the content
# changes. A stamp made for the first time is dated at the epoch, so it never outdates a database.
# A stage whose result also depends on a setting of this file lists it in FLOW_SETTINGS_<stage>.
flow_stamp = $(FLOW_OUT)/stamps/$(1).sha

$(FLOW_OUT)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@{ cat $(FLOW_INPUTS_$*); $(if $(FLOW_SETTINGS_$*),echo '$(FLOW_SETTINGS_$*)';) } | sha256sum > $@.new
	@if [ ! -e $@ ]; then mv $@.new $@; touch -d @0 $@; \
	elif cmp -s $@.new $@; then rm $@.new; \
	else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

FLOW_INPUTS_synth = $(FLOW_RTL) flow/config.mk
FLOW_INPUTS_2_1_floorplan = flow/floorplan.tcl flow/scan_rules.tcl $(FLOW_SETUP)
FLOW_INPUTS_2_2_scan_swap = flow/scan_swap.tcl flow/scan_rules.tcl $(FLOW_SETUP)
FLOW_INPUTS_2_3_pdn = flow/pdn.tcl $(FLOW_SETUP)
FLOW_INPUTS_3_1_global_place = flow/global_place.tcl $(FLOW_SETUP)
FLOW_INPUTS_3_2_scan_stitch = flow/scan_stitch.tcl flow/scan_rules.tcl $(FLOW_SETUP) $(FLOW_SDC)
FLOW_INPUTS_3_3_detail_place = flow/detail_place.tcl $(FLOW_SETUP) $(FLOW_SDC)
FLOW_INPUTS_4_1_cts = flow/cts.tcl $(FLOW_SETUP) $(FLOW_SDC)
FLOW_INPUTS_4_2_scan_reorder = flow/scan_reorder.tcl flow/scan_rules.tcl $(FLOW_SETUP) $(FLOW_SDC)
FLOW_INPUTS_4_3_shift_balance = flow/shift_balance.tcl $(FLOW_SETUP) $(FLOW_SDC)
FLOW_INPUTS_5_1_route_func = flow/global_route.tcl flow/route_layers.tcl $(FLOW_SETUP) $(FLOW_SDC)
FLOW_INPUTS_5_1_global_route = flow/global_route_shift.tcl flow/route_layers.tcl $(FLOW_SETUP) $(FLOW_SDC) constraints/shift_flow.sdc
FLOW_INPUTS_5_2_detail_route = flow/detail_route.tcl flow/route_layers.tcl $(FLOW_SETUP)
FLOW_INPUTS_5_3_eco = flow/eco.tcl flow/eco_repair.tcl flow/eco_route.tcl flow/eco_patch.tcl flow/eco_timing.tcl \
	flow/route_layers.tcl $(FLOW_SETUP) $(FLOW_SDC) constraints/shift_flow.sdc
FLOW_INPUTS_6_final = flow/final.tcl $(FLOW_SETUP)

.PHONY: synth floorplan place cts route eco final gds views stage-report congestion-map flow-ci flow-clean

synth: $(FLOW_NETLIST)

# ORFS keeps its own record of what is up to date, so a change here always starts synthesis afresh.
# A netlist that equals the one before it but for its source-location attributes (file paths and line
# numbers) is put back with its old date, and the stamp is dated at the epoch, so that a change of the
# RTL that synthesis does not see, such as the three-lane logic or a comment, keeps the later stages.
FLOW_NETLIST_KEPT = $(FLOW_OUT)/stamps/synth_netlist.v
flow_netlist_body = grep -v '^ *(\* src = "[^"]*" \*)$$' $(1)

$(FLOW_NETLIST): $(call flow_stamp,synth)
	rm -f $(FLOW_NETLIST_KEPT)
	if [ -e $@ ]; then cp -p $@ $(FLOW_NETLIST_KEPT); fi
	$(ORFS) clean_synth
	/usr/bin/time -f "FLOW synth: %e s elapsed, %M kB peak" $(ORFS) $(FLOW_NETLIST)
	if [ -e $(FLOW_NETLIST_KEPT) ] && cmp -s <($(call flow_netlist_body,$@)) <($(call flow_netlist_body,$(FLOW_NETLIST_KEPT))); then \
		cp -p $(FLOW_NETLIST_KEPT) $@; touch -d @0 $(call flow_stamp,synth); \
		echo "FLOW synth: the netlist equals the one before but for source locations, so the later stages stand"; \
	fi
	rm -f $(FLOW_NETLIST_KEPT)

# Each database depends on the one before it and on the stamp of its own inputs.
$(FLOW_OUT)/2_1_floorplan.odb: $(FLOW_NETLIST) $(call flow_stamp,2_1_floorplan)
	$(call flow_stage,2_1_floorplan,flow/floorplan.tcl)

$(FLOW_OUT)/2_2_scan_swap.odb: $(FLOW_OUT)/2_1_floorplan.odb $(call flow_stamp,2_2_scan_swap)
	$(call flow_stage,2_2_scan_swap,flow/scan_swap.tcl)

$(FLOW_OUT)/2_3_pdn.odb: $(FLOW_OUT)/2_2_scan_swap.odb $(call flow_stamp,2_3_pdn)
	$(call flow_stage,2_3_pdn,flow/pdn.tcl)

floorplan: $(FLOW_OUT)/2_3_pdn.odb

$(FLOW_OUT)/3_1_global_place.odb: $(FLOW_OUT)/2_3_pdn.odb $(call flow_stamp,3_1_global_place)
	$(call flow_stage,3_1_global_place,flow/global_place.tcl)

$(FLOW_OUT)/3_2_scan_stitch.odb: $(FLOW_OUT)/3_1_global_place.odb $(call flow_stamp,3_2_scan_stitch)
	$(call flow_stage,3_2_scan_stitch,flow/scan_stitch.tcl)

$(FLOW_OUT)/3_3_detail_place.odb: $(FLOW_OUT)/3_2_scan_stitch.odb $(call flow_stamp,3_3_detail_place)
	$(call flow_stage,3_3_detail_place,flow/detail_place.tcl)

place: $(FLOW_OUT)/3_3_detail_place.odb

$(FLOW_OUT)/4_1_cts.odb: $(FLOW_OUT)/3_3_detail_place.odb $(call flow_stamp,4_1_cts)
	$(call flow_stage,4_1_cts,flow/cts.tcl)

$(FLOW_OUT)/4_2_scan_reorder.odb: $(FLOW_OUT)/4_1_cts.odb $(call flow_stamp,4_2_scan_reorder)
	$(call flow_stage,4_2_scan_reorder,flow/scan_reorder.tcl)

$(FLOW_OUT)/4_3_shift_balance.odb: $(FLOW_OUT)/4_2_scan_reorder.odb $(call flow_stamp,4_3_shift_balance)
	$(call flow_stage,4_3_shift_balance,flow/shift_balance.tcl)

cts: $(FLOW_OUT)/4_3_shift_balance.odb

# Global route repairs functional mode, then shift mode in a session of its own, because one session
# cannot repair again after its case analysis changes.
$(FLOW_OUT)/5_1_route_func.odb: $(FLOW_OUT)/4_3_shift_balance.odb $(call flow_stamp,5_1_route_func)
	$(call flow_stage,5_1_route_func,flow/global_route.tcl)

$(FLOW_OUT)/5_1_global_route.odb: $(FLOW_OUT)/5_1_route_func.odb $(call flow_stamp,5_1_global_route)
	$(call flow_stage,5_1_global_route,flow/global_route_shift.tcl)

# The detailed router runs with jemalloc, which hands freed pages back to the system within a second.
# glibc's allocator kept the memory of each finished batch of tiles, so the large tiles of the router's
# fifth iteration came on top of the first iteration's peak. The ECO stage routes through it as well.
# The allocator and the thread count set the router's memory and its result, so both stages rerun
# when either changes.
FLOW_JEMALLOC ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
FLOW_MALLOC_CONF ?= background_thread:true,dirty_decay_ms:1000,muzzy_decay_ms:0
flow_router = test -r $(FLOW_JEMALLOC) || { echo "FLOW $(FLOW_JEMALLOC) is missing (Debian package libjemalloc2)"; exit 1; }; \
	LD_PRELOAD=$(FLOW_JEMALLOC) MALLOC_CONF=$(FLOW_MALLOC_CONF)
FLOW_SETTINGS_5_2_detail_route = $(FLOW_JEMALLOC) $(FLOW_MALLOC_CONF) $(FLOW_ROUTE_THREADS)
FLOW_SETTINGS_5_3_eco = $(FLOW_SETTINGS_5_2_detail_route)

$(FLOW_OUT)/5_2_detail_route.odb: $(FLOW_OUT)/5_1_global_route.odb $(call flow_stamp,5_2_detail_route)
	$(flow_router) $(call flow_stage,5_2_detail_route,flow/detail_route.tcl,NUM_CORES=$(FLOW_ROUTE_THREADS))

route: $(FLOW_OUT)/5_2_detail_route.odb

$(FLOW_OUT)/5_3_eco.odb: $(FLOW_OUT)/5_2_detail_route.odb $(call flow_stamp,5_3_eco)
	$(flow_router) $(call flow_stage,5_3_eco,flow/eco.tcl,NUM_CORES=$(FLOW_ROUTE_THREADS))

eco: $(FLOW_OUT)/5_3_eco.odb

$(FLOW_OUT)/6_final.odb: $(FLOW_OUT)/5_3_eco.odb $(call flow_stamp,6_final)
	$(call flow_stage,6_final,flow/final.tcl)

final: $(FLOW_OUT)/6_final.odb

# The platform's KLayout script merges the cell layouts into the final DEF.
FLOW_RESULTS := $(FLOW_OUT)/orfs/results/asap7/bwv/base

$(FLOW_OUT)/6_final.gds: $(FLOW_OUT)/6_final.odb
	/usr/bin/time -f "FLOW 6_gds: %e s elapsed, %M kB peak" $(ORFS) do-gds
	cp $(FLOW_RESULTS)/6_final.gds $@

gds: $(FLOW_OUT)/6_final.gds

# CI stops at the stitched global placement: both modes' constraints, then the floorplan and scan targets.
flow-ci: $(FLOW_OUT)/3_2_scan_stitch.odb
	$(call flow_stage,check_func,flow/check_constraints.tcl,FLOW_MODE=func FLOW_DATABASE=$<)
	$(call flow_stage,check_shift,flow/check_constraints.tcl,FLOW_MODE=shift FLOW_DATABASE=$<)
	$(call flow_stage,check_floorplan,scripts/check_floorplan.tcl,FLOW_DATABASE=$<)

flow-clean:
	rm -rf $(FLOW_OUT)

# HAND-OFF VIEWS
# GDS, LEF, netlist, SPEF for each corner, the SDC of each mode, and a late and an early Liberty model
# for each mode and corner. views_model holds the timing models' constraints and characterization
# points, and the facts that the read-back compares.
FLOW_VIEWS := $(FLOW_OUT)/views
FLOW_MODEL := $(FLOW_OUT)/views_model
FLOW_CORNERS := slow fast
FLOW_MODES := func shift
FLOW_CASES := $(foreach mode,$(FLOW_MODES),$(addprefix $(mode)_,$(FLOW_CORNERS)))
flow_view = /usr/bin/time -f "FLOW view_$(1)$(3): %e s elapsed, %M kB peak" \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=view_$(1)$(3) FLOW_VIEW=$(1) $(2)
flow_case = FLOW_MODE=$(word 1,$(subst _, ,$(1))) FLOW_CORNER=$(word 2,$(subst _, ,$(1)))

$(FLOW_VIEWS)/bwv.lef $(FLOW_MODEL)/bwv_facts.tcl &: $(FLOW_OUT)/6_final.odb flow/views.tcl
	$(call flow_view,lef)

$(FLOW_VIEWS)/bwv.spef: $(FLOW_OUT)/6_final.odb flow/views.tcl
	$(call flow_view,spef)

# One extraction serves both corners (see flow/views.tcl).
$(addprefix $(FLOW_VIEWS)/bwv_,$(addsuffix .spef,$(FLOW_CORNERS))): $(FLOW_VIEWS)/bwv.spef
	ln -f $< $@

$(FLOW_VIEWS)/bwv_%.sdc $(FLOW_MODEL)/bwv_%_model.sdc: $(FLOW_OUT)/6_final.odb flow/views.tcl $(FLOW_SDC)
	$(call flow_view,sdc,FLOW_MODE=$*,_$*)

# Each mode and corner in its own session, with only that corner's libraries loaded.
$(FLOW_VIEWS)/bwv_%_late.lib $(FLOW_VIEWS)/bwv_%_early.lib: $(FLOW_VIEWS)/bwv.spef \
		$(addprefix $(FLOW_MODEL)/bwv_,$(addsuffix _model.sdc,$(FLOW_MODES))) flow/views.tcl
	$(call flow_view,liberty,$(call flow_case,$*),_$*)

$(FLOW_VIEWS)/bwv.v: $(FLOW_OUT)/6_final.odb
	mkdir -p $(@D)
	cp $(FLOW_OUT)/6_final.v $@

$(FLOW_VIEWS)/bwv.gds: $(FLOW_OUT)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

FLOW_VIEW_FILES := $(addprefix $(FLOW_VIEWS)/,bwv.gds bwv.lef bwv.v bwv_func.sdc bwv_shift.sdc \
	$(foreach case,$(FLOW_CASES),bwv_$(case)_late.lib bwv_$(case)_early.lib) \
	$(foreach corner,$(FLOW_CORNERS),bwv_$(corner).spef))

# READ-BACK
# Each view is read again in a fresh session for each mode and corner, and a failed read fails the
# target. The session also times the block on the views' netlist, SPEF and constraints and compares
# every port's earliest and latest figures with the two models (see flow/views.tcl).
FLOW_CHECK_INPUTS := $(filter-out %.gds,$(FLOW_VIEW_FILES)) $(FLOW_MODEL)/bwv_facts.tcl

$(FLOW_MODEL)/check_%.ok: $(FLOW_CHECK_INPUTS)
	rm -f $@
	$(call flow_view,check,$(call flow_case,$*),_$*)
	touch $@

# The read-back must fail on a model with one arc changed: make views-fault. It copies the functional
# SS models with one clock-to-output table of the early model moved, and passes only when the models'
# comparison fails on that arc and on nothing else. It is not part of make views.
FLOW_FAULT := $(FLOW_MODEL)/fault
FLOW_FAULT_ARC := res_tvalid rising_edge cell_rise -25

views-fault: $(FLOW_CHECK_INPUTS) scripts/liberty_fault.tcl
	rm -rf $(FLOW_FAULT)
	mkdir -p $(FLOW_FAULT)
	cp $(FLOW_VIEWS)/bwv_func_slow_late.lib $(FLOW_FAULT)/
	tclsh scripts/liberty_fault.tcl $(FLOW_VIEWS)/bwv_func_slow_early.lib $(FLOW_FAULT)/bwv_func_slow_early.lib $(FLOW_FAULT_ARC)
	if $(call flow_view,check,$(call flow_case,func_slow) FLOW_CHECK_MODELS=$(FLOW_FAULT),_fault) \
		> $(FLOW_FAULT)/check.log 2>&1; then echo "FAULT the read-back passed the changed model"; exit 1; fi
	test "$$(grep -c '^FAIL .*, \(late\|early\) model, ' $(FLOW_FAULT)/check.log)" = 1
	grep -B1 '$(word 1,$(FLOW_FAULT_ARC)) $(word 2,$(FLOW_FAULT_ARC)) $(word 3,$(FLOW_FAULT_ARC))' $(FLOW_FAULT)/check.log
	@echo "FAULT the read-back failed on the changed arc, as it must"

# The kit ships no layout for its fakeram macros (the platform's GDS_ALLOW_EMPTY), so their cells stay empty.
FLOW_GDS_EMPTY := fakeram.*

$(FLOW_MODEL)/check_gds.ok: $(FLOW_VIEWS)/bwv.gds $(FLOW_MODEL)/bwv_facts.tcl flow/views_gds.py
	rm -f $@
	set -o pipefail; klayout -b -r flow/views_gds.py -rd gds=$< -rd facts=$(FLOW_MODEL)/bwv_facts.tcl \
		-rd empty='$(FLOW_GDS_EMPTY)' 2>&1 | tee $(FLOW_MODEL)/check_gds.log
	touch $@

views: $(FLOW_VIEW_FILES) $(addprefix $(FLOW_MODEL)/check_,$(addsuffix .ok,$(FLOW_CASES) gds))

# RUN REPORT
# Timing, size, DEF and layout picture of one database: make stage-report STAGE=3_3_detail_place.
STAGE ?= 3_3_detail_place
PARASITICS ?= placement
REPORT_DIR ?= $(FLOW_OUT)/reports/$(STAGE)

stage-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/stage_report.tcl RUN_LOG_NAME_STEM=report_$(STAGE) \
		FLOW_DATABASE=$(FLOW_OUT)/$(STAGE).odb FLOW_PARASITICS=$(PARASITICS) FLOW_REPORT=$(abspath $(REPORT_DIR))
	$(PYTHON) scripts/layout_picture.py $(REPORT_DIR)/layout.def $(REPORT_DIR)/layout.png

# Usage over capacity of the global route, per gcell: make congestion-map STAGE=5_1_global_route.
congestion-map:
	mkdir -p $(REPORT_DIR)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/congestion_dump.tcl RUN_LOG_NAME_STEM=congestion_$(STAGE) \
		FLOW_DATABASE=$(FLOW_OUT)/$(STAGE).odb FLOW_CONGESTION=$(abspath $(REPORT_DIR))/congestion.csv
	$(PYTHON) scripts/congestion_map.py $(REPORT_DIR)/congestion.csv $(REPORT_DIR)/congestion.png
