# ============================================================================
# clock_skew.tcl -- clock insertion and skew at the lane and the top
# ============================================================================

set level        $::env(SKEW_LEVEL)
set corner       $::env(REPORT_CORNER)
set session      "$level $corner"
set port_limit   30.0
set lane_limit   10.0

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set required     [dict create lane {LANE_NETLIST LANE_SPEF SKEW_SDC} \
                               top  {LANE_NETLIST LANE_SPEF TOP_NETLIST TOP_SPEF SKEW_SDC}]
if {![dict exists $required $level]} {
  puts "FAIL: SKEW_LEVEL is '$level', not lane or top"
  puts "SKEW FAIL $session: no such level"
  exit 1
}
set missing      {}
foreach name [concat PLATFORM_DIR [dict get $required $level]] {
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
  puts "SKEW FAIL $session: inputs missing"
  exit 1
}

# ----------------------------------------------------------------------------
# Netlists, parasitics and constraints
# ----------------------------------------------------------------------------
# Linked from Liberty alone, so the top keeps the lanes as hierarchy and
# each lane takes its parasitics under its instance.
set started      [clock seconds]
source [file join [file dirname [info script]] .. flow common read_corner.tcl]

read_verilog $::env(LANE_NETLIST)
if {$level eq "lane"} {
  link_design match_lane
  read_spef $::env(LANE_SPEF)
  set lanes {}
} else {
  read_verilog $::env(TOP_NETLIST)
  link_design string_match_unit
  set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == match_lane" *] {get_full_name $cell}]]
  if {[llength $lanes] != 8} {
    puts "FAIL: [llength $lanes] lane instances linked, 8 expected"
    puts "SKEW FAIL $session: lanes not linked"
    exit 1
  }
  read_spef $::env(TOP_SPEF)
  foreach lane $lanes {
    read_spef -path $lane $::env(LANE_SPEF)
  }
}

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
  puts "SKEW FAIL $session: parasitics incomplete"
  exit 1
}

set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]
puts "Level $level, corner $corner, read in [expr {[clock seconds] - $started}] s"

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------
# Arrival midway between early and late, which the derates split
proc arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread {values} {
  return [format "%6.1f (%6.1f %6.1f) %5d" [mean $values] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values] [llength $values]]
}

# The lane holding an instance, or "" for the top's own
proc owner {name} {
  foreach lane $::lanes {
    if {[string first "$lane/" $name] == 0} {
      return $lane
    }
  }
  return ""
}

# Register clock pins of the instances among a list of pins
proc register_clock_pins {pins} {
  set found [dict create]
  foreach cell [get_cells -quiet -of_objects $pins] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
      dict set found [get_full_name $pin] $pin
    }
  }
  return $found
}

# Edge-triggered registers of each clock with their arrivals; macros, whose
# clocks lead on purpose, are listed apart.
set sinks        [dict create]
set macro_clocks [dict create]
foreach clock {core_clk ring_clk} {
  if {![llength [get_clocks -quiet $clock]]} {
    continue
  }
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      dict set macro_clocks $clock $name [arrival $pin]
    } else {
      dict set sinks $clock $name [list [owner $name] [arrival $pin]]
    }
  }
}

# ============================================================================
# Insertion delay
# ============================================================================
puts "Insertion delay ($corner), ps: mean (min max) count"
dict for {clock registers} $sinks {
  set groups [dict create]
  dict for {name entry} $registers {
    lassign $entry lane time
    dict lappend groups [expr {$lane eq "" ? $level : "lanes"}] $time
  }
  dict for {group times} $groups {
    puts [format "  %-9s %-6s registers  %s" $clock $group [spread $times]]
  }
  if {[dict exists $macro_clocks $clock]} {
    puts [format "  %-9s %-6s banks      %s" $clock $level [spread [dict values [dict get $macro_clocks $clock]]]]
  }
}

# ----------------------------------------------------------------------------
# Insertion by branch of the top's distribution
# ----------------------------------------------------------------------------
if {$level eq "top"} {
  source [file join [file dirname [info script]] .. flow string_match_unit clock_groups.tcl]
  set branches [dict create]
  dict for {name entry} [dict get $sinks core_clk] {
    lassign $entry lane time
    if {$lane eq ""} {
      dict lappend branches [clock_branch $name] $time
    } else {
      dict lappend branches $lane $time
    }
  }
  puts "Insertion by branch ($corner), ps: mean (min max) count"
  foreach branch [lsort -dictionary [dict keys $branches]] {
    puts [format "  %-18s %s" $branch [spread [dict get $branches $branch]]]
  }
}

# ============================================================================
# Registers on port paths
# ============================================================================
# Against the mean arrival at the level's own registers of the same clock
set port_pins    [register_clock_pins [concat \
                   [get_fanout -from [all_inputs -no_clocks] -endpoints_only] \
                   [get_fanin -to [all_outputs] -startpoints_only]]]
