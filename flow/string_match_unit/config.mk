# ============================================================================
# config.mk -- layout settings of the string-match unit top
# ============================================================================

TOP_FLOW_DIR                    := $(abspath $(dir $(DESIGN_CONFIG)))
COMMON_FLOW_DIR                 := $(abspath $(TOP_FLOW_DIR)/../common)
PROJECT_DIR                     := $(abspath $(TOP_FLOW_DIR)/../..)
TOP_BUILD_DIR                   ?= $(PROJECT_DIR)/build/string_match_unit
LANE_VIEW_DIR                   ?= $(PROJECT_DIR)/build/match_lane/views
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
# DFFHQx4 has no scan twin. Registers and clock buffers stay LVT.
override export DONT_USE_CELLS   = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* \
                                   DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL \
                                   SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL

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

export PDN_TCL                   = $(TOP_FLOW_DIR)/pdn.tcl

export POST_FLOORPLAN_TCL        = $(COMMON_FLOW_DIR)/scan_swap.tcl
export POST_PDN_TCL              = $(TOP_FLOW_DIR)/pins.tcl
export NORTH_PIN_ORDER           = $(TOP_BUILD_DIR)/north_pin_order.txt

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY             = 0.60

# The lanes' chains take scan ports 0 to 47; the top's own follow them.
export SCAN_CHAINS               = 24
export SCAN_PORT_OFFSET          = 48
export SCAN_MAX_LENGTH           = 600
export SCAN_PORT_BUFFER          = BUFx2_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL     = $(COMMON_FLOW_DIR)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER         = M2
export MIN_CLK_ROUTING_LAYER     = M4
export MAX_ROUTING_LAYER         = M7
