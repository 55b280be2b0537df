# ============================================================================
# Makefile -- lint, unit bench and mutant runs of the lane partition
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

# The reset check reads lane registers by name, which only this build keeps
BENCH     = verilator --binary --timing --assert -j $(THREADS) --timescale 1ns/1ps \
              --x-assign unique --x-initial unique --top-module tb_match_lane \
              +define+LANE_INTERNAL_CHECKS
RUN_FLAGS = +verilator+seed+$(SEED) +verilator+rand+reset+2

# The push enable mutant is not listed: a reset empties the write buffer, so
# every slot is pushed again before it is drained and no port can show it.
MUTANTS  := stage_enable_reset_dropped \
            valid4_stuck_high          \
            valid8_reset_high          \
            valid4_reset_high

.PHONY: all lint sim survivors

all: lint sim

# Lint
lint:
	verilator --lint-only -Wall --top-module match_lane lint.vlt $(LANE_RTL) $(MODELS)
	verilator --lint-only -Wall --top-module sync_cell $(ROOT)/rtl/sync_cell.sv

# Unit bench
sim:
	mkdir -p $(BUILD)
	$(BENCH) -Mdir $(BUILD)/bench $(LANE_RTL) $(MODELS) tb_match_lane.sv
	$(BUILD)/bench/Vtb_match_lane $(RUN_FLAGS)

# Unit bench on each mutant
# A mutant counts as killed only when the bench reports its own failure; a
# patch that does not apply, a failed build, a crash or a time-out stops the
# run instead.
survivors:
	@survived=0;                                                                      \
	for name in $(MUTANTS); do                                                        \
	  copy=$(BUILD)/mutants/$$name;                                                   \
	  rm -rf $$copy;                                                                  \
	  mkdir -p $$copy;                                                                \
	  cp -R $(ROOT)/rtl $$copy/rtl;                                                   \
	  if ! patch -p1 --batch --silent -d $$copy < mutants/$$name.patch; then          \
	    echo "$$name: patch does not apply";                                          \
	    exit 1;                                                                       \
	  fi;                                                                             \
	  if ! $(BENCH) -Mdir $$copy/bench $(patsubst $(ROOT)/rtl/%,$$copy/rtl/%,$(LANE_RTL)) \
	       $(MODELS) tb_match_lane.sv > $$copy/build.log 2>&1; then                   \
	    echo "$$name: build failed, see $$copy/build.log";                            \
	    exit 1;                                                                       \
	  fi;                                                                             \
	  timeout 600 $$copy/bench/Vtb_match_lane $(RUN_FLAGS) > $$copy/sim.log 2>&1;     \
	  status=$$?;                                                                     \
	  if [ $$status -eq 0 ]; then                                                     \
	    echo "$$name: SURVIVED";                                                      \
	    survived=1;                                                                   \
	  elif grep -q "lane bench failed" $$copy/sim.log; then                           \
	    echo "$$name: killed, $$(grep -m 1 '^FAIL' $$copy/sim.log)";                  \
	  else                                                                            \
	    echo "$$name: bench did not finish (exit $$status), see $$copy/sim.log";      \
	    exit 1;                                                                       \
	  fi;                                                                             \
	done;                                                                             \
	exit $$survived
