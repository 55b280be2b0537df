# ============================================================================
# derive_hold_budgets.tcl -- hold slack of the lane inputs, flat or alone
# ============================================================================

set side         $::env(HOLD_SIDE)
set grade        $::env(HOLD_GRADE)
set mode         $::env(HOLD_MODE)
set corner       $::env(REPORT_CORNER)
set session      "$side $grade $mode $corner"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set required     [dict create flat {TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF FLAT_SDC LANE_SDC} \
                               lane {LANE_NETLIST LANE_SPEF LANE_SDC}]
if {![dict exists $required $side]} {
  puts "FAIL: HOLD_SIDE is '$side', not flat or lane"
  puts "HOLD BUDGET FAIL $session: no such side"
  exit 1
}
set missing      {}
foreach name [concat PLATFORM_DIR [dict get $required $side]] {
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
  puts "HOLD BUDGET FAIL $session: inputs missing"
  exit 1
}
puts "Session side $side, grade $grade, mode $mode, corner $corner"

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
# Linked from Liberty alone, as in flat timing, so that each lane keeps the
# hierarchy that read_spef -path needs.
set started      [clock seconds]
source [file join [file dirname [info script]] .. flow common read_corner.tcl]

read_verilog $::env(LANE_NETLIST)
if {$side eq "lane"} {
  link_design match_lane
  read_spef $::env(LANE_SPEF)
  set lanes      [list match_lane ""]
} else {
  read_verilog $::env(TOP_NETLIST)
  link_design string_match_unit
  set lanes      {}
  foreach cell [get_cells -filter "ref_name == match_lane" *] {
    lappend lanes [get_full_name $cell] "[get_full_name $cell]/"
  }
  set lanes      [lsort -dictionary -stride 2 $lanes]
  if {[llength $lanes] != 16} {
    puts "FAIL: [expr {[llength $lanes] / 2}] lane instances linked, 8 expected"
    puts "HOLD BUDGET FAIL $session: lanes not linked"
    exit 1
  }
  read_spef $::env(TOP_SPEF)
  foreach {lane prefix} $lanes {
    read_spef -path $lane $::env(LANE_SPEF)
  }
}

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
  puts "HOLD BUDGET FAIL $session: parasitics incomplete"
  exit 1
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Lane alone: the lane's own constraints, whose input delays count from the
# register nearest the mean clock arrival of the routed tree. Without the
# tree flag they fall back to the ideal clock, so the reference is checked.
set ::clock_tree_built 1
if {$side eq "lane"} {
  read_sdc $::env(LANE_SDC)
  set_propagated_clock [all_clocks]
  set reference  [at_mean_arrival core_clk]
  if {[lsearch -exact $reference -reference_pin] < 0} {
    puts "FAIL: the lane's input delays have no reference register"
    puts "HOLD BUDGET FAIL $session: no mean clock arrival"
    exit 1
  }
  puts "Input delays from [get_full_name [lindex $reference end]]"
} else {
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]

  set channel      [open $::env(LANE_SDC)]
  set bank_derates 0
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
      eval $line
      incr bank_derates
    }
  }
  close $channel
  if {$bank_derates == 0} {
    puts "FAIL: $::env(LANE_SDC) sets no derate on the banks"
    puts "HOLD BUDGET FAIL $session: bank derate missing"
    exit 1
  }
}

# The launch clock takes the early derate only below the point where it
# parts from the capturing lane's clock, so pessimism removal must be on.
set sta_crpr_enabled 1
set sta_crpr_mode    same_pin

# A register that the mode leaves untimed would show no hold path
source [file join [file dirname [info script]] .. flow common check_clocked.tcl]
set untimed      [untimed_registers]
if {[llength $untimed]} {
  puts "FAIL: [llength $untimed] registers untimed in mode $mode, first [lrange $untimed 0 4]"
  puts "HOLD BUDGET FAIL $session: registers untimed"
  exit 1
}
puts "Registers timed: [llength [all_registers -edge_triggered -cells]]"
puts "Read and linked in [expr {[clock seconds] - $started}] s, pessimism removal $sta_crpr_mode"

# ============================================================================
# Hold paths from each lane input pin
# ============================================================================
set groups       [dict create \
  command        {rd_* ld_* push_* drain_*} \
  hold           {hold} \
  rst            {rst} \
  wr_data        {wr_data*} \
  class_table    {class_table*} \
  carry_in       {carry_in*} \
  scan_in        {scan_in*}]

proc input_pins {prefix patterns} {
  set pins       {}
  foreach pattern $patterns {
    if {$prefix eq ""} {
      lappend pins {*}[get_ports -quiet $pattern]
    } else {
      set escaped [string map {[ \\[ ] \\]} $prefix]
      lappend pins {*}[get_pins -quiet -filter "direction == input" $escaped$pattern]
    }
  }
  return $pins
}

# An endpoint inside the lane: under its instance when flat, any register
# or gate rather than an output port when alone
proc in_lane {prefix end kind} {
  if {$prefix eq ""} {
    return [expr {![string match "output port*" $kind]}]
  }
  return [expr {[string first $prefix $end] == 0}]
}

