# ============================================================================
# report_timing.tcl -- timing, cells and area of a saved stage
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set corner       $::env(REPORT_CORNER)
set lib_corner   [dict get {slow SS typical TT fast FF} $corner]

# ----------------------------------------------------------------------------
# One corner, as sign-off reads it
# ----------------------------------------------------------------------------
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach lib [glob -nocomplain $lib_dir/fakeram7_*.lib] {
  read_liberty $lib
}

read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
puts "Corner: $corner"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1

puts "Worst internal endpoints (registers and macro pins)"
report_checks -path_delay max -to [all_registers -data_pins] -group_path_count 10 -format end -digits 1
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins {*}[get_pins -quiet [$inst getName]/*]
  }
}
report_checks -path_delay max -to $macro_pins -group_path_count 5 -format end -digits 1

# ----------------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------------
set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set counts       [dict create total 0 flops 0 buffers 0 inverters 0 taps 0 ties 0 clock_gates 0 slvt 0]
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
}

set core         [$block getCoreArea]
set core_area    [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set logic        [expr {[dict get $counts total] - [dict get $counts taps]}]

puts [format "Cells:         %d (%d without taps)" [dict get $counts total] $logic]
foreach kind {flops buffers inverters taps ties clock_gates} {
  puts [format "  %-12s %d" $kind [dict get $counts $kind]]
}
puts [format "  %-12s %d (%.1f%% of cells without taps)" slvt [dict get $counts slvt] \
  [expr {100.0 * [dict get $counts slvt] / $logic}]]
puts [format "Cell area:     %.1f um2" $cell_area]
puts [format "Macro area:    %.1f um2" $macro_area]
puts [format "Core:          %.2f x %.2f um, %.1f um2" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
puts [format "Utilization:   %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
