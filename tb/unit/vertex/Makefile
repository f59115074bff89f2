# ============================================================================
#  Makefile
#  Vertex stage unit testbench
# ============================================================================

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/exec/vertex
STANDIN := $(ROOT)/build/exec/standin
RTL     := $(ROOT)/rtl
EXEC_TB := $(ROOT)/tb/unit/exec
SEED    ?= 1
COUNT   ?= 2000

# Lanes and reciprocal come from rtl/ once they exist, else from the
# behavioural stand-ins in the build folder.
UNITS   := $(if $(wildcard $(RTL)/pc_fma_lane.sv),$(wildcard $(RTL)/pc_fma_*.sv),$(STANDIN)/pc_fma_lane.sv) \
           $(if $(wildcard $(RTL)/pc_recip.sv),$(wildcard $(RTL)/pc_recip*.sv),$(STANDIN)/pc_recip.sv $(RTL)/pc_recip_table.sv)

SOURCES := $(RTL)/pc_pkg.sv $(EXEC_TB)/fp_reference_pkg.sv $(EXEC_TB)/icg_cell_model.sv \
           $(RTL)/pc_clock_gate.sv $(RTL)/models/fakeregfile_128x64.v $(RTL)/pc_sram_128x64.sv \
           $(RTL)/pc_regfile.sv $(UNITS) $(RTL)/pc_exec_core.sv \
           $(RTL)/pc_snap.sv $(RTL)/pc_vertex_classify.sv $(RTL)/pc_vertex_stage.sv \
           $(RTL)/pc_vertex_store.sv tb_vertex.sv

VERILATOR_FLAGS := --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-TIMESCALEMOD

.PHONY: run vectors build clean

run: build vectors
	$(BUILD)/obj/Vtb_vertex +verilator+seed+$(SEED) +vectors=$(BUILD)/vectors_$(SEED)

vectors:
	python3 gen_vectors.py --seed $(SEED) --count $(COUNT) --out $(BUILD)/vectors_$(SEED)

build:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module tb_vertex --Mdir $(BUILD)/obj $(SOURCES)

clean:
	rm -rf $(BUILD)
