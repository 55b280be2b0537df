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
TOP_SDC          ?= constraints/$(TOP)$(call grade_suffix,$(TOP_FLOW_GRADE)).func.sdc
TOP_ECO_SDC      ?= constraints/$(TOP)$(call grade_suffix,$(TOP_ECO_GRADE)).func.sdc
TOP_NETLIST      := $(TOP_DIR)/synth/$(TOP).v
TOP_RESULTS      := $(TOP_DIR)/results/asap7/$(TOP)/base
TOP_STAMPS       := $(TOP_DIR)/stamps

# The lanes stand in the top as hardened macros, with the views that the
# top's sign-off, flat timing and the hand-off read too.
LANE_VIEWS       := build/match_lane/views
TOP_MACRO_LEFS   := $(LANE_VIEWS)/match_lane.lef
TOP_MACRO_LIBS   := $(LANE_VIEWS)/match_lane_slow.lib
TOP_LANE_VIEWS   := $(TOP_MACRO_LEFS) $(TOP_MACRO_LIBS) $(LANE_VIEWS)/match_lane_fast.lib
TOP_LANE_GDS     := build/match_lane/results/asap7/match_lane/base/6_final.gds

TOP_FLOORPLAN_HOOKS := flow/$(TOP)/lanes.tcl flow/$(TOP)/regions.tcl flow/$(TOP)/pdn.tcl \
                       flow/$(TOP)/pins.tcl flow/common/scan_swap.tcl
TOP_PLACE_HOOKS     := flow/$(TOP)/estimates.tcl flow/$(TOP)/scan_chains.tcl flow/common/scan_stitch.tcl \
                       flow/$(TOP)/clock_groups.tcl
TOP_CTS_HOOKS       := flow/$(TOP)/estimates.tcl flow/$(TOP)/clock_distribution.tcl flow/$(TOP)/clock_groups.tcl \
                       flow/$(TOP)/post_cts.tcl flow/$(TOP)/clock_heads.tcl flow/$(TOP)/lane_clocks.tcl \
                       flow/common/hold_repair.tcl tools/pnr_hooks.tcl
TOP_GRT_HOOKS       := flow/$(TOP)/estimates.tcl flow/$(TOP)/post_grt.tcl flow/$(TOP)/clock_heads.tcl \
                       flow/$(TOP)/lane_clocks.tcl flow/common/hold_repair.tcl tools/pnr_hooks.tcl
TOP_ROUTE_HOOKS     := flow/$(TOP)/post_route.tcl flow/$(TOP)/clock_heads.tcl flow/$(TOP)/lane_clocks.tcl \
                       tools/pnr_hooks.tcl
TOP_ECO_INPUTS      := flow/$(TOP)/eco_grade.tcl flow/$(TOP)/eco_hold.tcl $(TOP_ECO_SDC) $(TOP_SDC)

# The top's layout runs are pinned to six threads, so that a run repeats
# exactly; run T17 was made so.
TOP_THREADS      := 6

# The faster grade's Vt swaps aim every path this far clear of its setup at
# the slow corner on the flow's extraction, which read run T23's register
# paths 11 ps short of sign-off, but run T33's match_index port paths
# 5.6 ps above flat timing; at most this many rounds.
TOP_ECO_MARGIN   := 12
TOP_ECO_ROUNDS   := 6

# Ahead of those swaps, SLVT cells with this much setup slack at the
# faster grade go back to LVT, where no path falls below the floor: at
# least 28 ps more at the main grade, whose port budgets are 27 to 30 ps
# longer, and so above release 1.2's worst setup there.
TOP_RECOVER_SLACK := 40
TOP_RECOVER_FLOOR := 25

