# ============================================================================
# post_grt_repair.tcl -- timing repair on the global routes
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints behind the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Repair of limits
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
repair_design_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup alone: the global routes read hold several ps short of the
# extraction, so hold is repaired after the detailed route. The other
# grades' port budgets are repaired to as well (grade_repair.tcl).
estimate_parasitics -global_routing
repair_timing_helper -setup
source [file join [file dirname [file normalize [info script]]] grade_repair.tcl]
repair_setup_other_grades $::env(LANE_SDC_FILE) $::env(LANE_GRADE_SDCS)

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# ----------------------------------------------------------------------------
# Guides of the final routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

report_worst_slack -max
report_worst_slack -min
report_tns
