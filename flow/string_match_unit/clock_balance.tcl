# ============================================================================
# clock_balance.tcl -- lane clocks against the top registers that face them
# ============================================================================

set ::single_corner 1
source [file join [file dirname [file normalize [info script]]] lane_clocks.tcl]

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# A lane's registers are clocked at its pin's arrival plus its own tree,
# which its view gives as max_clock_tree_path. The top registers that drive
# its inputs and take its outputs should be clocked within 10 ps of that.
set view         $::env(LANE_VIEW_DIR)/match_lane_$::env(REPORT_CORNER).lib

puts "Lane clock balance ($::env(REPORT_CORNER)), ps"
puts [format "  %-18s %6s %6s %6s  %-27s %-27s %6s %6s" lane pin tree lane \
  "drivers mean (min max) n" "takers mean (min max) n" offset worst]
set worst_all  0.0
set offset_all 0.0
foreach lane [lane_names] {
  lassign [lane_clock $lane $view] pin tree drivers takers
  set internal [expr {$pin + $tree}]
  set facing   [concat $drivers $takers]
  set offset   [expr {[mean $facing] - $internal}]
  set worst    0.0
  foreach arrival $facing {
    set worst [expr {max($worst, abs($arrival - $internal))}]
  }
  set columns  {}
  foreach group [list $drivers $takers] {
    lappend columns [format "%6.1f (%6.1f %6.1f) %4d" [mean $group] \
      [tcl::mathfunc::min {*}$group] [tcl::mathfunc::max {*}$group] [llength $group]]
  }
  set worst_all  [expr {max($worst_all, $worst)}]
  set offset_all [expr {max($offset_all, abs($offset))}]
  puts [format "  %-18s %6.1f %6.1f %6.1f  %-27s %-27s %+6.1f %6.1f" $lane $pin $tree $internal \
    {*}$columns $offset $worst]
}
puts [format "Lane balance: facing registers' mean at most %.1f ps and each at most %.1f ps from their lane's registers (aim 10)" \
  $offset_all $worst_all]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Registers on port paths against the mean arrival at the clock's registers
foreach clock {core_clk ring_clk} {
  set registers [dict create]
  foreach cell [all_registers -clock $clock -cells] {
    if {[get_property $cell ref_name] eq "match_lane"} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
      dict set registers [get_full_name $pin] [clock_arrival $pin]
    }
  }
  set center    [mean [dict values $registers]]
  set spread    {}
  foreach pin [register_clock_pins [concat \
      [get_fanout -from [all_inputs -no_clocks] -endpoints_only] \
      [get_fanin -to [all_outputs] -startpoints_only]]] {
    if {[dict exists $registers [get_full_name $pin]]} {
      lappend spread [expr {[dict get $registers [get_full_name $pin]] - $center}]
    }
  }
  puts [format "Port registers of %s: %d, mean arrival of all %.1f ps, from %+.1f to %+.1f ps of it (limit 30)" \
    $clock [llength $spread] $center [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
}
