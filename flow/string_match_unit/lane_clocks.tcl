# ============================================================================
# lane_clocks.tcl -- lane clock arrivals against the registers facing them
# ============================================================================

# Arrival midway between early and late, which the derates split; with
# several corners loaded, the slow corner's late arrival
proc clock_arrival {pin} {
  if {$::single_corner} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  return [get_property $pin arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Rising max_clock_tree_path of a view's clock pin, by the pin's slew
proc view_insertion {lib_file slew} {
  set channel [open $lib_file]
  set text    [read $channel]
  close $channel
  set arc     [string first "timing_type : max_clock_tree_path;" $text]
  if {$arc < 0} {
    utl::error FLW 980 "$lib_file has no max_clock_tree_path."
  }
  regexp -start $arc {cell_rise\((\w+)\)[^"]*values\("([^"]+)"} $text -> template values
  set table   [string first "lu_table_template($template)" $text]
  regexp -start $table {index_1\("([^"]+)"} $text -> slews
  set slews   [split $slews ,]
  set values  [split $values ,]
  set last    [expr {[llength $slews] - 2}]
  for {set index 0} {$index < $last && $slew > [lindex $slews [expr {$index + 1}]]} {incr index} {}
  set low     [lindex $slews $index]
  set high    [lindex $slews [expr {$index + 1}]]
  set share   [expr {($slew - $low) / ($high - $low)}]
  return [expr {[lindex $values $index] + $share * ([lindex $values [expr {$index + 1}]] - [lindex $values $index])}]
}

# Clock pins of the registers among a list of start or end points
proc register_clock_pins {pins} {
  set clocks [dict create]
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "match_lane"} {
      continue
    }
    foreach clock [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
      dict set clocks [get_full_name $clock] $clock
    }
  }
  return [dict values $clocks]
}

proc lane_names {} {
  return [lsort -dictionary [lmap cell [get_cells -filter "ref_name == match_lane"] {get_full_name $cell}]]
}

# One lane: its pin arrival, its own tree, and the arrivals at the top
# registers that drive its inputs and that take its outputs. The view's
# tree is derated as the top's is when a single late arrival is read.
proc lane_clock {lane view} {
  set clock_pin [get_pins $lane/clk]
  set tree      [view_insertion $view [get_property $clock_pin slew_max_rise]]
  if {!$::single_corner} {
    set tree [expr {1.05 * $tree}]
  }

  set inputs    {}
  foreach pin [get_pins -of_objects [get_cells $lane] -filter "direction == input"] {
    if {![regexp {/(clk|scan_in\[\d+\]|scan_en)$} [get_full_name $pin]]} {
      lappend inputs $pin
    }
  }
  set outputs   {}
  foreach pin [get_pins -of_objects [get_cells $lane] -filter "direction == output"] {
    if {![regexp {/scan_out\[\d+\]$} [get_full_name $pin]]} {
      lappend outputs $pin
    }
  }
  set drivers   [lmap pin [register_clock_pins [get_fanin -to $inputs -startpoints_only]] {clock_arrival $pin}]
  set takers    [lmap pin [register_clock_pins [get_fanout -from $outputs -endpoints_only]] {clock_arrival $pin}]
  return [list [clock_arrival $clock_pin] $tree $drivers $takers]
}