set port_worst   0.0
set unmeasured   {}
puts "Port registers against the mean arrival ($corner), ps"
dict for {clock registers} $sinks {
  set own {}
  dict for {name entry} $registers {
    if {[lindex $entry 0] eq ""} {
      lappend own [lindex $entry 1]
    }
  }
  set center [mean $own]
  set offsets {}
  dict for {name pin} $port_pins {
    if {[dict exists $registers $name] && [lindex [dict get $registers $name] 0] eq ""} {
      lappend offsets [expr {[lindex [dict get $registers $name] 1] - $center}]
    }
  }
  if {![llength $offsets]} {
    lappend unmeasured "$clock port registers"
    continue
  }
  set low  [tcl::mathfunc::min {*}$offsets]
  set high [tcl::mathfunc::max {*}$offsets]
  set port_worst [expr {max($port_worst, abs($low), abs($high))}]
  puts [format "  %-9s mean %6.1f over %5d registers, %5d on port paths from %+6.1f to %+6.1f (limit %.0f)" \
    $clock $center [llength $own] [llength $offsets] $low $high $port_limit]
  puts [format "  %-9s port registers' mean %+6.1f from the mean, latest register %6.1f" \
    $clock [mean $offsets] [tcl::mathfunc::max {*}$own]]
}

# ============================================================================
# Lane boundary registers against the registers facing them
# ============================================================================
# For each lane pin, the lane's registers behind it and the registers on
# the far side, in the top or in the next lane. Scan ports are left out:
# each holds one chain link with its own hold margin.
set lane_worst   0.0
if {$level eq "top"} {
  set registers  [dict get $sinks core_clk]
  puts "Lane boundary ($corner), ps: arrivals as mean (min max) count, offset of the facing mean,"
  puts "worst pair joined through one lane pin, pins whose worst pair is over the limit"
  puts [format "  %-18s %6s %6s  %-28s %-28s %6s %6s %5s  %s" lane pin tree boundary facing offset worst over \
    "worst pin"]
  foreach lane $lanes {
    set escaped   [string map {[ \\[ ] \\]} $lane]
    set inside    [dict create]
    set outside   [dict create]
    set worst     0.0
    set worst_pin ""
    set over      0
    foreach pin [get_pins $escaped/*] {
      set name [file tail [get_full_name $pin]]
      if {[regexp {^(clk|scan_en|scan_in|scan_out)} $name]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        set far  [register_clock_pins [get_fanin -to $pin -startpoints_only]]
        set near [register_clock_pins [get_fanout -from $pin -endpoints_only]]
      } else {
        set far  [register_clock_pins [get_fanout -from $pin -endpoints_only]]
        set near [register_clock_pins [get_fanin -to $pin -startpoints_only]]
      }
      set near_times {}
      set far_times  {}
      foreach register [dict keys $near] {
        if {[dict exists $registers $register] && [lindex [dict get $registers $register] 0] eq $lane} {
          set time [lindex [dict get $registers $register] 1]
          dict set inside $register $time
          lappend near_times $time
        }
      }
      foreach register [dict keys $far] {
        if {[dict exists $registers $register] && [lindex [dict get $registers $register] 0] ne $lane} {
          set time [lindex [dict get $registers $register] 1]
          dict set outside $register $time
          lappend far_times $time
        }
      }
      if {![llength $near_times] || ![llength $far_times]} {
        continue
      }
      set pair [expr {max(abs([tcl::mathfunc::max {*}$far_times] - [tcl::mathfunc::min {*}$near_times]), \
                          abs([tcl::mathfunc::max {*}$near_times] - [tcl::mathfunc::min {*}$far_times]))}]
      if {$pair > $lane_limit} {
        incr over
      }
      if {$pair > $worst} {
        set worst     $pair
        set worst_pin $name
      }
    }
    if {![dict size $inside]} {
      lappend unmeasured "$lane boundary"
      continue
    }
    set pin_arrival [arrival [get_pins $escaped/clk]]
    set lane_worst  [expr {max($lane_worst, $worst)}]
    set boundary    [mean [dict values $inside]]
    puts [format "  %-18s %6.1f %6.1f  %-28s %-28s %+6.1f %6.1f %5d  %s" $lane $pin_arrival \
      [expr {$boundary - $pin_arrival}] [spread [dict values $inside]] [spread [dict values $outside]] \
      [expr {[mean [dict values $outside]] - $boundary}] $worst $over $worst_pin]
  }
}

# ============================================================================
# Verdict
# ============================================================================
set failed       $unmeasured
set summary      [format "port registers within %.1f ps of the mean (limit %.0f)" $port_worst $port_limit]
if {$port_worst > $port_limit} {
  lappend failed "port registers"
}
if {$level eq "top"} {
  append summary [format ", lane boundary pairs within %.1f ps (limit %.0f)" $lane_worst $lane_limit]
  if {$lane_worst > $lane_limit} {
    lappend failed "lane boundary"
  }
}
puts "Measured in [expr {[clock seconds] - $started}] s"

if {[llength $unmeasured]} {
  puts "FAIL: nothing measured for [join $unmeasured {, }]"
}
if {[llength $failed]} {
  puts "SKEW FAIL $session: $summary"
  exit 1
}
puts "SKEW PASS $session: $summary"
