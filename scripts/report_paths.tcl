# ============================================================================
# report_paths.tcl -- planned critical paths of the top at one stage
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set corner       $::env(REPORT_CORNER)

set flow_dir     [file join [file dirname [file normalize [info script]]] .. flow]
source [file join $flow_dir common read_corner.tcl]
read_liberty $::env(LANE_VIEW_DIR)/match_lane_$corner.lib

read_db $::env(STAGE_ODB)
source $platform_dir/setRC.tcl
source [file join $flow_dir string_match_unit estimates.tcl]
switch -glob -- $::env(STAGE_WIRES) {
  *.spef  { read_spef $::env(STAGE_WIRES) }
  default { estimate_parasitics -$::env(STAGE_WIRES) }
}

set ::clock_tree_built $::env(STAGE_TREE)
read_sdc $::env(STAGE_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

proc report_group {title args} {
  puts "== $title"
  report_checks -path_delay max -fields {fanout capacitance} -digits 1 {*}$args
}

# ----------------------------------------------------------------------------
# Carry between lanes and the running state
# ----------------------------------------------------------------------------
report_group "carry-in of lane 0 (running state)" -to [get_pins g_lane[0].u_lane/carry_in*]
report_group "carry-in of lane 7 (end state of lane 6)" -to [get_pins g_lane[7].u_lane/carry_in*]
report_group "running state from the end state of lane 7" -from [get_pins g_lane[7].u_lane/end_state*]

# ----------------------------------------------------------------------------
# Output queue
# ----------------------------------------------------------------------------
report_group "result_ready to the read pointers and valid flag" -from [get_ports result_ready]
report_group "read pointer to result_data" -to [get_ports result_data*]

# ----------------------------------------------------------------------------
# Class operands
# ----------------------------------------------------------------------------
report_group "class table to lane 0" -to [get_pins g_lane[0].u_lane/class_table*]
report_group "class table to lane 7" -to [get_pins g_lane[7].u_lane/class_table*]
