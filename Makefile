# ============================================================================
# Makefile -- synthesis and layout of the string-match unit
# ============================================================================

include tools/tools.mk

FLOW_HOME        ?= /opt/orfs/flow
PLATFORM_DIR     := build/platform/asap7
PLATFORM_DONE    := build/platform/asap7.done
PLATFORM_STAMP   := build/platform/asap7.sum

.PHONY: all setup lane lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-gds \
        lane-views lane-image lane-final-image lane-timing lane-timing-cts lane-timing-grt \
        lane-timing-final clean-lane FORCE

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

# Timing libraries of the project's own STA sessions
# The kit's clock-gate cells carry a condition on their clock arc that stops
# the clock while the test enable is held at 1, so in mode shift every
# register behind a gate would go unclocked. The sessions read copies of the
# sequential libraries without it (STA_LIB_DIR); the rest are links.
STA_LIBS         := build/sta_libs

$(STA_LIBS)/copied: $(PLATFORM_DONE)
	@rm -rf $(@D) && mkdir -p $(@D)
	for lib in $(abspath $(PLATFORM_DIR))/lib/NLDM/*; do ln -s $$lib $(@D)/; done
	for lib in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*_nldm_*.lib; do \
	  rm $(@D)/$$(basename $$lib); \
	  sed 's/^\([[:space:]]*\)when : "(ENA) + (!ENA \* SE)";/\1/' $$lib > $(@D)/$$(basename $$lib); \
	done
	@edited=$$(grep -l 'ICGx1_ASAP7' $(@D)/asap7sc7p5t_SEQ_*_nldm_*.lib | wc -l); \
	left=$$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $(@D)/asap7sc7p5t_SEQ_*_nldm_*.lib | awk -F: '{n += $$2} END {print n}'); \
	if [ $$edited -eq 0 ] || [ $$left -ne 0 ]; then \
	  echo "FAIL: $$edited sequential libraries with clock gates, $$left conditions left"; exit 1; fi
	touch $@

# ----------------------------------------------------------------------------
# Speed grades
# ----------------------------------------------------------------------------
# constraints/grades.toml holds the grades; scripts/gen_constraints.py writes
# each grade's constraints, the lane's port budget table and the design
# description from it. The main grade's files have no suffix, the others end
# in _GRADE. LANE_FLOW_GRADE and TOP_FLOW_GRADE pick the constraints that
# each level's synthesis and layout build to, TOP_ECO_GRADE the one whose
# setup the routed top's Vt swaps close; GRADE the grade that the
# sign-off targets, the hand-off timing, flat timing, the clock census and
# the skew report judge.
MAIN_GRADE       := 1067
GRADES           := 1067 1133
LANE_FLOW_GRADE  ?= 1067
TOP_FLOW_GRADE   ?= 1067
# The routed top takes Vt swaps for this grade's setup (eco_grade.tcl)
TOP_ECO_GRADE    ?= 1133
GRADE            ?= $(MAIN_GRADE)
grade_suffix      = $(if $(filter $(MAIN_GRADE),$(1)),,_$(1))
SUFFIX           := $(call grade_suffix,$(GRADE))

.PHONY: constraints constraints-check
constraints:
	$(PYTHON) scripts/gen_constraints.py

constraints-check:
	$(PYTHON) scripts/gen_constraints.py --check

# ============================================================================
# Lane partition
# ============================================================================
LANE             := match_lane
LANE_DIR         := build/$(LANE)
LANE_CONFIG      := flow/$(LANE)/config.mk
LANE_RTL         := rtl/smu_pkg.sv rtl/match_lane.sv $(sort $(wildcard rtl/lane_*.sv)) \
                    rtl/sram_bank.sv rtl/clock_gate.sv rtl/sync_cell.sv
LANE_SDC         ?= constraints/$(LANE)$(call grade_suffix,$(LANE_FLOW_GRADE)).func.sdc
LANE_MACROS      := fakeram7_64x256
LANE_NETLIST     := $(LANE_DIR)/synth/$(LANE).v
LANE_RESULTS     := $(LANE_DIR)/results/asap7/$(LANE)/base
LANE_STAMPS      := $(LANE_DIR)/stamps

LANE_FLOORPLAN_HOOKS := flow/$(LANE)/macro_place.tcl flow/$(LANE)/regions.tcl flow/$(LANE)/pdn.tcl \
                        flow/$(LANE)/pins.tcl flow/common/scan_swap.tcl
LANE_PLACE_HOOKS     := flow/common/scan_stitch.tcl
# Setup is repaired at each other grade's functional constraints too
LANE_GRADE_SDCS      := $(foreach grade,$(filter-out $(LANE_FLOW_GRADE),$(GRADES)),\
                          constraints/$(LANE)$(call grade_suffix,$(grade)).func.sdc)
LANE_CTS_HOOKS       := flow/common/sram_clock_detach.tcl flow/common/post_cts_repair.tcl \
                        flow/common/scan_order.tcl flow/common/grade_repair.tcl $(LANE_GRADE_SDCS)
LANE_GRT_HOOKS       := flow/common/post_grt_repair.tcl flow/common/grade_repair.tcl $(LANE_GRADE_SDCS)
LANE_ROUTE_HOOKS     := flow/common/post_route_repair.tcl flow/common/hold_repair.tcl tools/pnr_hooks.tcl

lane_flow         = $(call pnr_flow,$(LANE_CONFIG),$(LANE_DIR),SDC_FILE=$(abspath $(LANE_SDC)) \
                      LANE_GRADE_SDCS="$(abspath $(LANE_GRADE_SDCS))" $(1))

lane: lane-place

lane-synth:     $(LANE_NETLIST)
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb
lane-place:     $(LANE_RESULTS)/3_place.odb
lane-cts:       $(LANE_RESULTS)/4_cts.odb
lane-grt:       $(LANE_RESULTS)/5_1_grt.odb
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

# ----------------------------------------------------------------------------
# Clock tree, routing and GDS
# ----------------------------------------------------------------------------
# Global routing is judged before the detailed route, which starts from its
# saved database.
$(LANE_STAMPS)/cts.sum: $(LANE_CONFIG) $(LANE_CTS_HOOKS) FORCE
	$(content_stamp)

$(LANE_RESULTS)/4_cts.odb: $(LANE_RESULTS)/3_place.odb $(LANE_STAMPS)/cts.sum
	$(call lane_flow,do-cts)

$(LANE_STAMPS)/grt.sum: $(LANE_CONFIG) $(LANE_GRT_HOOKS) FORCE
	$(content_stamp)

$(LANE_RESULTS)/5_1_grt.odb: $(LANE_RESULTS)/4_cts.odb $(LANE_STAMPS)/grt.sum
	$(call lane_flow,do-5_1_grt)

$(LANE_STAMPS)/route.sum: $(LANE_CONFIG) $(LANE_ROUTE_HOOKS) FORCE
	$(content_stamp)

$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/5_1_grt.odb $(LANE_STAMPS)/route.sum
	$(call lane_flow,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/5_route.odb
	$(call lane_flow,do-finish do-gds)

# ----------------------------------------------------------------------------
# Timing reports of the saved stages
# ----------------------------------------------------------------------------
# reports/STAGE_CORNER.rpt: one corner, the committed constraints and the
# stage's own parasitics
LANE_REPORTS     := $(LANE_DIR)/reports
LANE_STAGE_place := 3_place
LANE_STAGE_cts   := 4_cts
LANE_STAGE_grt   := 5_1_grt
LANE_STAGE_final := 6_final
LANE_WIRES_place := placement
LANE_WIRES_cts   := placement
LANE_WIRES_grt   := global_routing
LANE_WIRES_final := $(abspath $(LANE_RESULTS))/6_final.spef
LANE_TREE_place  := 0

lane-timing:       $(LANE_REPORTS)/place_slow.rpt
lane-timing-cts:   $(LANE_REPORTS)/cts_slow.rpt $(LANE_REPORTS)/cts_fast.rpt
lane-timing-grt:   $(LANE_REPORTS)/grt_slow.rpt $(LANE_REPORTS)/grt_fast.rpt
lane-timing-final: $(foreach corner,slow typical fast,$(LANE_REPORTS)/final_$(corner).rpt)

define lane_report
$(LANE_REPORTS)/$(1)_$(2).rpt: $(LANE_RESULTS)/$(LANE_STAGE_$(1)).odb $(LANE_SDC) \
                               flow/common/report_timing.tcl flow/common/read_corner.tcl
	@mkdir -p $$(@D)
	STAGE_ODB=$$(abspath $$<) STAGE_SDC=$$(abspath $(LANE_SDC)) STAGE_WIRES=$(LANE_WIRES_$(1)) \
	STAGE_TREE=$(or $(LANE_TREE_$(1)),1) PLATFORM_DIR=$$(abspath $(PLATFORM_DIR)) REPORT_CORNER=$(2) \
	  $$(call pnr_script,flow/common/report_timing.tcl) > $$@
endef

$(foreach stage,place cts grt final,$(foreach corner,slow typical fast,\
  $(eval $(call lane_report,$(stage),$(corner)))))

# ----------------------------------------------------------------------------
# Views for the top's flow
# ----------------------------------------------------------------------------
# One Liberty view a corner, each from a session with that corner alone, on
# the hand-off parasitics, which carry the vias' resistance. The top's
# layout, its sign-off, flat timing and the hand-off all read this one set.
# The constraints go without their driving cells, which the timing model
# would count into every arc.
LANE_VIEWS       := $(LANE_DIR)/views
LANE_VIEW_SDC    := $(LANE_DIR)/$(LANE)_views.sdc
LANE_FINAL       := $(LANE_RESULTS)/6_final
LANE_VIA_SPEF    := build/handoff/$(LANE)/$(LANE).spef

lane-views: $(LANE_VIEWS)/$(LANE).lef $(foreach corner,slow typical fast,$(LANE_VIEWS)/$(LANE)_$(corner).lib)

$(LANE_VIEW_SDC): $(LANE_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(LANE_VIEWS)/$(LANE)_%.lib: $(LANE_VIA_SPEF) $(LANE_VIEW_SDC) flow/common/write_timing_view.tcl \
                             flow/common/read_corner.tcl
	@mkdir -p $(@D)
	STAGE_ODB=$(abspath $(LANE_FINAL).odb) STAGE_SPEF=$(abspath $(LANE_VIA_SPEF)) \
	VIEW_SDC=$(abspath $(LANE_VIEW_SDC)) VIEW_LIBRARY=$(LANE)_$* VIEW_CELL=$(LANE) \
	LIB_OUT=$(abspath $@) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) REPORT_CORNER=$* \
	  $(call pnr_script,flow/common/write_timing_view.tcl) > $(@:.lib=.log) 2>&1 \
	  || (tail -20 $(@:.lib=.log); exit 1)
	sed -i '1{/generated-by: /d}' $@

# The views go without the tool's header line. Copies are committed under
# views/ by 'make views' (flow/string_match_unit/top.mk).

$(LANE_VIEWS)/$(LANE).lef: $(LANE_FINAL).gds flow/common/write_abstract.tcl
	@mkdir -p $(@D)
	STAGE_ODB=$(abspath $(LANE_FINAL).odb) LEF_OUT=$(abspath $@) \
	  $(call pnr_script,flow/common/write_abstract.tcl) > $(@:.lef=.log) 2>&1 \
	  || (tail -20 $(@:.lef=.log); exit 1)
	sed -i '1{/generated-by: /d}' $@

# ----------------------------------------------------------------------------
# Pictures of the placed and the routed lane
# ----------------------------------------------------------------------------
lane-image:       $(LANE_DIR)/$(LANE)_place.png
lane-final-image: $(LANE_DIR)/$(LANE)_final.png

$(LANE_DIR)/$(LANE)_place.def: $(LANE_RESULTS)/3_place.odb flow/common/write_def.tcl
	STAGE_ODB=$(abspath $<) DEF_OUT=$(abspath $@) \
	  $(call pnr_script,flow/common/write_def.tcl) > $(@:.def=.def.log) 2>&1

$(LANE_DIR)/$(LANE)_%.png: $(LANE_DIR)/$(LANE)_%.def flow/common/save_image.tcl
	DEF_IN=$(abspath $<) IMAGE_OUT=$(abspath $@) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
	LEF_FILES="$(foreach macro,$(LANE_MACROS),$(abspath $(PLATFORM_DIR))/lef/$(macro).lef)" \
	IMAGE_WIRES=$(if $(filter final,$*),1,0) \
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit flow/common/save_image.tcl \
	  > $(@:.png=.png.log) 2>&1

$(LANE_DIR)/$(LANE)_final.def: $(LANE_FINAL).gds
	cp $(LANE_FINAL).def $@

# ----------------------------------------------------------------------------
# Cleaning
# ----------------------------------------------------------------------------
clean-lane:
	rm -rf $(LANE_DIR)

# ============================================================================
# Continuous integration
# ============================================================================
# Each step runs in a make call of its own, so that a failing step stops no
# other, and the last line counts the steps that passed and failed.
include tools/equiv.mk
ifeq ($(filter %/top.mk,$(MAKEFILE_LIST)),)
-include flow/string_match_unit/top.mk
endif

PYTHON           ?= python3
CI_DIR           := build/ci
CI_THREADS       ?= 4
CI_STEPS         := ci-constraints ci-lane-place ci-equiv ci-early-lane ci-early-top \
                    ci-floorplan-lane ci-floorplan-top ci-bench-top ci-bench-lane ci-lane-unit \
                    ci-top-dev-bench ci-crossing

LANE_PLACE_ODB   := $(LANE_RESULTS)/3_place.odb
LANE_PLACE_DEF   := $(LANE_DIR)/$(LANE)_place.def
LANE_MODE_SDCS   := constraints/$(LANE)$(SUFFIX).func.sdc constraints/$(LANE)$(SUFFIX).shift.sdc
LANE_MACRO_LIBS   = $(foreach macro,$(LANE_MACROS),$(abspath $(PLATFORM_DIR))/lib/NLDM/$(macro).lib)
CI_LANE_VIEWS    := $(CI_DIR)/lane_views
CI_TOP_DEF       := $(CI_DIR)/string_match_unit_place.def

.PHONY: ci ci-constraints ci-bench ci-bench-top ci-bench-lane ci-lane-unit ci-top-dev-bench ci-lane-place ci-equiv ci-early ci-early-lane \
        ci-early-top ci-floorplan ci-floorplan-lane ci-floorplan-top ci-top-synth ci-top-place \
        ci-top-flow lane-check-placement

ci:
	@rm -rf $(CI_DIR)/steps
	@mkdir -p $(CI_DIR)/steps
	@for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory THREADS=$(CI_THREADS) $$step > $(CI_DIR)/steps/$$step.log 2>&1; then \
	    status=passed; \
	  else \
	    status=failed; \
	  fi; \
	  echo "$$step $$status $$(( $$(date +%s) - start ))" >> $(CI_DIR)/steps/results.txt; \
	  echo "---- $$step $$status, last lines of $(CI_DIR)/steps/$$step.log"; \
	  tail -15 $(CI_DIR)/steps/$$step.log; \
	done
	@$(PYTHON) scripts/ci_summary.py $(CI_DIR)/steps/results.txt $(CI_DIR)/steps/count.txt

# ----------------------------------------------------------------------------
# Constraints of every grade, as their source writes them
# ----------------------------------------------------------------------------
ci-constraints: constraints-check

# ----------------------------------------------------------------------------
# Bench, mutants and design rules of both levels
# ----------------------------------------------------------------------------
# The lane is tested where it stands, by the top's bench.
ci-bench: ci-bench-top ci-bench-lane

ci-bench-top:
	signoff run signoff/string_match_unit.toml --only lock,design,bench,coverage,mutants \
	  -j $(THREADS) --out $(CI_DIR)/signoff/string_match_unit

ci-bench-lane:
	signoff run signoff/match_lane.toml --only lock,design \
	  -j $(THREADS) --out $(CI_DIR)/signoff/match_lane

# The lane's own bench at its ports, on the clean RTL and on the mutants that
# the top's bench cannot reach
ci-lane-unit: lane-unit

.PHONY: lane-unit
lane-unit:
	$(MAKE) -C tests/lane lint sim survivors BUILD=$(abspath $(CI_DIR))/lane_unit THREADS=$(THREADS)

# The top's development bench on the RTL, and on the mutants that the unit's
# bench lets pass
ci-top-dev-bench: top-dev-bench

.PHONY: top-dev-bench
top-dev-bench:
	$(MAKE) -C tests/top sim survivors BUILD=$(abspath $(CI_DIR))/top_rtl

# The class-table crossing bench, four seeds
ci-crossing: crossing

.PHONY: crossing
crossing:
	$(MAKE) -C tests/ring run BUILD=$(abspath $(CI_DIR))/crossing THREADS=$(THREADS)

# ----------------------------------------------------------------------------
# Lane through placement, held to its constraints, macros and supplies
# ----------------------------------------------------------------------------
ci-lane-place: $(LANE_PLACE_DEF)
	@$(MAKE) --no-print-directory lane-check-placement

# Reads the placed database as it stands, without remaking it
lane-check-placement:
	@mkdir -p $(CI_DIR)/lane
	@status=0; \
	for sdc in $(LANE_MODE_SDCS); do \
	  log=$(CI_DIR)/lane/check_placement.$$(basename $$sdc .sdc).log; \
	  PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) MACRO_LIBS="$(LANE_MACRO_LIBS)" \
	  STAGE_ODB=$(abspath $(LANE_PLACE_ODB)) CHECK_SDC=$$sdc \
	    $(call pnr_script,scripts/check_placement.tcl) > $$log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)' $$log || { echo "FAIL: no verdict in $$log"; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Placed lane against its RTL
# ----------------------------------------------------------------------------
ci-equiv: $(LANE_PLACE_ODB)
	@mkdir -p $(CI_DIR)/equiv
	$(call placed_netlist,$(LANE_PLACE_ODB),$(CI_DIR)/equiv/$(LANE)_place.v) \
	  > $(CI_DIR)/equiv/$(LANE)_netlist.log 2>&1
	$(call prove_placed,$(LANE),$(CI_DIR)/equiv/$(LANE),$(CI_DIR)/equiv/$(LANE)_place.v,\
	  $(LANE_DIR)/synth/stages,$(LANE_RTL),$(LANE_MACROS),clk)

# ----------------------------------------------------------------------------
# Early sign-off: the placed lane, the synthesized top
# ----------------------------------------------------------------------------
ci-early: ci-early-lane ci-early-top

# Both grades, each under its own configuration and constraints
ci-early-lane: $(LANE_PLACE_DEF)
	@status=0; \
	$(foreach grade,$(GRADES),signoff run signoff/$(LANE)$(call grade_suffix,$(grade)).toml \
	  --early $(LANE_PLACE_DEF) -j $(THREADS) \
	  --out $(CI_DIR)/signoff/$(LANE)$(call grade_suffix,$(grade)).early || status=1;) \
	exit $$status

ci-early-top: ci-top-synth
	@status=0; \
	$(foreach grade,$(GRADES),signoff run signoff/$(TOP)$(call grade_suffix,$(grade)).toml \
	  --early $(TOP_NETLIST) -j $(THREADS) \
	  --out $(CI_DIR)/signoff/$(TOP)$(call grade_suffix,$(grade)).early || status=1;) \
	exit $$status

# ----------------------------------------------------------------------------
# The top over views of the placed lane
# ----------------------------------------------------------------------------
# The lane's own views come from its routed layout, which CI does not build,
# so the top is synthesized and placed here over views of the placed lane.
# LANE_VIEWS also names the targets of the lane's own view rules, so -o keeps
# the top's make call from rebuilding these through them.
CI_VIEW_FILES    := $(CI_LANE_VIEWS)/$(LANE).lef $(CI_LANE_VIEWS)/$(LANE)_slow.lib \
                    $(CI_LANE_VIEWS)/$(LANE)_fast.lib
CI_TOP_MAKE       = $(MAKE) --no-print-directory LANE_VIEWS=$(CI_LANE_VIEWS) \
                      $(addprefix -o ,$(CI_VIEW_FILES))

$(CI_LANE_VIEWS)/$(LANE)_%.lib: $(LANE_PLACE_ODB) scripts/placed_views.tcl $(LANE_SDC)
	@mkdir -p $(@D)
	PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) MACRO_LIBS="$(LANE_MACRO_LIBS)" \
	STAGE_ODB=$(abspath $(LANE_PLACE_ODB)) VIEW_SDC=$(LANE_SDC) VIEW_CORNER=$* \
	VIEW_DIR=$(abspath $(@D)) \
	  $(call pnr_script,scripts/placed_views.tcl) > $(@:.lib=.log) 2>&1 \
	  || (tail -20 $(@:.lib=.log); exit 1)

$(CI_LANE_VIEWS)/$(LANE).lef: $(CI_LANE_VIEWS)/$(LANE)_slow.lib
	@test -s $@ || { echo "FAIL: $@ was not written"; exit 1; }

ci-top-flow:
	@test -n "$(TOP_NETLIST)" || { echo "FAIL: the top's flow, flow/string_match_unit/top.mk, is missing"; exit 1; }

ci-top-synth: ci-top-flow $(CI_VIEW_FILES)
	$(CI_TOP_MAKE) top-synth

ci-top-place: ci-top-synth
	$(CI_TOP_MAKE) top-place
	STAGE_ODB=$(abspath $(TOP_RESULTS)/3_place.odb) DEF_OUT=$(abspath $(CI_TOP_DEF)) \
	  $(call pnr_script,flow/common/write_def.tcl) > $(CI_TOP_DEF).log 2>&1

# ----------------------------------------------------------------------------
# Floorplan, scan, Vt and channel targets
# ----------------------------------------------------------------------------
ci-floorplan: ci-floorplan-lane ci-floorplan-top

ci-floorplan-lane: $(LANE_PLACE_DEF)
	@status=0; \
	$(PYTHON) scripts/check_floorplan.py $(LANE) $(LANE_PLACE_DEF) $(LANE_CONFIG) \
	  --platform $(PLATFORM_DIR) || status=1; \
	$(PYTHON) scripts/check_vt_share.py $(LANE_PLACE_DEF) || status=1; \
	exit $$status

ci-floorplan-top: ci-top-place
	@status=0; \
	$(PYTHON) scripts/check_floorplan.py $(TOP) $(CI_TOP_DEF) $(TOP_CONFIG) --platform $(PLATFORM_DIR) \
	  --set LANE_VIEW_DIR=$(abspath $(CI_LANE_VIEWS)) || status=1; \
	$(PYTHON) scripts/check_channels.py $(CI_TOP_DEF) --lef $(CI_LANE_VIEWS)/$(LANE).lef || status=1; \
	$(PYTHON) scripts/check_vt_share.py $(CI_TOP_DEF) || status=1; \
	exit $$status

# ============================================================================
# Reset check and scan shift
# ============================================================================
# xcheck runs the top from unknown state through both resets and idle
# cycles. The scan benches shift through every chain of the routed netlists
# and hold each chain to the table that scan_chains.py reads from the same
# netlists. The fault targets run them on broken copies under build/ and
# pass only where the bench reached its verdict and failed.
.PHONY: xcheck xcheck-netlist xcheck-fault scan-lane scan-top scan-fault

SIM_THREADS       := 2
SIM_MODELS        := sim/fakeram7_64x256.sv sim/icg_cells.sv
XCHECK_DIR        := build/xcheck
XCHECK_BENCH      := tests/xcheck/xcheck_tb.sv
XCHECK_RTL        := rtl/smu_pkg.sv $(filter-out rtl/smu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
XCHECK_FAULT_RTL  := $(subst rtl/op_queue.sv,$(XCHECK_DIR)/fault/op_queue.sv,$(XCHECK_RTL))
SCAN_DIR          := build/scan
SCAN_CELLS        := $(SCAN_DIR)/cells
SCAN_CHECKER      := tests/scan/scan_checker.sv
SCAN_LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
SCAN_TOP_NETLIST  ?= build/string_match_unit/results/asap7/string_match_unit/base/6_final.v

# $(call bench_summary,LOG,WORD): the bench's failures, counts and verdict
bench_summary     = grep -E '^(ERROR|[a-z]+: [0-9]+ passed|$(2) )' $(1)

# $(call bench_passed,LOG,WORD): zero exit and a passing verdict
bench_passed      = test $$status -eq 0 && grep -q '^$(2) PASS' $(1)

# $(call bench_failed,LOG,WORD): the bench ran to a failing verdict
bench_failed      = test $$status -ne 0 && grep -q '^$(2) FAIL' $(1) && echo "fault found: $(1)"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit models its RVT cells only. LVT and SLVT cells differ from them in
# timing alone, so they get renamed copies.
$(SCAN_CELLS)/done:
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for source in $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v; do \
	  test -f $$source || { echo "FAIL: no cell models under $(FLOW_HOME)"; exit 1; }; \
	  for threshold in R L SL; do \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$threshold'/g' $$source \
	      > $(@D)/$$(basename $$source .v)_$$threshold.v; \
	  done; \
	done
	@touch $@

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------
# $(call xcheck_run,DIR,SOURCES,SIMULATE,VERDICT)
define xcheck_run
	@mkdir -p $(1)
	@printf '%s\n' $(2) > $(1)/sources.f
	@$(call $(3),$(1)/sources.f,xcheck_tb,$(SIM_THREADS)) > $(1)/bench.log 2>&1; status=$$?; \
	  $(call bench_summary,$(1)/bench.log,XCHECK); \
	  $(call bench_$(4),$(1)/bench.log,XCHECK)
endef

XCHECK_SOURCES    := $(abspath $(XCHECK_RTL) $(SIM_MODELS) $(XCHECK_BENCH))
XCHECK_GATES      := $(abspath $(SCAN_CELLS))/*.v $(abspath $(SIM_MODELS) rtl/smu_pkg.sv \
                       $(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST) $(XCHECK_BENCH))
XCHECK_FAULTY     := $(abspath $(XCHECK_FAULT_RTL) $(SIM_MODELS) $(XCHECK_BENCH))

xcheck:
	$(call xcheck_run,$(XCHECK_DIR)/rtl,$(XCHECK_SOURCES),simulate_threads,passed)

xcheck-netlist: $(SCAN_CELLS)/done
	@test -s $(SCAN_TOP_NETLIST) || { echo "FAIL: no netlist $(SCAN_TOP_NETLIST)"; exit 1; }
	$(call xcheck_run,$(XCHECK_DIR)/netlist,$(XCHECK_GATES),simulate_netlist,passed)

# The operation queue's valid flags without their reset
xcheck-fault:
	@mkdir -p $(XCHECK_DIR)/fault
	@$(PYTHON) tests/faults/drop_reset.py rtl/op_queue.sv $(XCHECK_DIR)/fault/op_queue.sv valid_q
	$(call xcheck_run,$(XCHECK_DIR)/fault,$(XCHECK_FAULTY),simulate_threads,failed)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# $(call scan_run,DIR,LEVEL,TOP,NETLISTS,VERDICT): the chain table, then the
# bench of the level
define scan_run
	@mkdir -p $(1)
	@for netlist in $(4); do test -s $$netlist || { echo "FAIL: no netlist $$netlist"; exit 1; }; done
	@$(PYTHON) scripts/scan_chains.py $(4) --top $(3) --table $(1)/chains.txt > $(1)/chains.log 2>&1; \
	  echo $$? > $(1)/chains.status; \
	  grep -E '^(chain [0-9]+: broken|[0-9]+ registers on|PASS|FAIL)' $(1)/chains.log
	@printf '%s\n' $(abspath $(SCAN_CELLS))/*.v \
	  $(abspath $(SIM_MODELS) rtl/smu_pkg.sv $(4) $(SCAN_CHECKER) tests/scan/scan_$(2)_tb.sv) > $(1)/sources.f
	@$(call simulate_netlist,$(1)/sources.f,scan_$(2)_tb,$(SIM_THREADS)) +chains=$(abspath $(1))/chains.txt \
	  > $(1)/bench.log 2>&1; status=$$?; \
	  $(call bench_summary,$(1)/bench.log,SCAN); \
	  test $$(cat $(1)/chains.status) $(if $(filter passed,$(5)),-eq,-ne) 0 && \
	  $(call bench_$(5),$(1)/bench.log,SCAN)
endef

scan-lane: $(SCAN_CELLS)/done
	$(call scan_run,$(SCAN_DIR)/lane,lane,match_lane,$(SCAN_LANE_NETLIST),passed)

scan-top: $(SCAN_CELLS)/done
	$(call scan_run,$(SCAN_DIR)/top,top,string_match_unit,$(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST),passed)

# One scan input of a lane register left open, one tied low, and one of a
# top register left open
scan-fault: $(SCAN_CELLS)/done
	@mkdir -p $(SCAN_DIR)/lane_open $(SCAN_DIR)/lane_tied $(SCAN_DIR)/top_open
	@$(PYTHON) tests/faults/open_scan_input.py $(SCAN_LANE_NETLIST) $(SCAN_DIR)/lane_open/match_lane.v
	$(call scan_run,$(SCAN_DIR)/lane_open,lane,match_lane,$(SCAN_DIR)/lane_open/match_lane.v,failed)
	@$(PYTHON) tests/faults/tie_scan_input.py $(SCAN_LANE_NETLIST) $(SCAN_DIR)/lane_tied/match_lane.v
	$(call scan_run,$(SCAN_DIR)/lane_tied,lane,match_lane,$(SCAN_DIR)/lane_tied/match_lane.v,failed)
	@$(PYTHON) tests/faults/open_scan_input.py $(SCAN_TOP_NETLIST) $(SCAN_DIR)/top_open/string_match_unit.v
	$(call scan_run,$(SCAN_DIR)/top_open,top,string_match_unit,$(SCAN_DIR)/top_open/string_match_unit.v \
	  $(SCAN_LANE_NETLIST),failed)

# ============================================================================
# Flat timing and clock skew across the hierarchy
# ============================================================================
# The routed top and the routed lane are read as one netlist, each level with
# its own parasitics, those of the hand-off set (with the vias' resistance),
# under the top's hand-off constraints. Every mode and corner runs in a session of its own, and
# the last line gives the verdict over all sessions; a session that stops
# without its own verdict fails.
.PHONY: flat-timing clock-skew

FLAT_DIR          ?= build/flat$(SUFFIX)
FLAT_THREADS      := 4
FLAT_MODES        ?= func shift
FLAT_CORNERS      ?= slow fast
SKEW_CORNERS      ?= slow typical fast
FLAT_SDC_DIR      ?= constraints
FLAT_TOP_RESULTS  ?= build/string_match_unit/results/asap7/string_match_unit/base
FLAT_LANE_RESULTS ?= $(LANE_RESULTS)
FLAT_TOP_SPEF     ?= $(HANDOFF_DIR)/string_match_unit.spef
FLAT_LANE_SPEF    ?= $(HANDOFF_LANE)/$(LANE).spef
FLAT_INPUTS        = PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) STA_LIB_DIR=$(abspath $(STA_LIBS)) \
                     TOP_NETLIST=$(abspath $(FLAT_TOP_RESULTS))/6_final.v \
                     TOP_SPEF=$(abspath $(FLAT_TOP_SPEF)) \
                     LANE_NETLIST=$(abspath $(FLAT_LANE_RESULTS))/6_final.v \
                     LANE_SPEF=$(abspath $(FLAT_LANE_SPEF))

# $(call flat_verdict,WORD,LOG): the session's failures and verdict, and
# whether it passed
define flat_verdict
grep -E '^(FAIL|$(1) (PASS|FAIL))' $(2) || echo "$(1) FAIL: no verdict in $(2)"; \
test $$rc -eq 0 && grep -q '^$(1) PASS' $(2) || failed=$$((failed + 1))
endef

# ----------------------------------------------------------------------------
# Setup and hold, both modes, slow and fast corners
# ----------------------------------------------------------------------------
flat-timing: $(STA_LIBS)/copied $(FLAT_TOP_SPEF) $(FLAT_LANE_SPEF) $(foreach mode,$(FLAT_MODES),$(HANDOFF_DIR)/string_match_unit$(SUFFIX).$(mode).sdc)
	@mkdir -p $(FLAT_DIR)
	@sessions=0; failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(FLAT_DIR)/timing_$${mode}_$${corner}.log; \
	    start=$$(date +%s); \
	    $(FLAT_INPUTS) FLAT_MODE=$$mode REPORT_CORNER=$$corner \
	    FLAT_SDC=$(abspath $(HANDOFF_DIR))/string_match_unit$(SUFFIX).$$mode.sdc \
	    LANE_SDC=$(abspath $(FLAT_SDC_DIR))/$(LANE)$(SUFFIX).$$mode.sdc \
	      $(call pnr_script_threads,scripts/flat_timing.tcl,$(FLAT_THREADS)) > $$log 2>&1; rc=$$?; \
	    $(call flat_verdict,FLAT,$$log); \
	    sessions=$$((sessions + 1)); \
	    echo "  $$(( $$(date +%s) - start )) s, $$log"; \
	  done; \
	done; \
	if [ $$failed -eq 0 ]; then echo "FLAT PASS: $$sessions sessions"; \
	else echo "FLAT FAIL: $$failed of $$sessions sessions"; exit 1; fi

# ----------------------------------------------------------------------------
# Clock insertion and skew, lane alone and the flat top, mode func
# ----------------------------------------------------------------------------
clock-skew: $(STA_LIBS)/copied $(FLAT_TOP_SPEF) $(FLAT_LANE_SPEF)
	@mkdir -p $(FLAT_DIR)
	@sessions=0; failed=0; \
	for level in lane top; do \
	  design=string_match_unit; \
	  if [ $$level = lane ]; then design=$(LANE); fi; \
	  for corner in $(SKEW_CORNERS); do \
	    log=$(FLAT_DIR)/skew_$${level}_$${corner}.log; \
	    start=$$(date +%s); \
	    $(FLAT_INPUTS) SKEW_LEVEL=$$level REPORT_CORNER=$$corner \
	    SKEW_SDC=$(abspath $(FLAT_SDC_DIR))/$${design}$(SUFFIX).func.sdc \
	      $(call pnr_script_threads,scripts/clock_skew.tcl,$(FLAT_THREADS)) > $$log 2>&1; rc=$$?; \
	    $(call flat_verdict,SKEW,$$log); \
	    sessions=$$((sessions + 1)); \
	    echo "  $$(( $$(date +%s) - start )) s, $$log"; \
	  done; \
	done; \
	if [ $$failed -eq 0 ]; then echo "SKEW PASS: $$sessions sessions"; \
	else echo "SKEW FAIL: $$failed of $$sessions sessions"; exit 1; fi

# The lane count of the top's layout settings
TOP_LANE_COUNT      := $(shell sed -n 's/^export LANE_COUNT *= *//p' flow/string_match_unit/config.mk)

