# ============================================================================
# stage_timing.tcl -- timing, clock balance and cells of a top stage
# ============================================================================

set flow_dir     [file dirname [file normalize [info script]]]
set corner       $::env(REPORT_CORNER)

# ----------------------------------------------------------------------------
# One corner, the lanes by their view of it
# ----------------------------------------------------------------------------
source [file join $flow_dir .. common read_corner.tcl]
read_liberty $::env(LANE_VIEW_DIR)/match_lane_$corner.lib

read_db $::env(STAGE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join $flow_dir estimates.tcl]
switch -glob -- $::env(STAGE_WIRES) {
  *.spef  { read_spef $::env(STAGE_WIRES) }
  default { estimate_parasitics -$::env(STAGE_WIRES) }
}

# Behind a built tree the constraints count the port budgets from the mean
# clock arrival, which needs the parasitics first.
set ::clock_tree_built $::env(STAGE_TREE)
read_sdc $::env(STAGE_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
puts "Corner: $corner"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 1

puts "Worst endpoints"
report_checks -path_delay max -group_path_count 25 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 25 -endpoint_path_count 1 -format end -digits 1

puts "Worst path to a lane and from a lane"
set lane_pins    [get_pins -of_objects [get_cells -filter "ref_name == match_lane"]]
report_checks -path_delay max -to $lane_pins -format end -group_path_count 5 -digits 1
report_checks -path_delay min -to $lane_pins -format end -group_path_count 5 -digits 1
report_checks -path_delay max -from $lane_pins -format end -group_path_count 5 -digits 1
report_checks -path_delay min -from $lane_pins -format end -group_path_count 5 -digits 1

if {$::clock_tree_built} {
  source [file join $flow_dir clock_balance.tcl]
}

# ----------------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------------
set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set counts       [dict create cells 0 flops 0 buffers 0 hold_buffers 0 inverters 0 taps 0 clock_gates 0 slvt 0]
set cell_area    0.0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  dict incr counts cells
  switch -regexp -- $name {
    {^(SDF|DFF)}  { dict incr counts flops }
    {^(BUF|HB)}   { dict incr counts buffers }
    {^INV}        { dict incr counts inverters }
    {^TAPCELL}    { dict incr counts taps }
    {^ICG}        { dict incr counts clock_gates }
  }
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
  if {[string match hold* [$inst getName]]} {
    dict incr counts hold_buffers
  }
}

set logic        [expr {[dict get $counts cells] - [dict get $counts taps]}]
puts [format "Cells:         %d (%d without taps)" [dict get $counts cells] $logic]
foreach kind {flops buffers hold_buffers inverters taps clock_gates} {
  puts [format "  %-12s %d" $kind [dict get $counts $kind]]
}
puts [format "  %-12s %d (%.1f%% of cells without taps)" slvt [dict get $counts slvt] \
  [expr {100.0 * [dict get $counts slvt] / $logic}]]
puts [format "Cell area:     %.1f um2" $cell_area]
