# ============================================================================
# config.mk -- layout settings of the string-match unit top
# ============================================================================

TOP_FLOW_DIR                    := $(abspath $(dir $(DESIGN_CONFIG)))
COMMON_FLOW_DIR                 := $(abspath $(TOP_FLOW_DIR)/../common)
PROJECT_DIR                     := $(abspath $(TOP_FLOW_DIR)/../..)
TOP_BUILD_DIR                   ?= $(PROJECT_DIR)/build/string_match_unit
export LANE_VIEW_DIR            ?= $(PROJECT_DIR)/build/match_lane/views
LANE_RESULTS_DIR                ?= $(PROJECT_DIR)/build/match_lane/results/asap7/match_lane/base

# ----------------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------------
export DESIGN_NAME               = string_match_unit
export DESIGN_NICKNAME           = string_match_unit
export PLATFORM                  = asap7

export ASAP7_USE_VT              = LVT RVT SLVT
export CORNER                    = WC
export CORNERS                   = slow fast

# The platform sets its own list after this file; override keeps this one.
# DFFHQx4 has no scan twin. Registers, clock gates and clock buffers stay
# LVT; the clock gates are free for the tree to size and copy.
override export DONT_USE_CELLS   = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* \
                                   DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL \
                                   SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL \
                                   ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL

LANE_LEF                         = $(LANE_VIEW_DIR)/match_lane.lef
LANE_SLOW_LIB                    = $(LANE_VIEW_DIR)/match_lane_slow.lib
LANE_FAST_LIB                    = $(LANE_VIEW_DIR)/match_lane_fast.lib
LANE_GDS                         = $(LANE_RESULTS_DIR)/6_final.gds

export ADDITIONAL_LEFS           = $(LANE_LEF)
export ADDITIONAL_LIBS           = $(LANE_SLOW_LIB)
export ADDITIONAL_GDS            = $(LANE_GDS)
export SLOW_LIB_FILES            = $(WC_NLDM_LIB_FILES) $(LANE_SLOW_LIB)
export FAST_LIB_FILES            = $(BC_NLDM_LIB_FILES) $(LANE_FAST_LIB)

# ----------------------------------------------------------------------------
# Synthesis: the netlist comes from the project's own synthesis step
# ----------------------------------------------------------------------------
export SYNTH_NETLIST_FILES       = $(TOP_BUILD_DIR)/synth/string_match_unit.v
export VERILOG_FILES             = $(SYNTH_NETLIST_FILES)
export SDC_FILE                 ?= $(PROJECT_DIR)/constraints/string_match_unit.func.sdc

# SDC_FILE is gone by the clock tree step; the timing repair after the
# tree reads the constraints again under this name.
export TOP_SDC_FILE              = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Die of the first plan, 4.5:1. The lane row hangs from the north strip; the
# south band takes the rest of the height.
export DIE_AREA                  = 0 0 992 220
export CORE_AREA                 = 1.08 1.08 990.92 218.92

export LANE_COUNT                = 8
export LANE_CHANNEL              = 8.0
export LANE_CHANNEL_MAX          = 12.0

# The strip holds the load register and the result queue, at about half of
# its rows after global placement.
export NORTH_STRIP_HEIGHT        = 12.0

# The row halo is over half a channel, so that no row is left in one.
export FOOTPRINT_TCL             = $(TOP_FLOW_DIR)/lanes.tcl
export MACRO_ROWS_HALO_X         = 4.32
export MACRO_ROWS_HALO_Y         = 0.54

# The class table drives 136 pins along the south edge of every lane. The
# lane budgets place it at the centre of the south band; left to itself it
# follows the ring's shadow west, and the far lane's pins missed by 70 ps.
export POST_MACRO_PLACE_TCL      = $(TOP_FLOW_DIR)/regions.tcl
export TABLE_REGION_WIDTH        = 80.0
export TABLE_REGION_HEIGHT       = 24.0
export TABLE_REGION_GAP          = 12.0

export PDN_TCL                   = $(TOP_FLOW_DIR)/pdn.tcl

export POST_FLOORPLAN_TCL        = $(COMMON_FLOW_DIR)/scan_swap.tcl
export POST_PDN_TCL              = $(TOP_FLOW_DIR)/pins.tcl
export NORTH_PIN_ORDER           = $(TOP_BUILD_DIR)/north_pin_order.txt

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# 0.50 spreads the sequencer and the class table under the lanes' south
# pins, where global routing ran full at 0.60.
export PLACE_DENSITY             = 0.50
export PRE_GLOBAL_PLACE_TCL      = $(TOP_FLOW_DIR)/estimates.tcl