# The timing ECO on the hand-off parasitics (eco_timing.tcl): a register
# whose data input reads below TOP_SKEW_AIM at the slow corner gets one
# clock buffer, where what it launches keeps TOP_SKEW_SLOW more and its
# input TOP_SKEW_FAST more hold than the aim (the cell gives about 23 ps at
# the slow corner and 14 at the fast one); an input below TOP_HOLD_AIM of
# hold at the fast corner gets the first cell of TOP_HOLD_CELLS whose setup
# need its slack under the faster grade meets: the delay cell or a small
# buffer, each needing 1.05 times the setup that it took at the slow corner
# in the trials of this stage on run T43 (33 and 30 ps).
TOP_SKEW_AIM     := 8
TOP_SKEW_CELL    := BUFx4_ASAP7_75t_L
TOP_SKEW_SLOW    := 30
TOP_SKEW_FAST    := 20
TOP_HOLD_AIM     := 5
TOP_HOLD_CELLS   := HB1xp67_ASAP7_75t_R 40 BUFx2_ASAP7_75t_R 32

top_flow          = $(call pnr_flow,$(TOP_CONFIG),$(TOP_DIR),SDC_FILE=$(abspath $(TOP_SDC)) \
                      TOP_BUILD_DIR=$(abspath $(TOP_DIR)) LANE_VIEW_DIR=$(abspath $(LANE_VIEWS)) \
                      NUM_CORES=$(TOP_THREADS) $(1))

.PHONY: top top-synth top-floorplan top-place top-cts top-grt top-route top-gds top-pin-order \
        top-power-sources top-timing top-timing-cts top-timing-grt top-timing-final top-image \
        top-final-image top-clock-image clean-top

top: top-gds

top-synth:         $(TOP_NETLIST)
top-floorplan:     $(TOP_RESULTS)/2_floorplan.odb
top-place:         $(TOP_RESULTS)/3_place.odb
top-cts:           $(TOP_RESULTS)/4_cts.odb
top-grt:           $(TOP_RESULTS)/5_1_grt.odb
top-route:         $(TOP_RESULTS)/5_route.odb
top-gds:           $(TOP_RESULTS)/6_final.gds
top-pin-order:     $(TOP_DIR)/north_pin_order.txt
top-power-sources: $(TOP_DIR)/power_sources.toml

# ----------------------------------------------------------------------------
# Lane views and layout, as the lane's own targets left them
# ----------------------------------------------------------------------------
# Their content is stamped here and never remade from the top, which would
# start the lane's flow again.
$(TOP_STAMPS)/lane_views.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(TOP_LANE_VIEWS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_STAMPS)/lane_gds.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(TOP_LANE_GDS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Synthesis, lanes as black boxes with their slow view
# ----------------------------------------------------------------------------
$(TOP_STAMPS)/synth.sum: $(TOP_RTL) $(TOP_SDC) $(TOP_STAMPS)/lane_views.sum tools/synth.tcl \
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
                             $(TOP_STAMPS)/lane_views.sum FORCE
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
# Clock tree, routing and GDS merged with the lanes'
# ----------------------------------------------------------------------------
# Global routing is judged before the detailed route, which starts from its
# saved database.
$(TOP_STAMPS)/cts.sum: $(TOP_CONFIG) $(TOP_CTS_HOOKS) FORCE
	$(content_stamp)

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/cts.sum
	$(call top_flow,do-cts)

$(TOP_STAMPS)/grt.sum: $(TOP_CONFIG) $(TOP_GRT_HOOKS) FORCE
	$(content_stamp)

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/grt.sum
	$(call top_flow,do-5_1_grt)

$(TOP_STAMPS)/route.sum: $(TOP_CONFIG) $(TOP_ROUTE_HOOKS) FORCE
	$(content_stamp)

# The routed and filled top, as the router leaves it
$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_RESULTS)/5_1_grt.odb $(TOP_STAMPS)/route.sum
	$(call top_flow,do-5_2_route do-5_3_fillcell do-5_route.sdc)

# Hand-off parasitics of a routed stage: its DEF, extracted by OpenROAD with
# the vias' resistance, as the hand-off and sign-off read the top
.PRECIOUS: $(TOP_RESULTS)/%.hs.def $(TOP_RESULTS)/%.hs.spef
$(TOP_RESULTS)/%.hs.def: $(TOP_RESULTS)/%.odb flow/common/write_def.tcl
	STAGE_ODB=$(abspath $<) DEF_OUT=$(abspath $@) \
	  $(call pnr_script_threads,flow/common/write_def.tcl,$(TOP_THREADS)) > $@.log 2>&1 \
	  || (tail -20 $@.log; exit 1)

