# ============================================================================
# post_route.tcl -- timing repair on the extracted routes
# ============================================================================

# Extraction still moves a few port paths and lane results by 5 to 10 ps
# against the global routes. The repair reads the committed constraints on
# the present tree, with the shift paths free as before, and routes again
# only what it changes.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)

# The stock detailed-route step sets no do-not-use list, so the repair
# below would take any barred cell freely. The delay cells are kept for its
# hold repair, under the same setup margin as before the route.
source $::env(PNR_HOOKS)
set_dont_use $::env(DONT_USE_CELLS)
set delay_cells  [get_lib_cells $::env(HOLD_DELAY_CELLS)]
unset_dont_use $delay_cells
reserve_for_hold $delay_cells
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Branch heads against the lanes, on the extracted routes
# ----------------------------------------------------------------------------
# The routed trunk, risers and local trees come 15 to 40 ps later than the
# global routes foretold, the gated trees the most, so the balance cells are
# set once more on the extraction, and their nets routed again.
source [file join [file dirname [file normalize [info script]]] clock_heads.tcl]
balance_heads routed

# The port budgets count from the register now at the mean arrival
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# As before the route, hold cells go only where hold is missed. Rounds are
# made for any gain, since the ends that miss do so by a few ps at most.
repair_on_extraction $::env(ROUTED_SETUP_MARGIN) $::env(ROUTED_HOLD_MARGIN) 1

report_worst_slack -max
report_worst_slack -min
report_tns