# ----------------------------------------------------------------------------
# Hold cells, clock insertion and boundary clock paths, top and lane
# ----------------------------------------------------------------------------
# The top runs on the flat netlist at every corner in mode func, and at the
# fast corner in every mode, where it also sorts its hold chains and those
# of the lanes by clock relation and need. The lane runs alone at the fast
# corner in every mode under its own constraints. Sessions run two side by
# side. Point the inputs at a kept layout with CENSUS_TOP_RESULTS,
# CENSUS_LANE_RESULTS, the two SPEF files, CENSUS_SDC_DIR and
# CENSUS_LANE_VIEWS.
.PHONY: hold-census

CENSUS_DIR          ?= build/census$(SUFFIX)
CENSUS_STA          ?= sta
CENSUS_THREADS      := 4
CENSUS_SESSIONS     := 2
CENSUS_CORNERS      ?= slow fast
CENSUS_MODES        ?= func shift
CENSUS_TOP_RESULTS  ?= $(FLAT_TOP_RESULTS)
CENSUS_LANE_RESULTS ?= $(FLAT_LANE_RESULTS)
CENSUS_TOP_SPEF     ?= $(FLAT_TOP_SPEF)
CENSUS_LANE_SPEF    ?= $(FLAT_LANE_SPEF)
CENSUS_SDC_DIR      ?= $(HANDOFF_DIR)
CENSUS_LANE_VIEWS   ?= $(HANDOFF_LANE)
CENSUS_INPUTS        = PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) STA_LIB_DIR=$(abspath $(STA_LIBS)) \
                       LANE_COUNT=$(TOP_LANE_COUNT) \
                       TOP_NETLIST=$(abspath $(CENSUS_TOP_RESULTS))/6_final.v \
                       TOP_SPEF=$(abspath $(CENSUS_TOP_SPEF)) \
                       LANE_NETLIST=$(abspath $(CENSUS_LANE_RESULTS))/6_final.v \
                       LANE_SPEF=$(abspath $(CENSUS_LANE_SPEF))
