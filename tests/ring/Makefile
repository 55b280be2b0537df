# ============================================================================
# Makefile -- builds and runs the class-table crossing bench
# ============================================================================

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RTL       ?= $(ROOT)/rtl
BUILD     ?= $(ROOT)/build/ring_rtl
SYNC_CELL ?= $(RTL)/sync_cell.sv
THREADS   ?= 2
SEEDS     ?= 1 2 3 4

SOURCES   := $(RTL)/smu_pkg.sv \
             $(SYNC_CELL) \
             $(RTL)/reset_sync.sv \
             $(RTL)/ring_port.sv \
             $(RTL)/table_port.sv \
             $(ROOT)/tests/ring/ring_tb.sv

# ============================================================================
# Build
# ============================================================================

$(BUILD)/obj/Vring_tb: $(SOURCES)
	@mkdir -p $(@D)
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
