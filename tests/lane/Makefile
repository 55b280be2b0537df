# ============================================================================
# Makefile -- lint and unit bench of the lane partition
# ============================================================================

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD   := $(ROOT)/build/lane_rtl
THREADS ?= 4
SEED    ?= 1

LANE_RTL := $(ROOT)/rtl/smu_pkg.sv       \
            $(ROOT)/rtl/clock_gate.sv    \
            $(ROOT)/rtl/sram_bank.sv     \
            $(ROOT)/rtl/lane_read.sv     \
            $(ROOT)/rtl/lane_write.sv    \
            $(ROOT)/rtl/lane_banks.sv    \
            $(ROOT)/rtl/lane_classify.sv \
            $(ROOT)/rtl/lane_scan.sv     \
            $(ROOT)/rtl/lane_priority.sv \
            $(ROOT)/rtl/lane_result.sv   \
            $(ROOT)/rtl/match_lane.sv

MODELS   := $(ROOT)/sim/fakeram7_64x256.sv \
            $(ROOT)/sim/icg_cells.sv

.PHONY: all lint sim

all: lint sim

# Lint
lint:
	verilator --lint-only -Wall --top-module match_lane lint.vlt $(LANE_RTL) $(MODELS)
	verilator --lint-only -Wall --top-module sync_cell $(ROOT)/rtl/sync_cell.sv

# Unit bench
sim:
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j $(THREADS) --timescale 1ns/1ps \
	  --x-assign unique --x-initial unique                                  \
	  --top-module tb_match_lane -Mdir $(BUILD)/bench                       \
	  $(LANE_RTL) $(MODELS) tb_match_lane.sv
	$(BUILD)/bench/Vtb_match_lane +verilator+seed+$(SEED) +verilator+rand+reset+2