CENSUS_TOP_SDCS      = $(foreach mode,func $(CENSUS_MODES),$(CENSUS_SDC_DIR)/string_match_unit$(SUFFIX).$(mode).sdc)

# Sessions as level:corner:mode, the long ones first
CENSUS_SESSION_LIST  = $(foreach corner,$(CENSUS_CORNERS),\
                         $(foreach mode,$(if $(filter fast,$(corner)),$(CENSUS_MODES),func),top:$(corner):$(mode))) \
                       $(foreach mode,$(CENSUS_MODES),lane:fast:$(mode))

hold-census: $(STA_LIBS)/copied $(CENSUS_TOP_SPEF) $(CENSUS_LANE_SPEF) $(sort $(CENSUS_TOP_SDCS))
	@mkdir -p $(CENSUS_DIR)
	@running=0; \
	for session in $(CENSUS_SESSION_LIST); do \
	  level=$${session%%:*}; corner=$$(echo $$session | cut -d: -f2); mode=$${session##*:}; \
	  log=$(CENSUS_DIR)/census_$${level}_$${corner}_$${mode}.log; \
	  script=scripts/hold_census.tcl; \
	  if [ $$level = lane ]; then script=scripts/lane_hold_census.tcl; fi; \
	  rm -f $$log.rc; \
	  ( start=$$(date +%s); \
	    $(CENSUS_INPUTS) REPORT_CORNER=$$corner CENSUS_MODE=$$mode \
	    CENSUS_SDC=$(abspath $(CENSUS_SDC_DIR))/string_match_unit$(SUFFIX).$$mode.sdc \
	    LANE_SDC=$(abspath $(FLAT_SDC_DIR))/$(LANE)$(SUFFIX).$$mode.sdc \
	    LANE_VIEW=$(abspath $(CENSUS_LANE_VIEWS))/$(LANE)_$$corner.lib \
	      $(CENSUS_STA) -no_init -threads $(CENSUS_THREADS) -exit $$script > $$log 2>&1; \
	    echo $$? > $$log.rc; \
	    echo "  $$(( $$(date +%s) - start )) s, $$log" ) & \
	  running=$$((running + 1)); \
	  if [ $$running -eq $(CENSUS_SESSIONS) ]; then wait; running=0; fi; \
	done; \
	wait; \
	sessions=0; failed=0; \
	for session in $(CENSUS_SESSION_LIST); do \
	  log=$(CENSUS_DIR)/census_$$(echo $$session | tr : _).log; \
	  rc=$$(cat $$log.rc 2>/dev/null || echo 1); \
	  $(call flat_verdict,CENSUS,$$log); \
	  sessions=$$((sessions + 1)); \
	done; \
	if [ $$failed -eq 0 ]; then echo "CENSUS PASS: $$sessions sessions"; \
	else echo "CENSUS FAIL: $$failed of $$sessions sessions"; exit 1; fi

# ----------------------------------------------------------------------------
# Lane hold budgets, flat against lane alone
# ----------------------------------------------------------------------------
# Hold slack from each lane input pin without the lane's own hold buffers,
# flat and with the lane alone under its own constraints, both grades, both
# modes, every corner. Each runs in a session of its own, two side by side,
# and the combiner proposes the minimum input delays of
# constraints/grades.toml [lane_hold].
# The target reads the kept layout and hand-off set as they stand and
# rebuilds none of them.
.PHONY: lane-hold-budgets

HOLD_BUDGET_DIR      ?= build/budget_hold
HOLD_BUDGET_THREADS  := 2
HOLD_BUDGET_SESSIONS := 2
HOLD_BUDGET_CORNERS  ?= slow typical fast
HOLD_BUDGET_MARGIN    = $(shell sed -n 's/^export ROUTED_HOLD_MARGIN *= *//p' flow/string_match_unit/config.mk)
HOLD_BUDGET_LANE      = PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) STA_LIB_DIR=$(abspath $(STA_LIBS)) \
                        LANE_NETLIST=$(abspath $(HANDOFF_LANE))/$(LANE).v \
                        LANE_SPEF=$(abspath $(HANDOFF_LANE))/$(LANE).spef

