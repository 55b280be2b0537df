# ============================================================================
# lane_hold_census.tcl -- hold cells of the routed lane, alone
# ============================================================================

set corner       $::env(REPORT_CORNER)
set mode         [expr {[info exists ::env(CENSUS_MODE)] ? $::env(CENSUS_MODE) : "-"}]
set session      "lane $corner $mode"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set missing      {}
if {$mode ni {func shift}} {
  lappend missing "CENSUS_MODE is '$mode', not func or shift"
}
foreach name {PLATFORM_DIR LANE_NETLIST LANE_SPEF LANE_SDC} {
  if {![info exists ::env($name)]} {
    lappend missing "$name is not set"
  } elseif {$name eq "PLATFORM_DIR"} {
    if {![file isdirectory $::env($name)/lib/NLDM]} {
      lappend missing "$name: $::env($name) holds no libraries"
    }
  } elseif {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    lappend missing "$name: $::env($name) is missing or empty"
  }
}
if {[llength $missing]} {
  foreach reason $missing {
    puts "FAIL: $reason"
  }
  puts "CENSUS FAIL $session: inputs missing"
  exit 1
}

# ----------------------------------------------------------------------------
# Netlist, parasitics and constraints
# ----------------------------------------------------------------------------
set started      [clock seconds]
set script_dir   [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow common read_corner.tcl]
source [file join $script_dir hold_chains.tcl]

read_verilog $::env(LANE_NETLIST)
link_design match_lane
read_spef $::env(LANE_SPEF)

# A driver without parasitics is timed as an ideal wire. Only outputs that
# drive nothing, such as an unused carry of an adder cell, may go without.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated  {}
foreach line [split $annotation "\n"] {
  set pin [get_pins -quiet [string trim $line]]
  if {[llength $pin] && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] > 1} {
    lappend unannotated [get_full_name $pin]
  }
}
if {[llength $unannotated]} {
  puts "FAIL: [llength $unannotated] loaded drivers without parasitics, first [lrange $unannotated 0 9]"
  puts "CENSUS FAIL $session: parasitics incomplete"
  exit 1
}

set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]

# A register that the mode leaves untimed would show no hold path
source [file join $script_dir .. flow common check_clocked.tcl]
set untimed      [untimed_registers]
if {[llength $untimed]} {
  puts "FAIL: [llength $untimed] registers untimed in mode $mode, first [lrange $untimed 0 4]"
  puts "CENSUS FAIL $session: registers untimed"
  exit 1
}
puts "Registers timed: [llength [all_registers -edge_triggered -cells]]"
set hold_wns     [worst_slack -min]
puts [format "Lane alone, corner %s, mode %s, %s, read and timed in %d s, hold WNS %.1f ps" \
  $corner $mode [file tail $::env(LANE_SDC)] [expr {[clock seconds] - $started}] $hold_wns]

# ============================================================================
# Hold chains
# ============================================================================
set chain_prefix ""
set chain_lanes  {}
set lane_ports   [dict create]
foreach port [get_ports *] {
  dict set lane_ports [get_full_name $port] [get_property $port direction]
}

# The root is the lane's clock input buffer
set roots        {}
foreach pin [get_pins -quiet -of_objects [get_nets clk] -filter "direction == input"] {
  lappend roots [get_full_name [get_cells -of_objects $pin]]
}

set census_start [clock seconds]
set hold_cells   [hold_cells_under ""]
set masters      [dict create]
foreach cell $hold_cells {
  dict incr masters [get_property $cell ref_name]
}
set chains       [hold_chains $hold_cells]
set records      {}
foreach chain $chains {
  lassign $chain head members sinks
  lassign [lane_class $head $sinks] class kind
  set relation   [chain_relation [chain_pin [get_cells [chain_escape $head]] output] $roots]
  lappend records [list $class $relation [chain_margin $head $sinks] [llength $members] $kind]
}

puts ""
puts [format "Hold cells in the lane: %d instances named hold<N> in %d chains, of %d cells (%d s)" \
  [llength $hold_cells] [llength $chains] [llength [get_cells *]] [expr {[clock seconds] - $census_start}]]
foreach master [lsort [dict keys $masters]] {
  puts [format "  %-22s %7d" $master [dict get $masters $master]]
}
puts [format "  clock root: %s" [join $roots ", "]]

set census_ok    [chain_tables "Lane" $records $lane_class_names $mode]
set summed       0
foreach record $records {
  incr summed [lindex $record 3]
}
if {$summed != [llength $hold_cells]} {
  puts "FAIL: the chains hold $summed cells, [llength $hold_cells] hold cells"
  set census_ok 0
}

# ============================================================================
# Verdict
# ============================================================================
set summary      [format "%d hold cells in %d chains, %d needed in mode %s (%s), hold WNS %.1f ps" \
  [llength $hold_cells] [llength $chains] [needed_count $records] $mode [file tail $::env(LANE_SDC)] $hold_wns]
puts ""
puts "Measured in [expr {[clock seconds] - $started}] s"
if {!$census_ok} {
  puts "CENSUS FAIL $session: $summary"
  exit 1
}
puts "CENSUS PASS $session: $summary"