$(TOP_RESULTS)/%.hs.spef: $(TOP_RESULTS)/%.hs.def flow/common/write_handoff_spef.tcl
	STAGE_DEF=$(abspath $<) MACRO_LEFS=$(abspath $(LANE_VIEWS)/match_lane.lef) \
	SPEF_OUT=$(abspath $@) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
	  openroad -no_splash -no_init -threads 4 -exit flow/common/write_handoff_spef.tcl > $@.log 2>&1 \
	  || (tail -20 $@.log; exit 1)

# The faster grade's Vt swaps on a copy of the routed top; a new margin
# redoes this stage alone
$(TOP_STAMPS)/eco.sum: $(TOP_ECO_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "margin $(TOP_ECO_MARGIN) rounds $(TOP_ECO_ROUNDS)"; \
	  echo "recover $(TOP_RECOVER_SLACK) floor $(TOP_RECOVER_FLOOR)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_RESULTS)/5_4_eco_grade.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_3_fillcell.hs.spef \
                                  $(TOP_STAMPS)/eco.sum
	STAGE_ODB=$(abspath $<) ECO_ODB=$(abspath $@) ECO_SDC=$(abspath $(TOP_ECO_SDC)) \
	ECO_SPEF=$(abspath $(TOP_RESULTS)/5_3_fillcell.hs.spef) \
	LANE_VIEW_DIR=$(abspath $(LANE_VIEWS)) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
	ECO_SETUP_MARGIN=$(TOP_ECO_MARGIN) ECO_ROUNDS=$(TOP_ECO_ROUNDS) \
	ECO_RECOVER_SLACK=$(TOP_RECOVER_SLACK) ECO_RECOVER_FLOOR=$(TOP_RECOVER_FLOOR) \
	  $(call pnr_script_threads,flow/$(TOP)/eco_grade.tcl,$(TOP_THREADS)) \
	  > $(TOP_DIR)/logs/asap7/$(TOP)/base/5_4_eco_grade.log 2>&1 \
	  || (tail -20 $(TOP_DIR)/logs/asap7/$(TOP)/base/5_4_eco_grade.log; exit 1)
	@grep -E 'FLW-099[0-2]|FLW-099[589]' $(TOP_DIR)/logs/asap7/$(TOP)/base/5_4_eco_grade.log
	ECO_ODB=$(abspath $@) HOLD_SDCS="$(abspath $(TOP_SDC) $(TOP_ECO_SDC))" \
	ECO_SPEF=$(abspath $(TOP_RESULTS)/5_3_fillcell.hs.spef) \
	LANE_VIEW_DIR=$(abspath $(LANE_VIEWS)) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
	  $(call pnr_script_threads,flow/$(TOP)/eco_hold.tcl,$(TOP_THREADS)) \
	  > $(TOP_DIR)/logs/asap7/$(TOP)/base/5_4_eco_hold.log 2>&1 \
	  || (tail -20 $(TOP_DIR)/logs/asap7/$(TOP)/base/5_4_eco_hold.log; rm -f $@; exit 1)
	@grep -E 'FLW-0989' $(TOP_DIR)/logs/asap7/$(TOP)/base/5_4_eco_hold.log

# Last setup and hold fixes on the hand-off parasitics of the Vt stage's
# result (eco_timing.tcl): a later clock for a register that misses setup
# under either grade, a delay cell where hold falls below the aim; both
# modes of both grades, one corner a session.
TOP_ECO_SDCS     := $(foreach grade,$(GRADES),$(foreach mode,func shift,\
                      constraints/$(TOP)$(call grade_suffix,$(grade)).$(mode).sdc))
TOP_ECO_DIR      := $(TOP_DIR)/eco
eco_timing_env    = ECO_SDCS="$(abspath $(TOP_ECO_SDCS))" LANE_VIEW_DIR=$(abspath $(LANE_VIEWS)) \
                    PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) STA_LIB_DIR=$(abspath $(STA_LIBS)) \
                    ECO_SKEW_AIM=$(TOP_SKEW_AIM) \
                    ECO_SKEW_CELL=$(TOP_SKEW_CELL) ECO_SKEW_SLOW=$(TOP_SKEW_SLOW) ECO_SKEW_FAST=$(TOP_SKEW_FAST) \
                    ECO_HOLD_AIM=$(TOP_HOLD_AIM) ECO_HOLD_CELLS="$(TOP_HOLD_CELLS)" \
                    ECO_FAST_SURVEY=$(abspath $(TOP_ECO_DIR))/survey_fast.tcl \
                    ECO_SLOW_SURVEY=$(abspath $(TOP_ECO_DIR))/survey_slow.tcl \
                    $(foreach var,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER,\
                      $(var)=$(shell sed -n 's/^export $(var) *= *//p' $(TOP_CONFIG)))

