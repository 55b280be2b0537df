# ============================================================================
# Makefile -- builds and runs the class-table crossing bench
# ============================================================================

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD     ?= $(ROOT)/build/ring_rtl
SYNC_CELL ?= $(ROOT)/rtl/sync_cell.sv
THREADS   ?= 2
SEEDS     ?= 1 2 3 4

SOURCES   := $(ROOT)/rtl/smu_pkg.sv \
             $(SYNC_CELL) \
             $(ROOT)/rtl/reset_sync.sv \
             $(ROOT)/rtl/ring_port.sv \
             $(ROOT)/rtl/table_port.sv \
             $(ROOT)/tests/ring/ring_tb.sv

# ============================================================================
# Build
# ============================================================================

$(BUILD)/obj/Vring_tb: $(SOURCES)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps \
	  --top-module ring_tb -j $(THREADS) --Mdir $(BUILD)/obj $(SOURCES)

# ============================================================================
# Runs
# ============================================================================

run: $(BUILD)/obj/Vring_tb
	@for seed in $(SEEDS); do \
	  $(BUILD)/obj/Vring_tb +verilator+quiet +seed=$$seed > $(BUILD)/seed_$$seed.log 2>&1; \
	  grep -qx "BENCH PASS" $(BUILD)/seed_$$seed.log && ! grep -q "BENCH FAIL" $(BUILD)/seed_$$seed.log \
	    && echo "seed $$seed: pass" \
	    || { echo "seed $$seed: FAIL"; grep -m 20 "FAIL" $(BUILD)/seed_$$seed.log; exit 1; }; \
	done

.PHONY: run
