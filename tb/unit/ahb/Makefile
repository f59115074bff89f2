# ============================================================================
#  Makefile
#  AHB slave and crossing unit testbench
# ============================================================================

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/ahb
RTL     := $(ROOT)/rtl
SEED    ?= 1

SOURCES := $(RTL)/pc_pkg.sv icg_cell_model.sv $(RTL)/pc_clock_gate.sv $(RTL)/pc_sync.sv \
           $(RTL)/pc_guard_exponent.sv $(RTL)/pc_commit_send.sv $(RTL)/pc_commit_apply.sv \
           $(RTL)/pc_event_counters.sv $(RTL)/pc_snapshot_send.sv $(RTL)/pc_snapshot_receive.sv \
           $(RTL)/pc_ahb_regs.sv tb_ahb_regs.sv

VERILATOR_FLAGS := --binary --timing -j 2 --threads 1 -O1 -MAKEFLAGS OPT_FAST=-O1 -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-MULTIDRIVEN -Wno-UNOPTFLAT

.PHONY: all clean

all:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module tb_ahb_regs --Mdir $(BUILD)/bench $(SOURCES)
	$(BUILD)/bench/Vtb_ahb_regs +verilator+seed+$(SEED)

clean:
	rm -rf $(BUILD)/bench
