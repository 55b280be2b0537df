# ============================================================================
# post_route_repair.tcl -- hold repair on the extracted routes
# ============================================================================

# The global routes foretell hold to a few ps only, so the repair there keeps
# a small margin and this one mends, on the extraction, the ends that still
# fall short. The stock detailed-route step sets no do-not-use list.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

source $::env(PNR_HOOKS)
set_dont_use $::env(DONT_USE_CELLS)
set delay_cells  [get_lib_cells $::env(HOLD_DELAY_CELLS)]
unset_dont_use $delay_cells
reserve_for_hold $delay_cells

repair_on_extraction $::env(ROUTED_SETUP_MARGIN) $::env(ROUTED_HOLD_MARGIN)

source [file join [file dirname [file normalize [info script]]] hold_repair.tcl]
report_hold_cells

report_worst_slack -max
report_worst_slack -min
report_tns