$(TOP_STAMPS)/eco_timing.sum: flow/$(TOP)/eco_timing.tcl flow/common/read_corner.tcl flow/common/check_clocked.tcl \
                              $(TOP_ECO_SDCS) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "skew $(TOP_SKEW_AIM) $(TOP_SKEW_CELL) $(TOP_SKEW_SLOW) $(TOP_SKEW_FAST)"; \
	  echo "hold $(TOP_HOLD_AIM) $(TOP_HOLD_CELLS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_RESULTS)/5_5_eco_timing.odb: $(TOP_RESULTS)/5_4_eco_grade.odb $(TOP_RESULTS)/5_4_eco_grade.hs.spef \
                                   $(TOP_STAMPS)/eco_timing.sum | $(STA_LIBS)/copied
	@mkdir -p $(TOP_ECO_DIR)
	$(eco_timing_env) ECO_STEP=survey REPORT_CORNER=fast STAGE_ODB=$(abspath $<) \
	ECO_SPEF=$(abspath $(TOP_RESULTS)/5_4_eco_grade.hs.spef) ECO_SURVEY=$(abspath $(TOP_ECO_DIR))/survey_fast.tcl \
	  $(call pnr_script_threads,flow/$(TOP)/eco_timing.tcl,$(TOP_THREADS)) > $(TOP_ECO_DIR)/survey_fast.log 2>&1 \
	  || (tail -20 $(TOP_ECO_DIR)/survey_fast.log; exit 1)
	$(eco_timing_env) ECO_STEP=survey REPORT_CORNER=slow STAGE_ODB=$(abspath $<) \
	ECO_SPEF=$(abspath $(TOP_RESULTS)/5_4_eco_grade.hs.spef) ECO_SURVEY=$(abspath $(TOP_ECO_DIR))/survey_slow.tcl \
	  $(call pnr_script_threads,flow/$(TOP)/eco_timing.tcl,$(TOP_THREADS)) > $(TOP_ECO_DIR)/survey_slow.log 2>&1 \
	  || (tail -20 $(TOP_ECO_DIR)/survey_slow.log; exit 1)
	$(eco_timing_env) ECO_STEP=edit REPORT_CORNER=slow STAGE_ODB=$(abspath $<) ECO_ODB=$(abspath $@) \
	  $(call pnr_script_threads,flow/$(TOP)/eco_timing.tcl,$(TOP_THREADS)) \
	  > $(TOP_DIR)/logs/asap7/$(TOP)/base/5_5_eco_timing.log 2>&1 \
	  || (tail -20 $(TOP_DIR)/logs/asap7/$(TOP)/base/5_5_eco_timing.log; exit 1)
	@grep -hE 'FLW-098[0-4]|FLW-0987' $(TOP_ECO_DIR)/survey_*.log $(TOP_DIR)/logs/asap7/$(TOP)/base/5_5_eco_timing.log

