# ============================================================================
# tools.mk -- tool commands and their options
# ============================================================================

THREADS          := 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH            := gatesyn
SYNTH_SCRIPT     := tools/synth.tcl

# $(call synthesize,LEVEL): environment from the level's rule in the Makefile
synthesize        = $(SYNTH) $(SYNTH_SCRIPT) $(1)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
PNR_EXE           = $(or $(shell command -v laypnr),$(error laypnr is not on PATH))

# $(call pnr_flow,DESIGN_CONFIG,WORK_HOME,TARGETS)
pnr_flow          = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                      DESIGN_CONFIG=$(abspath $(1)) \
                      WORK_HOME=$(abspath $(2)) \
                      PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
                      OPENROAD_EXE=$(PNR_EXE) \
                      NUM_CORES=$(THREADS) \
                      PNR_HOOKS=$(abspath tools/pnr_hooks.tcl) \
                      $(3)

# $(call pnr_script,SCRIPT): one script in the place-and-route tool
pnr_script        = $(PNR_EXE) -no_init -threads $(THREADS) -exit $(1)

# $(call pnr_script_threads,SCRIPT,THREADS): the same on a share of the cores
pnr_script_threads = $(PNR_EXE) -no_init -threads $(2) -exit $(1)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
SIM              := poppy
SIM_SEED         ?= 1

# $(call simulate,FILELIST,TOP)
simulate          = $(SIM) sim -f $(1) --top $(2) --seed $(SIM_SEED)

# $(call verilate,OPTIONS)
verilate          = $(SIM) verilate $(1)

# $(call simulate_threads,FILELIST,TOP,THREADS): four-state, registers and
# memories start unknown
simulate_threads  = $(SIM) sim -f $(1) --top $(2) --seed $(SIM_SEED) --threads $(3) --build-threads $(3)

# $(call simulate_netlist,FILELIST,TOP,THREADS): the kit's cell models with
# their specify blocks off
simulate_netlist  = $(call simulate_threads,$(1),$(2),$(3)) -nospecify

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
EQUIV            := eqcheck

# $(call reference,TOP,OUTPUT,SOURCES)
reference         = $(SYNTH) ref --top $(1) -o $(2) $(3)

# $(call prove,JOB): run from the job's real folder, inputs one folder below
prove             = $(EQUIV) --config $(1)
