# ============================================================================
# Makefile -- synthesis and layout of the string-match unit
# ============================================================================

include tools/tools.mk

FLOW_HOME        ?= /opt/orfs/flow
PLATFORM_DIR     := build/platform/asap7
PLATFORM_DONE    := build/platform/asap7.done
PLATFORM_STAMP   := build/platform/asap7.sum

.PHONY: all setup lane lane-synth lane-floorplan lane-place lane-cts lane-route lane-gds \
        lane-image lane-timing clean-lane FORCE

all: lane-place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp is rewritten only when the content of its inputs changes, so a
# stage is redone for a changed input and not for a touched one.
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------
setup: $(PLATFORM_DONE)

$(PLATFORM_STAMP): flow/setup_platform.sh FORCE
	$(content_stamp)

$(PLATFORM_DONE): $(PLATFORM_STAMP)
	bash flow/setup_platform.sh $(PLATFORM_DIR)
	touch $@

# ============================================================================
# Lane partition
# ============================================================================
LANE             := match_lane
LANE_DIR         := build/$(LANE)
LANE_CONFIG      := flow/$(LANE)/config.mk
LANE_RTL         := rtl/smu_pkg.sv rtl/match_lane.sv $(sort $(wildcard rtl/lane_*.sv)) \
                    rtl/sram_bank.sv rtl/clock_gate.sv rtl/sync_cell.sv
LANE_SDC         ?= constraints/$(LANE).func.sdc
LANE_MACROS      := fakeram7_64x256
LANE_NETLIST     := $(LANE_DIR)/synth/$(LANE).v
LANE_RESULTS     := $(LANE_DIR)/results/asap7/$(LANE)/base
LANE_STAMPS      := $(LANE_DIR)/stamps

LANE_FLOORPLAN_HOOKS := flow/$(LANE)/macro_place.tcl flow/$(LANE)/regions.tcl flow/$(LANE)/pdn.tcl \
                        flow/$(LANE)/pins.tcl flow/common/scan_swap.tcl
LANE_PLACE_HOOKS     := flow/common/scan_stitch.tcl
LANE_CTS_HOOKS       := flow/common/sram_clock_detach.tcl flow/common/post_cts_repair.tcl

lane_flow         = $(call pnr_flow,$(LANE_CONFIG),$(LANE_DIR),SDC_FILE=$(abspath $(LANE_SDC)) $(1))

lane: lane-place

lane-synth:     $(LANE_NETLIST)
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb
lane-place:     $(LANE_RESULTS)/3_place.odb
lane-cts:       $(LANE_RESULTS)/4_cts.odb
lane-route:     $(LANE_RESULTS)/5_route.odb
lane-gds:       $(LANE_RESULTS)/6_final.gds

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(LANE_STAMPS)/synth.sum: $(LANE_RTL) $(LANE_SDC) tools/synth.tcl $(PLATFORM_STAMP) FORCE
	$(content_stamp)

$(LANE_NETLIST): $(LANE_STAMPS)/synth.sum $(PLATFORM_DONE)
	@mkdir -p $(@D)
	SYNTH_OUT=$(@D) SYNTH_FILES="$(LANE_RTL)" SYNTH_SDC=$(LANE_SDC) SYNTH_MACROS="$(LANE_MACROS)" \
	SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call synthesize,$(LANE)) > $(@D)/synth.log 2>&1 || (tail -40 $(@D)/synth.log; exit 1)
	@tail -5 $(@D)/results.rpt

# ----------------------------------------------------------------------------
# Floorplan: macros, taps, grid, pins and the scan swap
# ----------------------------------------------------------------------------
$(LANE_STAMPS)/floorplan.sum: $(LANE_NETLIST) $(LANE_SDC) $(LANE_CONFIG) $(LANE_FLOORPLAN_HOOKS) FORCE
	$(content_stamp)

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_STAMPS)/floorplan.sum
	@mkdir -p $(@D)
	cp $(LANE_NETLIST) $(@D)/1_2_yosys.v
	cp $(LANE_SDC) $(@D)/1_2_yosys.sdc
	$(call lane_flow,do-1_synth do-floorplan)

# ----------------------------------------------------------------------------
# Placement and scan stitching
# ----------------------------------------------------------------------------
$(LANE_STAMPS)/place.sum: $(LANE_CONFIG) $(LANE_PLACE_HOOKS) FORCE
	$(content_stamp)

$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/2_floorplan.odb $(LANE_STAMPS)/place.sum
	$(call lane_flow,do-place)

lane-timing: $(LANE_DIR)/reports/place_timing.rpt

$(LANE_DIR)/reports/place_timing.rpt: $(LANE_RESULTS)/3_place.odb flow/common/report_timing.tcl
	@mkdir -p $(@D)
	STAGE_ODB=$(abspath $<) STAGE_SDC=$(abspath $(LANE_RESULTS)/3_place.sdc) \
	PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) REPORT_CORNER=slow \
	  $(call pnr_script,flow/common/report_timing.tcl) > $@

# ----------------------------------------------------------------------------
# Clock tree, routing and GDS
# ----------------------------------------------------------------------------
$(LANE_STAMPS)/cts.sum: $(LANE_CONFIG) $(LANE_CTS_HOOKS) FORCE
	$(content_stamp)

$(LANE_RESULTS)/4_cts.odb: $(LANE_RESULTS)/3_place.odb $(LANE_STAMPS)/cts.sum
	$(call lane_flow,do-cts)

$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/4_cts.odb
	$(call lane_flow,do-route)

$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/5_route.odb
	$(call lane_flow,do-finish do-gds)

# ----------------------------------------------------------------------------
# Picture of the placed lane
# ----------------------------------------------------------------------------
lane-image: $(LANE_DIR)/$(LANE)_place.png

$(LANE_DIR)/$(LANE)_place.def: $(LANE_RESULTS)/3_place.odb flow/common/write_def.tcl
	STAGE_ODB=$(abspath $<) DEF_OUT=$(abspath $@) \
	  $(call pnr_script,flow/common/write_def.tcl) > $(@:.def=.def.log) 2>&1

$(LANE_DIR)/$(LANE)_place.png: $(LANE_DIR)/$(LANE)_place.def flow/common/save_image.tcl
	DEF_IN=$(abspath $<) IMAGE_OUT=$(abspath $@) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
	LEF_FILES="$(foreach macro,$(LANE_MACROS),$(abspath $(PLATFORM_DIR))/lef/$(macro).lef)" \
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit flow/common/save_image.tcl \
	  > $(@:.png=.png.log) 2>&1

# ----------------------------------------------------------------------------
# Cleaning
# ----------------------------------------------------------------------------
clean-lane:
	rm -rf $(LANE_DIR)
