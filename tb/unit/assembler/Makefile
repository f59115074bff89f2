# ============================================================================
#  Makefile
#  Assembler and order buffer unit testbench
# ============================================================================

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/assembler
RTL     := $(ROOT)/rtl
SEED    ?= 1

SOURCES := $(RTL)/pc_pkg.sv $(RTL)/models/fakeregfile_128x64.v $(RTL)/pc_sram_128x64.sv \
           $(RTL)/pc_index_queue.sv $(RTL)/pc_cull.sv $(RTL)/pc_assembler.sv \
           $(RTL)/pc_order_buffer.sv tb_assembler.sv

VERILATOR_FLAGS := --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1

.PHONY: all vectors build run clean

all: run

vectors: $(BUILD)/cull_vectors.hex

$(BUILD)/cull_vectors.hex: gen_cull_vectors.py $(wildcard $(ROOT)/model/pevensey_model/*.py)
	mkdir -p $(BUILD)
	python3 gen_cull_vectors.py $@ --count 4000 --seed 1

build: $(BUILD)/bench/Vtb_assembler

$(BUILD)/bench/Vtb_assembler: $(SOURCES)
	verilator $(VERILATOR_FLAGS) --top-module tb_assembler --Mdir $(BUILD)/bench $(SOURCES)

run: vectors build
	$(BUILD)/bench/Vtb_assembler +vectors=$(BUILD)/cull_vectors.hex +seed=$(SEED) +verilator+seed+$(SEED)

clean:
	rm -rf $(BUILD)/bench $(BUILD)/cull_vectors.hex
