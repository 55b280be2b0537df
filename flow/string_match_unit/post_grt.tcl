# ============================================================================
# post_grt.tcl -- lane clocks and timing repair on the global routes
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
# Lane clocks
# ----------------------------------------------------------------------------
# A lane whose registers come ahead of the top registers that face it gets
# delay cells ahead of its clock pin, one at a time while each brings it
# closer, before any repair reads the skew; the flow's own repair at this
# step is skipped for that. A late lane is left as it is and reported.
set ::single_corner 0
source [file join [file dirname [file normalize [info script]]] lane_clocks.tcl]
set view         $::env(LANE_VIEW_DIR)/match_lane_slow.lib
set block        [ord::get_db_block]

proc lane_offset {lane view} {
  estimate_parasitics -global_routing
  lassign [lane_clock $lane $view] pin tree drivers takers
  return [expr {[mean [concat $drivers $takers]] - $pin - $tree}]
}

foreach lane [lane_names] {
  set offset [lane_offset $lane $view]
  set count  0
  while {$offset > 0 && $count < 4} {
    set clock_pin [[$block findInst $lane] findITerm clk]
    set feed      [$clock_pin getNet]
    set name      [string map {. _ [ _ ] {}} $lane]_clock_delay
    set buffer    [insert_buffer -buffer_cell $::env(LANE_CLOCK_DELAY_CELL) -load_pins [get_pins $lane/clk] \
      -buffer_name $name -net_name ${name}_net]
    set delayed   [lane_offset $lane $view]
    if {abs($delayed) >= abs($offset)} {
      set cell [$block findInst [get_full_name $buffer]]
      set net  [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $feed
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      break
    }
    set_dont_touch $buffer
    set offset $delayed
    incr count
  }
  utl::info FLW 975 [format "%s: %d delay cells, registers facing it %+.1f ps from its own." $lane $count \
    [lane_offset $lane $view]]
}

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock.rpt

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
repair_design_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -max_buffer_percent 60 -hold_missed_only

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