# The stock finish reads the routed database under this name, once the
# hand-off parasitics show hold met at the fast corner in every mode
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_5_eco_timing.odb $(TOP_RESULTS)/5_5_eco_timing.hs.spef
	$(eco_timing_env) ECO_STEP=check REPORT_CORNER=slow STAGE_ODB=$(abspath $<) \
	ECO_SPEF=$(abspath $(TOP_RESULTS)/5_5_eco_timing.hs.spef) \
	  $(call pnr_script_threads,flow/$(TOP)/eco_timing.tcl,$(TOP_THREADS)) > $(TOP_ECO_DIR)/check_slow.log 2>&1 \
	  || (tail -20 $(TOP_ECO_DIR)/check_slow.log; exit 1)
	$(eco_timing_env) ECO_STEP=check REPORT_CORNER=fast STAGE_ODB=$(abspath $<) \
	ECO_SPEF=$(abspath $(TOP_RESULTS)/5_5_eco_timing.hs.spef) \
	  $(call pnr_script_threads,flow/$(TOP)/eco_timing.tcl,$(TOP_THREADS)) > $(TOP_ECO_DIR)/check_fast.log 2>&1 \
	  || (tail -20 $(TOP_ECO_DIR)/check_fast.log; exit 1)
	@grep -h 'FLW-0985' $(TOP_ECO_DIR)/check_slow.log $(TOP_ECO_DIR)/check_fast.log
	cp $< $@

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(TOP_STAMPS)/lane_gds.sum
	$(call top_flow,do-finish do-gds)

# ----------------------------------------------------------------------------
# Timing reports of the saved stages
# ----------------------------------------------------------------------------
# reports/STAGE_CORNER.rpt: one corner, the lanes' view of it, the committed
# constraints and the stage's own parasitics; behind the tree, the lanes'
# clock balance too
TOP_REPORTS      := $(TOP_DIR)/reports
TOP_STAGE_place  := 3_place
TOP_STAGE_cts    := 4_cts
TOP_STAGE_grt    := 5_1_grt
TOP_STAGE_final  := 6_final
TOP_WIRES_place  := placement
TOP_WIRES_cts    := placement
TOP_WIRES_grt    := global_routing
TOP_WIRES_final  := $(abspath $(TOP_RESULTS))/6_final.spef
TOP_TREE_place   := 0
TOP_TIMING_HOOKS := flow/$(TOP)/stage_timing.tcl flow/$(TOP)/estimates.tcl flow/$(TOP)/clock_balance.tcl \
                    flow/$(TOP)/lane_clocks.tcl flow/common/read_corner.tcl

top-timing:       $(TOP_REPORTS)/place_slow.rpt
top-timing-cts:   $(TOP_REPORTS)/cts_slow.rpt $(TOP_REPORTS)/cts_fast.rpt
top-timing-grt:   $(TOP_REPORTS)/grt_slow.rpt $(TOP_REPORTS)/grt_fast.rpt
top-timing-final: $(foreach corner,slow typical fast,$(TOP_REPORTS)/final_$(corner).rpt)

define top_report
$(TOP_REPORTS)/$(1)_$(2).rpt: $(TOP_RESULTS)/$(TOP_STAGE_$(1)).odb $(TOP_SDC) $(TOP_TIMING_HOOKS)
	@mkdir -p $$(@D)
	STAGE_ODB=$$(abspath $$<) STAGE_SDC=$$(abspath $(TOP_SDC)) STAGE_WIRES=$(TOP_WIRES_$(1)) \
	STAGE_TREE=$(or $(TOP_TREE_$(1)),1) PLATFORM_DIR=$$(abspath $(PLATFORM_DIR)) REPORT_CORNER=$(2) \
	LANE_VIEW_DIR=$$(abspath $(LANE_VIEWS)) \
	  $$(call pnr_script,flow/$(TOP)/stage_timing.tcl) > $$@
endef

$(foreach stage,place cts grt final,$(foreach corner,slow typical fast,\
  $(eval $(call top_report,$(stage),$(corner)))))

# ----------------------------------------------------------------------------
# Pictures of the placed and the routed top
# ----------------------------------------------------------------------------
# 0.2 um a pixel: 4,960 pixels across the die, every cell drawn
top-image:       $(TOP_DIR)/$(TOP)_place.png
top-final-image: $(TOP_DIR)/$(TOP)_final.png
top-clock-image: $(TOP_DIR)/$(TOP)_clock.png

