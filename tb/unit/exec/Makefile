# ============================================================================
#  Makefile
#  Execution core unit testbenches
# ============================================================================

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/exec
RTL     := $(ROOT)/rtl
SEED    ?= 1

# Lanes and reciprocal come from rtl/ once they exist, else from the
# behavioural stand-ins in the build folder.
UNITS   := $(if $(wildcard $(RTL)/pc_fma_lane.sv),$(wildcard $(RTL)/pc_fma_*.sv),$(BUILD)/standin/pc_fma_lane.sv) \
           $(if $(wildcard $(RTL)/pc_recip.sv),$(wildcard $(RTL)/pc_recip*.sv),$(BUILD)/standin/pc_recip.sv $(RTL)/pc_recip_table.sv)

VERILATOR_FLAGS := --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-TIMESCALEMOD

.PHONY: all regfile core clean

all: regfile core

regfile:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module tb_regfile --Mdir $(BUILD)/regfile \
	    icg_cell_model.sv $(RTL)/pc_clock_gate.sv $(RTL)/pc_regfile.sv tb_regfile.sv
	$(BUILD)/regfile/Vtb_regfile +verilator+seed+$(SEED)

core:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module tb_exec_core --Mdir $(BUILD)/core \
	    $(RTL)/pc_pkg.sv fp_reference_pkg.sv icg_cell_model.sv $(RTL)/pc_clock_gate.sv \
	    $(RTL)/pc_regfile.sv $(UNITS) $(RTL)/pc_exec_core.sv tb_exec_core.sv
	$(BUILD)/core/Vtb_exec_core +verilator+seed+$(SEED)

clean:
	rm -rf $(BUILD)/regfile $(BUILD)/core
