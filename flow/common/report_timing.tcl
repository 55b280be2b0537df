# ============================================================================
# report_timing.tcl -- timing, cells and area of a saved stage
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set corner       $::env(REPORT_CORNER)

# ----------------------------------------------------------------------------
# One corner, as sign-off reads it
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] read_corner.tcl]

read_db $::env(STAGE_ODB)
source $platform_dir/setRC.tcl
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

puts "Worst internal endpoints (registers and macro pins)"
report_checks -path_delay max -to [all_registers -data_pins] -group_path_count 10 -format end -digits 1
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins {*}[get_pins -quiet [$inst getName]/*]
  }
}
report_checks -path_delay max -to $macro_pins -group_path_count 5 -format end -digits 1

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------
# Mean clock arrival at the registers that drive each SRAM's inputs, less
# the arrival at its clock pin; arrivals midway between early and late.
proc mid_arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

if {$::clock_tree_built} {
  puts "SRAM clock lead"
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        set clock_pin $pin
      } else {
        lappend inputs $pin
      }
    }
    set arrivals {}
    foreach pin [get_fanin -to $inputs -startpoints_only] {
      if {[get_property $pin is_register_clock]} {
        lappend arrivals [mid_arrival $pin]
      }
    }
    set drivers [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "  %-36s clock %6.1f  drivers %6.1f (%d)  lead %5.1f  slew %5.1f" [$inst getName] \
      [mid_arrival $clock_pin] $drivers [llength $arrivals] [expr {$drivers - [mid_arrival $clock_pin]}] \
      [get_property $clock_pin slew_max_rise]]
  }
}

# ----------------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------------
set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set counts       [dict create total 0 flops 0 buffers 0 hold_buffers 0 inverters 0 taps 0 ties 0 clock_gates 0 slvt 0]
set cell_area    0.0
set macro_area   0.0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set name   [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  dict incr counts total
  switch -regexp -- $name {
    {^(SDF|DFF)}  { dict incr counts flops }
    {^(BUF|HB)}   { dict incr counts buffers }
    {^INV}        { dict incr counts inverters }
    {^TAPCELL}    { dict incr counts taps }
    {^TIE}        { dict incr counts ties }
    {^ICG}        { dict incr counts clock_gates }
  }
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
  if {[string match hold* [$inst getName]]} {
    dict incr counts hold_buffers
  }
}

set core         [$block getCoreArea]
set core_area    [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set logic        [expr {[dict get $counts total] - [dict get $counts taps]}]

puts [format "Cells:         %d (%d without taps)" [dict get $counts total] $logic]
foreach kind {flops buffers hold_buffers inverters taps ties clock_gates} {
  puts [format "  %-12s %d" $kind [dict get $counts $kind]]
}
puts [format "  %-12s %d (%.1f%% of cells without taps)" slvt [dict get $counts slvt] \
  [expr {100.0 * [dict get $counts slvt] / $logic}]]
puts [format "Cell area:     %.1f um2" $cell_area]
puts [format "Macro area:    %.1f um2" $macro_area]
puts [format "Core:          %.2f x %.2f um, %.1f um2" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
puts [format "Utilization:   %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