# The lane side reads the hand-off set's lane netlist and parasitics
lane-hold-budgets: handoff $(STA_LIBS)/copied
	@mkdir -p $(HOLD_BUDGET_DIR)
	@running=0; \
	for side in flat lane; do \
	  for grade in $(GRADES); do \
	    suffix=$$(test $$grade = $(MAIN_GRADE) || echo _$$grade); \
	    for mode in func shift; do \
	      for corner in $(HOLD_BUDGET_CORNERS); do \
	        log=$(HOLD_BUDGET_DIR)/hold_$${side}_$${grade}_$${mode}_$${corner}.log; \
	        rm -f $$log $$log.rc; \
	        if [ $$side = flat ]; then inputs="$(FLAT_INPUTS) \
	          FLAT_SDC=$(abspath $(HANDOFF_DIR))/string_match_unit$$suffix.$$mode.sdc"; \
	        else inputs="$(HOLD_BUDGET_LANE)"; fi; \
	        ( start=$$(date +%s); \
	          env $$inputs HOLD_SIDE=$$side HOLD_GRADE=$$grade HOLD_MODE=$$mode REPORT_CORNER=$$corner \
	          LANE_SDC=$(abspath $(FLAT_SDC_DIR))/$(LANE)$$suffix.$$mode.sdc \
	            $(call pnr_script_threads,scripts/derive_hold_budgets.tcl,$(HOLD_BUDGET_THREADS)) > $$log 2>&1; \
	          echo $$? > $$log.rc; \
	          echo "  $$(( $$(date +%s) - start )) s, $$log" ) & \
	        running=$$((running + 1)); \
	        if [ $$running -eq $(HOLD_BUDGET_SESSIONS) ]; then wait; running=0; fi; \
	      done; \
	    done; \
	  done; \
	done; \
	wait; \
	sessions=0; failed=0; \
	for log in $(HOLD_BUDGET_DIR)/hold_flat_*.log $(HOLD_BUDGET_DIR)/hold_lane_*.log; do \
	  rc=$$(cat $$log.rc 2>/dev/null || echo 1); \
	  $(call flat_verdict,HOLD BUDGET,$$log); \
	  sessions=$$((sessions + 1)); \
	done; \
	$(PYTHON) scripts/derive_hold_budgets.py --margin $(HOLD_BUDGET_MARGIN) --grades "$(GRADES)" \
	  --corners "$(HOLD_BUDGET_CORNERS)" $(HOLD_BUDGET_DIR)/hold_flat_*.log $(HOLD_BUDGET_DIR)/hold_lane_*.log \
	  || failed=$$((failed + 1)); \
	if [ $$failed -eq 0 ]; then echo "HOLD BUDGET PASS: $$sessions sessions"; \
	else echo "HOLD BUDGET FAIL: $$failed of $$sessions sessions and the combiner"; exit 1; fi

