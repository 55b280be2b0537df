# ============================================================================
# post_grt.tcl -- branch balance and timing repair on the global routes
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints on the present tree
# ----------------------------------------------------------------------------
# The saved constraints count the port budgets from the register that was
# at the mean arrival when the tree was built; read again, they take the
# register that is there now.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Branch heads against the lanes
# ----------------------------------------------------------------------------
# The global routes move each branch a few ps against the lanes; balance
# cells go in or come out before any repair reads the skew.
source [file join [file dirname [file normalize [info script]]] clock_heads.tcl]
balance_heads global_routing

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
repair_design_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

source $::env(PNR_HOOKS)
source [file join [file dirname [file dirname [file normalize [info script]]]] common hold_repair.tcl]

estimate_parasitics -global_routing
repair_setup_then_hold {} [list -max_buffer_percent 60 {*}[hold_missed_only]]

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