# One path to each endpoint reached from the pin, with its slack and the
# delay of the lane's hold buffers on it. A buffer counts from its input to
# the pin after its output, which takes in its cell and its output wire. The
# paths are read from the timer's report, since the points of path objects
# from a long enumeration can come back empty.
proc traced_paths {prefix pin} {
  with_output_to_variable text {
    report_checks -path_delay min -through $pin -group_path_count 1000000 -endpoint_path_count 1 \
      -fields {input_pins} -digits 3
  }
  set traced     {}
  set rows       {}
  set arrival    1
  foreach line [split $text "\n"] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      set rows    {}
      set arrival 1
    } elseif {[regexp {^Endpoint: (\S+)\s*\(?([^)]*)} $line -> end kind]} {
    } elseif {[regexp {^\s*(-?[\d.]+)\s+data arrival time} $line]} {
      set arrival 0
    } elseif {$arrival && [regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+[v^]\s+(\S+)} $line -> time point]} {
      lappend rows [list $point $time]
    } elseif {[regexp {^\s*(-?[\d.]+)\s+slack \(} $line -> slack]} {
      if {![in_lane $prefix $end $kind]} {
        continue
      }
      set delay   0.0
      set buffers 0
      for {set index 0} {$index < [llength $rows] - 2} {incr index} {
        set point [lindex $rows $index 0]
        if {[string equal -length [string length $prefix] $prefix $point]
            && [regexp {^hold\d+/A$} [string range $point [string length $prefix] end]]} {
          set delay [expr {$delay + [lindex $rows [expr {$index + 2}] 1] - [lindex $rows $index 1]}]
          incr buffers
        }
      }
      lappend traced [list [string range $end [string length $prefix] end] $slack $delay $buffers $start]
    }
  }
  return $traced
}

set failures     {}
set pin_count    0
set path_count   0
puts "Paths from each lane input pin, one to each endpoint in the lane (ps)"
puts [format "%-5s %-18s %-12s %-18s %-44s %9s %9s %9s %3s  %s" "" lane group pin endpoint \
  slack buffers without "" startpoint]
foreach {lane prefix} $lanes {
  foreach {group patterns} $groups {
    set pins [input_pins $prefix $patterns]
    if {![llength $pins]} {
      lappend failures "$lane $group: no input pins"
      continue
    }
    foreach pin $pins {
      set name    [string range [get_full_name $pin] [string length $prefix] end]
      set paths   [traced_paths $prefix $pin]
      incr pin_count
      if {![llength $paths]} {
        lappend failures "$lane $name: no hold path to an endpoint in the lane"
        continue
      }
      foreach path $paths {
        lassign $path end slack delay buffers start
        puts [format "PATH  %-18s %-12s %-18s %-44s %9.3f %9.3f %9.3f %3d  %s" $lane $group $name $end \
          $slack $delay [expr {$slack - $delay}] $buffers $start]
        incr path_count
      }
    }
  }
}
puts "Paths enumerated in [expr {[clock seconds] - $started}] s: $path_count paths from $pin_count pins"

# ----------------------------------------------------------------------------
# Check against the graph with the buffers at zero
# ----------------------------------------------------------------------------
# One path an endpoint need not hold the least slack without buffers. With
# the cell and output wire of every lane hold buffer set to zero, the timer
# finds the least over all paths from the pin. Flat, this also zeroes the
# buffers of a sending lane on a carry_in path, which can only lower the
# figure.
set zeroed       0
foreach {lane prefix} $lanes {
  foreach cell [get_cells -quiet [string map {[ \\[ ] \\]} $prefix]hold*] {
    if {![regexp {^hold\d+$} [string range [get_full_name $cell] [string length $prefix] end]]} {
      continue
    }
    set input  [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set_assigned_delay -cell -from $input -to $output 0
    set loads  [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {[llength $loads]} {
      set_assigned_delay -net -from $output -to $loads 0
    }
    incr zeroed
  }
}
puts "Hold buffers set to zero: $zeroed"
if {$zeroed == 0} {
  lappend failures "no lane hold buffers found"
}

foreach {lane prefix} $lanes {
  foreach {group patterns} $groups {
    foreach pin [input_pins $prefix $patterns] {
      set name    [string range [get_full_name $pin] [string length $prefix] end]
      set found   0
      foreach path [find_timing_paths -path_delay min -through $pin -group_path_count 20 -endpoint_path_count 1] {
        set end   [get_full_name [get_property $path endpoint]]
        set kind  [expr {[string first / $end] < 0 ? "output port" : "pin"}]
        if {[in_lane $prefix $end $kind]} {
          puts [format "GRAPH %-18s %-12s %-18s %-44s %9.3f" $lane $group $name \
            [string range $end [string length $prefix] end] [get_property $path slack]]
          set found 1
          break
        }
      }
      if {!$found} {
        lappend failures "$lane $name: no path with the buffers at zero"
      }
    }
  }
}

# ============================================================================
# Verdict
# ============================================================================
puts "Timed in [expr {[clock seconds] - $started}] s"
foreach reason $failures {
  puts "FAIL: $reason"
}
if {[llength $failures]} {
  puts "HOLD BUDGET FAIL $session: [llength $failures] failures"
  exit 1
}
puts "HOLD BUDGET PASS $session: $pin_count pins, $path_count paths, $zeroed hold buffers"