# The lanes' chains take scan ports 0 to 47; the top's own follow them,
# the ring domain's first. No chain ends on a synchronizer's first stage.
export SCAN_CHAINS               = 24
export SCAN_PORT_OFFSET          = 48
export SCAN_MAX_LENGTH           = 600
export SCAN_PORT_BUFFER          = BUFx2_ASAP7_75t_L
export SCAN_NO_TAIL              = *stage1_q*
export POST_GLOBAL_PLACE_TCL     = $(TOP_FLOW_DIR)/scan_chains.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# core_clk is distributed by a fixed trunk of three levels along the foot
# of the south band to a tap under each lane's clock pin; each tap drives
# its lane and two riser drivers, whose risers on M7 feed the lane's strip
# slice (free and gated registers apart) and the south band registers that
# face the lane. A centre branch from the root takes the queue, sequencer,
# class table and the strip's centre registers. The tree builder grows only
# the local trees below the branch heads and behind the strip's gates.
export PRE_CTS_TCL               = $(TOP_FLOW_DIR)/clock_distribution.tcl
export CLOCK_ROOT_CELL           = BUFx16f_ASAP7_75t_L
export CLOCK_TRUNK_CELL          = BUFx16f_ASAP7_75t_L
export CLOCK_TAP_CELL            = BUFx16f_ASAP7_75t_L
export CLOCK_DRIVER_CELL         = BUFx16f_ASAP7_75t_L
export CLOCK_HEAD_CELL           = BUFx8_ASAP7_75t_L
export CLOCK_TRUNK_HEIGHT        = 6.0
export CLOCK_TAP_DEPTH           = 3.0
export CLOCK_TRUNK_SPAN          = 125.0

# Balance cells ahead of each branch head bring its registers to its lane's
# boundary registers (tap plus the lane's own tree); branches of the centre
# aim at the lanes' mean. The lane's view gives its latest register
# (max_clock_tree_path); its 707 boundary registers come 14.6 ps earlier on
# run L18 (17 ps on run L7; make clock-skew, slow). The centre's balance
# chain runs about 29 ps early of the mean at the fast corner when it meets
# the mean at the slow one (run T34), so the centre aims 8 ps late there to
# keep its port registers within 30 ps of the mean at every corner.
# CLOCK_CHAIN_STEP is the first guess of a balance cell's delay, measured
# after each round.
export CLOCK_LANE_LEAD           = 14.6
export CLOCK_CENTRE_LAG          = 8.0
export CLOCK_CHAIN_CELL          = BUFx4_ASAP7_75t_L
export CLOCK_CHAIN_STEP          = 15.0
export CLOCK_CHAIN_MAX           = 24
export CLOCK_BALANCE_ROUNDS      = 4
export CLOCK_TRIM_CELLS          = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
                                   BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L

export CTS_ARGS                  = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
                                   -max_skew 10
export SKIP_CTS_REPAIR_TIMING    = 1

# A small hold margin, since global routing and the routed repair check hold
# again; setup keeps 15 ps for what extraction adds to the global routes.
export HOLD_SLACK_MARGIN         = 5
export HOLD_DELAY_CELLS          = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R \
                                   HB4xp67_ASAP7_75t_R
export HOLD_SETUP_MARGIN         = 55
export SETUP_SLACK_MARGIN        = 15
export POST_CTS_TCL              = $(TOP_FLOW_DIR)/post_cts.tcl
export PORT_BUFFER_CELL          = BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export SKIP_INCREMENTAL_REPAIR   = 1
export PRE_GLOBAL_ROUTE_TCL      = $(TOP_FLOW_DIR)/estimates.tcl
export POST_GLOBAL_ROUTE_TCL     = $(TOP_FLOW_DIR)/post_grt.tcl
export POST_DETAIL_ROUTE_TCL     = $(TOP_FLOW_DIR)/post_route.tcl
# Sign-off of run T16 read the class table path to lane 0 19 ps slower and
# lane 6's result into the strip 2 ps shorter than the routed repair did
# (setup -3.7 ps, hold -1.2 ps), so the repair aims 25 ps clear of setup.
# Flat timing of run T31 read the delay cells' ends 6 ps below the routed
# repair's 8 ps of hold, so the repair aims 12 ps clear of hold.
export ROUTED_SETUP_MARGIN       = 25
export ROUTED_HOLD_MARGIN        = 12

export MIN_ROUTING_LAYER         = M2
export MIN_CLK_ROUTING_LAYER     = M4
export MAX_ROUTING_LAYER         = M7