# ============================================================================
# Sign-off of every level
# ============================================================================
# Rebuilds both levels to GDS, runs the sign-off command on the lane and then
# the top (one whole run at a time: the top's levels check reads the lane's
# report), the hand-off set and its timing, then the project's own checks.
# Each step runs even when an earlier one failed, and the target fails if
# any did.
SIGNOFF_THREADS ?= 8
TOP_FINAL_DEF    = build/string_match_unit/results/asap7/string_match_unit/base/6_final.def

.PHONY: signoff signoff-lane signoff-top signoff-scripts images

signoff:
	@status=0; \
	$(MAKE) --no-print-directory THREADS=$(THREADS) lane-gds lane-views top-gds || status=1; \
	$(MAKE) --no-print-directory signoff-lane || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory handoff-sta || status=1; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; \
	exit $$status

signoff-lane:
	signoff run signoff/$(LANE)$(SUFFIX).toml -j $(SIGNOFF_THREADS)

signoff-top: lane-handoff-views
	signoff run signoff/string_match_unit$(SUFFIX).toml -j $(SIGNOFF_THREADS)

# The faster grade on the same build: both levels' sign-off under the
# grade's configurations, the hand-off timing against them, and flat timing
# and the clock report under the grade's constraints.
.PHONY: signoff-1133 signoff-grade
signoff-1133:
	@$(MAKE) --no-print-directory GRADE=1133 signoff-grade