$(TOP_DIR)/$(TOP)_place.def: $(TOP_RESULTS)/3_place.odb flow/common/write_def.tcl
	STAGE_ODB=$(abspath $<) DEF_OUT=$(abspath $@) \
	  $(call pnr_script,flow/common/write_def.tcl) > $(@:.def=.def.log) 2>&1

$(TOP_DIR)/$(TOP)_final.def: $(TOP_RESULTS)/6_final.gds
	cp $(TOP_RESULTS)/6_final.def $@

$(TOP_DIR)/$(TOP)_%.png: $(TOP_DIR)/$(TOP)_%.def flow/$(TOP)/save_image.tcl
	DEF_IN=$(abspath $<) IMAGE_OUT=$(abspath $@) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
	LANE_LEF=$(abspath $(TOP_MACRO_LEFS)) IMAGE_WIRES=$(if $(filter final,$*),true,false) \
	IMAGE_RESOLUTION=0.2 \
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit flow/$(TOP)/save_image.tcl \
	  > $(@:.png=.png.log) 2>&1

# The clock distribution over the lane outlines. The viewer draws highlights
# one pixel wide, and they fade when a finer picture is scaled down, so this
# one is made at the documents' 1,600 pixels (0.62 um a pixel).
$(TOP_DIR)/$(TOP)_clock.png: $(TOP_DIR)/$(TOP)_final.def flow/$(TOP)/save_clock_image.tcl
	DEF_IN=$(abspath $<) IMAGE_OUT=$(abspath $@) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
	LANE_LEF=$(abspath $(TOP_MACRO_LEFS)) IMAGE_RESOLUTION=0.62 \
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit flow/$(TOP)/save_clock_image.tcl \
	  > $(@:.png=.png.log) 2>&1 || (tail -20 $(@:.png=.png.log); exit 1)

# ----------------------------------------------------------------------------
# Cleaning
# ----------------------------------------------------------------------------
clean-top:
	rm -rf $(TOP_DIR)

# ----------------------------------------------------------------------------
# Planned critical paths at placement and after routing
# ----------------------------------------------------------------------------
top-paths: $(TOP_REPORTS)/paths_place_slow.rpt $(TOP_REPORTS)/paths_final_slow.rpt

$(TOP_REPORTS)/paths_%_slow.rpt: $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/6_final.gds scripts/report_paths.tcl $(TOP_SDC)
	@mkdir -p $(@D)
	STAGE_ODB=$(abspath $(TOP_RESULTS))/$(TOP_STAGE_$*).odb STAGE_SDC=$(abspath $(TOP_SDC)) \
	STAGE_WIRES=$(TOP_WIRES_$*) STAGE_TREE=$(or $(TOP_TREE_$*),1) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
	REPORT_CORNER=slow LANE_VIEW_DIR=$(abspath $(LANE_VIEWS)) \
	  $(call pnr_script,scripts/report_paths.tcl) > $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# build/handoff: the top's GDS with the lanes merged, its abstract, one
# Liberty view a corner (each from a session of its own, with the lanes'
# view of that corner), its netlist, parasitics, constraints of both modes
# and the north pin order; the lane's own set in build/handoff/match_lane.
# The parasitics carry the vias' resistance, and the constraints name each
# reference register, so that the set reads in an STA on its own
# (make handoff-sta).
HANDOFF_DIR      := build/handoff
TOP_VIEW_SDC     := $(TOP_DIR)/$(TOP)_views.sdc
TOP_FINAL        := $(TOP_RESULTS)/6_final
LANE_FINAL_BASE  := build/match_lane/results/asap7/match_lane/base/6_final
HANDOFF_LANE     := $(HANDOFF_DIR)/match_lane
HANDOFF_MODES    := func shift
HANDOFF_CORNERS  := slow typical fast
HANDOFF_SDC      := $(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_MODES),\
                      $(HANDOFF_DIR)/$(TOP)$(call grade_suffix,$(grade)).$(mode).sdc \
                      $(HANDOFF_LANE)/match_lane$(call grade_suffix,$(grade)).$(mode).sdc))
