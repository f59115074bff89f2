# ============================================================================
#  Makefile
#  Clip engine unit testbench
# ============================================================================

ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/clip
SEED  ?= 1

SOURCES := \
	$(ROOT)/rtl/pc_pkg.sv \
	$(ROOT)/rtl/models/fakeregfile_64x64.v \
	$(ROOT)/rtl/pc_sram_64x64.sv \
	$(ROOT)/rtl/pc_clock_gate.sv \
	$(ROOT)/rtl/pc_recip_table.sv \
	$(ROOT)/rtl/pc_recip.sv \
	$(ROOT)/rtl/pc_fma_multiplier.sv \
	$(ROOT)/rtl/pc_fma_adder.sv \
	$(ROOT)/rtl/pc_fma_normalizer.sv \
	$(ROOT)/rtl/pc_fma_lane.sv \
	$(ROOT)/rtl/pc_regfile.sv \
	$(ROOT)/rtl/pc_exec_core.sv \
	$(ROOT)/rtl/pc_clip_scale.sv \
	$(ROOT)/rtl/pc_clip_snap.sv \
	$(ROOT)/rtl/pc_clip_slot.sv \
	$(ROOT)/rtl/pc_clip_outcodes.sv \
	$(ROOT)/rtl/pc_clip_engine.sv \
	icg_cell_model.sv \
	tb_clip_engine.sv

.PHONY: run clean

run: $(BUILD)/obj/Vtb_clip_engine $(BUILD)/cases.hex
	$(BUILD)/obj/Vtb_clip_engine +cases=$(BUILD)/cases.hex +seed=$(SEED)

$(BUILD)/cases.hex: clip_cases.py $(wildcard $(ROOT)/model/pevensey_model/*.py)
	mkdir -p $(BUILD)
	python3 clip_cases.py $@ --seed $(SEED)

# the C++ is built without optimization, which halves the build of a short run
VERILATOR_FLAGS := --binary --timing -j 2 --top-module tb_clip_engine \
	-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	-CFLAGS -O0 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

$(BUILD)/obj/Vtb_clip_engine: $(SOURCES)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/obj $(SOURCES)

clean:
	rm -rf $(BUILD)/obj $(BUILD)/cases.hex