signoff-grade:
	@status=0; \
	$(MAKE) --no-print-directory signoff-lane || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory handoff-sta || status=1; \
	for target in flat-timing clock-skew; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	$(PYTHON) scripts/check_vt_share.py $(LANE_RESULTS)/6_final.def || status=1; \
	$(PYTHON) scripts/check_vt_share.py $(TOP_FINAL_DEF) || status=1; \
	$(PYTHON) scripts/check_channels.py $(TOP_FINAL_DEF) --lef $(LANE_VIEWS)/$(LANE).lef || status=1; \
	exit $$status

signoff-scripts:
	@status=0; \
	for target in xcheck xcheck-netlist scan-lane scan-top flat-timing clock-skew; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	$(PYTHON) scripts/check_floorplan.py $(LANE) $(LANE_RESULTS)/6_final.def $(LANE_CONFIG) \
	  --platform $(PLATFORM_DIR) --only utilization,sram_orientation,pin_sides,pin_order,scan_chains,routing_layers || status=1; \
	$(PYTHON) scripts/check_vt_share.py $(LANE_RESULTS)/6_final.def || status=1; \
	$(PYTHON) scripts/check_vt_share.py $(TOP_FINAL_DEF) || status=1; \
	$(PYTHON) scripts/check_channels.py $(TOP_FINAL_DEF) --lef $(LANE_VIEWS)/$(LANE).lef || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Pictures for the documents
# ----------------------------------------------------------------------------
# Scaled copies of the layout pictures, committed under doc/images; they need
# ImageMagick's convert.
images: lane-final-image top-final-image top-clock-image
	@mkdir -p doc/images
	convert $(LANE_DIR)/$(LANE)_final.png -resize 480x doc/images/match_lane.png
	convert build/string_match_unit/string_match_unit_final.png -resize 1600x doc/images/string_match_unit.png
	convert build/string_match_unit/string_match_unit_clock.png -resize 1600x doc/images/string_match_unit_clock.png