HANDOFF_LANE_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE)/match_lane_$(corner).lib)

# The committed part of the hand-off: the lane's abstract and timing views
# and the north pin order. The top's sign-off compares these copies with
# the files just built ([[rebuilt]] in signoff/string_match_unit.toml).
COMMITTED_LANE   := views/match_lane
COMMITTED_TOP    := views/$(TOP)

.PHONY: handoff views handoff-sta handoff-faults lane-handoff-views
views: lane-views $(HANDOFF_LANE_LIBS) $(TOP_DIR)/north_pin_order.txt
	@mkdir -p $(COMMITTED_LANE) $(COMMITTED_TOP)
	cp $(LANE_VIEWS)/match_lane.lef $(HANDOFF_LANE_LIBS) $(COMMITTED_LANE)/
	cp $(TOP_DIR)/north_pin_order.txt $(COMMITTED_TOP)/

handoff: $(HANDOFF_DIR)/$(TOP).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib) \
         $(TOP_DIR)/north_pin_order.txt lane-views $(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_LANE)/match_lane.spef \
         $(HANDOFF_SDC) $(HANDOFF_LANE_LIBS)
	@mkdir -p $(HANDOFF_LANE)
	cp $(TOP_FINAL).gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(TOP_FINAL).v $(HANDOFF_DIR)/$(TOP).v
	cp $(TOP_DIR)/north_pin_order.txt $(HANDOFF_DIR)/
	cp $(LANE_FINAL_BASE).gds $(HANDOFF_LANE)/match_lane.gds
	cp $(LANE_FINAL_BASE).v $(HANDOFF_LANE)/match_lane.v
	cp $(LANE_VIEWS)/match_lane.lef $(HANDOFF_LANE)/
	@ls -l $(HANDOFF_DIR) $(HANDOFF_LANE)

# ----------------------------------------------------------------------------
# Hand-off parasitics and constraints
# ----------------------------------------------------------------------------
# The router's extraction leaves the vias at zero ohms; the hand-off
# parasitics come from OpenROAD's, with the platform's via resistance, on
# the routed DEF (tools/README.rst).
$(HANDOFF_DIR)/$(TOP).spef: $(TOP_FINAL).gds flow/common/write_handoff_spef.tcl
	@mkdir -p $(@D)
	STAGE_DEF=$(abspath $(TOP_FINAL).def) MACRO_LEFS=$(abspath $(LANE_VIEWS)/match_lane.lef) \
	SPEF_OUT=$(abspath $@) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
	  openroad -no_splash -no_init -threads 4 -exit flow/common/write_handoff_spef.tcl > $(@:.spef=.spef.log) 2>&1 \
	  || (tail -20 $(@:.spef=.spef.log); exit 1)

$(HANDOFF_LANE)/match_lane.spef: $(LANE_FINAL_BASE).gds flow/common/write_handoff_spef.tcl
	@mkdir -p $(@D)
	STAGE_DEF=$(abspath $(LANE_FINAL_BASE).def) MACRO_LEFS=$(abspath $(PLATFORM_DIR))/lef/fakeram7_64x256.lef \
	SPEF_OUT=$(abspath $@) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
	  openroad -no_splash -no_init -threads 4 -exit flow/common/write_handoff_spef.tcl > $(@:.spef=.spef.log) 2>&1 \
	  || (tail -20 $(@:.spef=.spef.log); exit 1)

# The hand-off's copies of the lane's timing views
lane-handoff-views: $(HANDOFF_LANE_LIBS)

$(HANDOFF_LANE)/match_lane_%.lib: $(LANE_VIEWS)/match_lane_%.lib
	@mkdir -p $(@D)
	cp $< $@

# One file a grade and mode, the reference registers picked with all corners
# loaded
$(HANDOFF_DIR)/$(TOP)%.sdc: constraints/$(TOP)%.sdc $(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_LANE_LIBS) \
                             flow/common/write_handoff_sdc.tcl
	STAGE_ODB=$(abspath $(TOP_FINAL).odb) STAGE_SPEF=$(abspath $(HANDOFF_DIR)/$(TOP).spef) \
	STAGE_SDC=$(abspath $<) SDC_OUT=$(abspath $@) VIEW_MACRO_DIR=$(abspath $(HANDOFF_LANE)) \
	PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
	  $(call pnr_script_threads,flow/common/write_handoff_sdc.tcl,4) > $(@:.sdc=.sdc.log) 2>&1 \
	  || (tail -20 $(@:.sdc=.sdc.log); exit 1)

