# ============================================================================
# config.mk -- layout settings of the match lane partition
# ============================================================================

LANE_FLOW_DIR                   := $(abspath $(dir $(DESIGN_CONFIG)))
COMMON_FLOW_DIR                 := $(abspath $(LANE_FLOW_DIR)/../common)
PROJECT_DIR                     := $(abspath $(LANE_FLOW_DIR)/../..)
LANE_BUILD_DIR                  ?= $(PROJECT_DIR)/build/match_lane

# ----------------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------------
export DESIGN_NAME               = match_lane
export DESIGN_NICKNAME           = match_lane
export PLATFORM                  = asap7

export ASAP7_USE_VT              = LVT RVT SLVT
export CORNER                    = WC
export CORNERS                   = slow fast

# The platform sets its own list after this file; override keeps this one.
# DFFHQx4 has no scan twin. Registers stay LVT, as do the clock buffers, and
# the scan flops are free for sizing.
override export DONT_USE_CELLS   = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* \
                                   DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL \
                                   SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL

SRAM_NAME                        = fakeram7_64x256
export ADDITIONAL_LEFS           = $(PLATFORM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_LIBS           = $(PLATFORM_DIR)/lib/NLDM/$(SRAM_NAME).lib
export SLOW_LIB_FILES            = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES            = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis: the netlist comes from the project's own synthesis step
# ----------------------------------------------------------------------------
export SYNTH_NETLIST_FILES       = $(LANE_BUILD_DIR)/synth/match_lane.v
export VERILOG_FILES             = $(SYNTH_NETLIST_FILES)
export SDC_FILE                 ?= $(PROJECT_DIR)/constraints/match_lane.func.sdc

# SDC_FILE is gone by the clock tree step; the timing repair after the
# tree reads the constraints again under this name.
export LANE_SDC_FILE             = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Core 110.16 x 147.42 um: 54% utilization on the routed lane, with scan
# flops, taps, tree and hold buffers in. SRAM columns of 94.68 um with the
# gap between the macros, north region 26.46 um, south 26.28 um.
export DIE_AREA                  = 0 0 112.32 149.58
export CORE_AREA                 = 1.08 1.08 111.24 148.50

export LANE_NORTH_HEIGHT         = 26.46
export LANE_SRAM_GAP             = 1.08
export LANE_PIN_KEEPOUT          = 2.16
export LANE_HOLD_BAND            = 4.32
export LANE_REGION_DENSITY       = 0.5

export MACRO_PLACEMENT_TCL       = $(LANE_FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO          = $(LANE_PIN_KEEPOUT) 1.08
export MACRO_ROWS_HALO_X         = $(LANE_PIN_KEEPOUT)
export MACRO_ROWS_HALO_Y         = 1.08
export POST_MACRO_PLACE_TCL      = $(LANE_FLOW_DIR)/regions.tcl

export PDN_TCL                   = $(LANE_FLOW_DIR)/pdn.tcl

export POST_FLOORPLAN_TCL        = $(COMMON_FLOW_DIR)/scan_swap.tcl
export POST_PDN_TCL              = $(LANE_FLOW_DIR)/pins.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY             = 0.55

export SCAN_CHAINS               = 6
export SCAN_MAX_LENGTH           = 600
export SCAN_PORT_BUFFER          = BUFx2_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL     = $(COMMON_FLOW_DIR)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export CTS_BUF_LIST              = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING    = 1
export HOLD_DELAY_CELLS          = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R \
                                   HB4xp67_ASAP7_75t_R
export HOLD_SETUP_MARGIN         = 55
export SRAM_CLOCK_PIN            = clk
export SRAM_CLOCK_BUFFER         = BUFx4_ASAP7_75t_L
export SRAM_CLOCK_DEPTH          = 1
export PRE_CTS_TCL               = $(COMMON_FLOW_DIR)/sram_clock_detach.tcl
export POST_CTS_TCL              = $(COMMON_FLOW_DIR)/post_cts_repair.tcl

# The chains are ordered again along the built tree before the hold repair.
# A step to another leaf weighs as much as 50 um of wire for every level up
# to the buffer that both leaves share.
export SCAN_ORDER_TCL            = $(COMMON_FLOW_DIR)/scan_order.tcl
export SCAN_ORDER_LEVEL_COST     = 50

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export SKIP_INCREMENTAL_REPAIR   = 1
export POST_GLOBAL_ROUTE_TCL     = $(COMMON_FLOW_DIR)/post_grt_repair.tcl
# Hold is repaired once, on the extracted routes: the global routes read
# most ends several ps short of the extraction, and a repair there padded
# 900 ends that the routed lane meets without a cell (runs L12, L13).
export POST_DETAIL_ROUTE_TCL     = $(COMMON_FLOW_DIR)/post_route_repair.tcl
export ROUTED_SETUP_MARGIN       = 0
export ROUTED_HOLD_MARGIN        = 10

export MIN_ROUTING_LAYER         = M2
export MIN_CLK_ROUTING_LAYER     = M4
export MAX_ROUTING_LAYER         = M6
