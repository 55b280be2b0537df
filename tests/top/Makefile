# ============================================================================
# Makefile -- development bench of the top level, on the RTL and on mutants
# ============================================================================

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD   := $(ROOT)/build/top_rtl
SEED    ?= 1

# One-line faults of the RTL that the locked unit bench lets pass, each with
# a patch in mutants/:
#   load_hit_beat_inverted  reads of a register wait on loads to its other
#                           beats; phase other_banks holds an operation under
#                           such loads to 10 cycles from issue to first result
MUTANTS := load_hit_beat_inverted

.PHONY: all sim survivors

all: sim survivors

# Development bench on the repository's RTL
sim:
	OUT=$(BUILD)/bench $(ROOT)/tests/top/run.sh $(SEED)

# Development bench on each mutant
# A mutant counts as killed only when the bench reports its own failure (a
# BENCH FAIL line); a patch that does not apply, a failed build, a crash or
# a time-out stops the run instead.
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
	  RTL=$$copy/rtl OUT=$$copy/bench timeout 600 $(ROOT)/tests/top/run.sh $(SEED)    \
	    > $$copy/run.log 2>&1;                                                        \
	  status=$$?;                                                                     \
	  log=$$copy/bench/seed_$(SEED).log;                                              \
	  if [ ! -x $$copy/bench/top_tb ]; then                                           \
	    echo "$$name: build failed, see $$copy/bench/build.log";                      \
	    exit 1;                                                                       \
	  elif grep -q "^BENCH FAIL" $$log; then                                          \
	    echo "$$name: killed, $$(grep -m 1 '^BENCH FAIL' $$log)";                     \
	  elif [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log; then                    \
	    echo "$$name: SURVIVED";                                                      \
	    survived=1;                                                                   \
	  else                                                                            \
	    echo "$$name: bench did not finish (exit $$status), see $$log";               \
	    exit 1;                                                                       \
	  fi;                                                                             \
	done;                                                                             \
	exit $$survived