$(HANDOFF_LANE)/match_lane%.sdc: constraints/match_lane%.sdc $(HANDOFF_LANE)/match_lane.spef \
                                  flow/common/write_handoff_sdc.tcl
	STAGE_ODB=$(abspath $(LANE_FINAL_BASE).odb) STAGE_SPEF=$(abspath $(HANDOFF_LANE)/match_lane.spef) \
	STAGE_SDC=$(abspath $<) SDC_OUT=$(abspath $@) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
	  $(call pnr_script_threads,flow/common/write_handoff_sdc.tcl,4) > $(@:.sdc=.sdc.log) 2>&1 \
	  || (tail -20 $(@:.sdc=.sdc.log); exit 1)

# ----------------------------------------------------------------------------
# Hand-off timing, from the set alone
# ----------------------------------------------------------------------------
# One STA session a level, mode and corner, each compared with the level's
# sign-off run, on the libraries of the project's STA sessions (STA_LIBS).
HANDOFF_STA_DIR  := build/handoff_sta
HANDOFF_LIBS     := $(STA_LIBS)

handoff-sta: handoff $(HANDOFF_LIBS)/copied
	@mkdir -p $(HANDOFF_STA_DIR)
	@status=0; \
	for level in match_lane $(TOP); do \
	  for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CORNERS); do \
	      HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_SUFFIX=$(SUFFIX) \
	      HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) CELL_LIB_DIR=$(abspath $(HANDOFF_LIBS)) \
	        sta -no_init -exit scripts/handoff_sta.tcl \
	        > $(HANDOFF_STA_DIR)/$${level}$(SUFFIX)_$${mode}_$${corner}.log 2>&1 & \
	    done; \
	  done; \
	  wait; \
	  $(PYTHON) scripts/check_handoff_sta.py build/signoff/$${level}$(SUFFIX)/report.json \
	    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_STA_DIR)/$${level}$(SUFFIX)_$(mode)_*.log) || status=1; \
	done; \
	exit $$status

$(TOP_VIEW_SDC): $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_DIR)/$(TOP).lef: $(TOP_FINAL).gds flow/common/write_abstract.tcl
	@mkdir -p $(@D)
	STAGE_ODB=$(abspath $(TOP_FINAL).odb) LEF_OUT=$(abspath $@) \
	  $(call pnr_script,flow/common/write_abstract.tcl) > $(@:.lef=.log) 2>&1 \
	  || (tail -20 $(@:.lef=.log); exit 1)
	sed -i '1{/generated-by: /d}' $@

$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/$(TOP).spef $(TOP_VIEW_SDC) $(HANDOFF_LANE)/match_lane_%.lib \
                             flow/common/write_timing_view.tcl flow/common/read_corner.tcl
	@mkdir -p $(@D)
	STAGE_ODB=$(abspath $(TOP_FINAL).odb) STAGE_SPEF=$(abspath $(HANDOFF_DIR)/$(TOP).spef) \
	VIEW_SDC=$(abspath $(TOP_VIEW_SDC)) VIEW_LIBRARY=$(TOP)_$* VIEW_CELL=$(TOP) \
	VIEW_MACRO_LIBS=$(abspath $(HANDOFF_LANE)/match_lane_$*.lib) \
	LIB_OUT=$(abspath $@) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) REPORT_CORNER=$* \
	  $(call pnr_script,flow/common/write_timing_view.tcl) > $(@:.lib=.log) 2>&1 \
	  || (tail -20 $(@:.lib=.log); exit 1)
	sed -i '1{/generated-by: /d}' $@

# Broken copies of the lane's set, each of which the checks above must catch
handoff-faults: handoff-sta
	bash tests/handoff/faults.sh
