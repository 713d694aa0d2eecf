SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
FLOW_OUT ?= $(abspath build/flow)
FLOW_NETLIST ?= $(FLOW_OUT)/orfs/results/asap7/bwv/base/1_2_yosys.v

SIM_OUT ?= build/sim
SCAN_DATABASE ?= $(FLOW_OUT)/6_final.odb
SCAN_BREAK ?=
RESET_NETLIST ?= $(FLOW_NETLIST)
RESET_PLUSARGS ?=
SIM_TIMEOUT ?= 3600

SIM_DIR = $(abspath $(SIM_OUT))
SIM_MODELS = $(SIM_DIR)/build/sim/models
SCAN_NETLIST = $(SIM_DIR)/$(if $(SCAN_BREAK),bwv_scan_broken.v,bwv_scan.v)

.PHONY: sims scan-sim reset-sim

sims: scan-sim reset-sim

# CELL MODELS
# sim_models.tcl writes below the folder it runs in, so it runs inside SIM_DIR.
$(SIM_DIR)/cells.v: scripts/sim_cells.tcl scripts/sim_models.tcl
	mkdir -p $(SIM_DIR)
	cd $(SIM_DIR) && FLOW_HOME=$(FLOW_HOME) tclsh $(CURDIR)/scripts/sim_models.tcl
	FLOW_HOME=$(FLOW_HOME) tclsh scripts/sim_cells.tcl $@ \
		$(SIM_MODELS)/fakeram_256x128.v $(SIM_MODELS)/fakeram_256x64.v $(SIM_MODELS)/ICGx1_ASAP7_75t_L.v

# SCAN SHIFT
# SCAN_BREAK=cut:N or bypass:N simulates a copy of the netlist with chain N broken, and the run must then fail.
scan-sim: $(SIM_DIR)/cells.v $(SCAN_DATABASE)
	rm -f $(SIM_DIR)/scan_chains.txt $(SIM_DIR)/bwv_scan.v $(SIM_DIR)/bwv_scan_broken.v $(SIM_DIR)/scan_shift.log
	set -o pipefail; SIM_OUT=$(SIM_DIR) SCAN_DATABASE=$(abspath $(SCAN_DATABASE)) SCAN_BREAK=$(SCAN_BREAK) \
		openroad -no_init -no_splash -threads 1 -exit scripts/scan_netlist.tcl 2>&1 | tee $(SIM_DIR)/scan_netlist.log
	test -s $(SCAN_NETLIST) && test -s $(SIM_DIR)/scan_chains.txt
	iverilog -g2012 -o $(SIM_DIR)/scan_shift.vvp -s bwv_scan_shift_tb tb/bwv_scan_shift_tb.sv $(SCAN_NETLIST) $(SIM_DIR)/cells.v
	set -o pipefail; timeout $(SIM_TIMEOUT) vvp -n $(SIM_DIR)/scan_shift.vvp +chains=$(SIM_DIR)/scan_chains.txt \
		| tee $(SIM_DIR)/scan_shift.log
	grep -q '^PASS all 32 chains shift' $(SIM_DIR)/scan_shift.log

# RESET X
# RESET_PLUSARGS takes the failure variants of the testbench, such as +skip_reset=core.
reset-sim: $(SIM_DIR)/cells.v $(RESET_NETLIST)
	rm -f $(SIM_DIR)/reset_x.log
	iverilog -g2012 -o $(SIM_DIR)/reset_x.vvp -s bwv_reset_x_tb tb/bwv_reset_x_tb.sv $(RESET_NETLIST) $(SIM_DIR)/cells.v
	set -o pipefail; timeout $(SIM_TIMEOUT) vvp -n $(SIM_DIR)/reset_x.vvp $(RESET_PLUSARGS) | tee $(SIM_DIR)/reset_x.log
	grep -q '^PASS no control output unknown' $(SIM_DIR)/reset_x.log
