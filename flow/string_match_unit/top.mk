# ============================================================================
# top.mk -- synthesis and layout targets of the top level
# ============================================================================

TOP              := string_match_unit
TOP_DIR          := build/$(TOP)
TOP_CONFIG       := flow/$(TOP)/config.mk
TOP_RTL          := rtl/smu_pkg.sv rtl/$(TOP).sv rtl/reset_sync.sv rtl/sync_cell.sv \
                    rtl/clock_gate.sv rtl/ring_port.sv rtl/table_port.sv rtl/op_queue.sv \
                    rtl/load_register.sv rtl/beat_sequencer.sv rtl/lane_carry.sv \
                    rtl/match_tracker.sv rtl/result_queue.sv
TOP_SDC          ?= constraints/$(TOP).func.sdc
TOP_NETLIST      := $(TOP_DIR)/synth/$(TOP).v
TOP_RESULTS      := $(TOP_DIR)/results/asap7/$(TOP)/base
TOP_STAMPS       := $(TOP_DIR)/stamps

# The lanes stand in the top as hardened macros
LANE_VIEWS       := build/match_lane/views
TOP_MACRO_LEFS   := $(LANE_VIEWS)/match_lane.lef
TOP_MACRO_LIBS   := $(LANE_VIEWS)/match_lane_slow.lib
TOP_LANE_VIEWS   := $(TOP_MACRO_LEFS) $(TOP_MACRO_LIBS) $(LANE_VIEWS)/match_lane_fast.lib

TOP_FLOORPLAN_HOOKS := flow/$(TOP)/lanes.tcl flow/$(TOP)/pdn.tcl flow/$(TOP)/pins.tcl \
                       flow/common/scan_swap.tcl
TOP_PLACE_HOOKS     := flow/common/scan_stitch.tcl

top_flow          = $(call pnr_flow,$(TOP_CONFIG),$(TOP_DIR),SDC_FILE=$(abspath $(TOP_SDC)) \
                      TOP_BUILD_DIR=$(abspath $(TOP_DIR)) LANE_VIEW_DIR=$(abspath $(LANE_VIEWS)) $(1))

.PHONY: top top-synth top-floorplan top-place top-pin-order top-power-sources clean-top

top: top-place

top-synth:         $(TOP_NETLIST)
top-floorplan:     $(TOP_RESULTS)/2_floorplan.odb
top-place:         $(TOP_RESULTS)/3_place.odb
top-pin-order:     $(TOP_DIR)/north_pin_order.txt
top-power-sources: $(TOP_DIR)/power_sources.toml

# ----------------------------------------------------------------------------
# Synthesis, lanes as black boxes with their slow view
# ----------------------------------------------------------------------------
$(TOP_STAMPS)/synth.sum: $(TOP_RTL) $(TOP_SDC) $(TOP_LANE_VIEWS) tools/synth.tcl \
                         $(PLATFORM_STAMP) FORCE
	$(content_stamp)

$(TOP_NETLIST): $(TOP_STAMPS)/synth.sum $(PLATFORM_DONE)
	@mkdir -p $(@D)
	SYNTH_OUT=$(@D) SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_MACROS="" \
	SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" SYNTH_MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call synthesize,$(TOP)) > $(@D)/synth.log 2>&1 || (tail -40 $(@D)/synth.log; exit 1)
	@tail -5 $(@D)/results.rpt

# ----------------------------------------------------------------------------
# Floorplan: lane row, taps, grid, pins and the scan swap
# ----------------------------------------------------------------------------
$(TOP_STAMPS)/floorplan.sum: $(TOP_NETLIST) $(TOP_SDC) $(TOP_CONFIG) $(TOP_FLOORPLAN_HOOKS) \
                             $(TOP_LANE_VIEWS) FORCE
	$(content_stamp)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sum
	@mkdir -p $(@D)
	cp $(TOP_NETLIST) $(@D)/1_2_yosys.v
	cp $(TOP_SDC) $(@D)/1_2_yosys.sdc
	$(call top_flow,do-1_synth do-floorplan)

# The pin script writes the north pin order as the grid is finished
$(TOP_DIR)/north_pin_order.txt: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_DIR)/power_sources.toml: $(TOP_RESULTS)/2_floorplan.odb flow/$(TOP)/power_sources.tcl
	STAGE_ODB=$(abspath $<) POWER_SOURCES=$(abspath $@) \
	  $(call pnr_script,flow/$(TOP)/power_sources.tcl) > $(@:.toml=.log) 2>&1 \
	  || (tail -20 $(@:.toml=.log); exit 1)

# ----------------------------------------------------------------------------
# Placement and scan stitching
# ----------------------------------------------------------------------------
$(TOP_STAMPS)/place.sum: $(TOP_CONFIG) $(TOP_PLACE_HOOKS) FORCE
	$(content_stamp)

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place.sum
	$(call top_flow,do-place)

# ----------------------------------------------------------------------------
# Cleaning
# ----------------------------------------------------------------------------
clean-top:
	rm -rf $(TOP_DIR)
