# ============================================================================
# flat_timing.tcl -- routed top and lanes timed as one netlist
# ============================================================================

set mode         $::env(FLAT_MODE)
set corner       $::env(REPORT_CORNER)
set session      "$mode $corner"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set missing      {}
foreach name {PLATFORM_DIR TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF FLAT_SDC LANE_SDC} {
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
  puts "FLAT FAIL $session: inputs missing"
  exit 1
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
# No LEF is read, so the design is linked from Liberty and keeps its
# hierarchy, which read_spef -path needs to place each lane's parasitics.
set started      [clock seconds]
source [file join [file dirname [info script]] .. flow common read_corner.tcl]

read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design string_match_unit

set lanes        [lsort -dictionary [lmap cell [get_cells -filter "ref_name == match_lane" *] {get_full_name $cell}]]
if {[llength $lanes] != 8} {
  puts "FAIL: [llength $lanes] lane instances linked, 8 expected"
  puts "FLAT FAIL $session: lanes not linked"
  exit 1
}

read_spef $::env(TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(LANE_SPEF)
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
  puts "FLAT FAIL $session: parasitics incomplete"
  exit 1
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The top's hand-off constraints, whose port budgets count from the top
# register that they name, as in the top's sign-off
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The banks sit in the lanes, whose constraints alone derate their typical
# view; the same lines apply here.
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
  puts "FLAT FAIL $session: bank derate missing"
  exit 1
}

# A register that the mode leaves untimed would pass unseen
source [file join [file dirname [info script]] .. flow common check_clocked.tcl]
set untimed      [untimed_registers]
if {[llength $untimed]} {
  puts "FAIL: [llength $untimed] registers untimed in mode $mode, first [lrange $untimed 0 4]"
  puts "FLAT FAIL $session: registers untimed"
  exit 1
}
puts "Registers timed: [llength [all_registers -edge_triggered -cells]]"
puts "Read and linked in [expr {[clock seconds] - $started}] s"

# ============================================================================
# Slack
# ============================================================================
puts "Mode $mode, corner $corner, [llength [get_cells -hierarchical *]] instances"
set figures      [dict create]
foreach {side check} {max setup min hold} {
  dict set figures $check wns [worst_slack -$side]
  dict set figures $check tns [total_negative_slack -$side]
  set failing    [find_timing_paths -path_delay $side -slack_max -0.0001 -group_path_count 100000 \
                    -endpoint_path_count 1]
  dict set figures $check failing [llength $failing]
  puts [format "%-5s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $check \
    [dict get $figures $check wns] [dict get $figures $check tns] [llength $failing]]
}

report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 1

# ============================================================================
# Paths across the lane boundary
# ============================================================================
set buses        [dict create \
  carry_in       {carry_in*} \
  class_table    {class_table*} \
  wr_data        {wr_data*} \
  command        {rd_* ld_* push_* drain_*} \
  hold           {hold} \
  rst            {rst} \
  end_state      {end_state*} \
  result         {result*} \
  first_match    {first_found first_byte*} \
  scan_in        {scan_in*} \
  scan_out       {scan_out*}]

proc path_ends {path} {
  return "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}

# Every functional bus must show a timed path both ways; a bus without one
# means the pins or the constraints were not found.
set functional   {carry_in class_table wr_data command result}
set untimed      {}

puts "Worst paths through the lane pins, all lanes"
puts [format "  %-12s %5s  %8s  %-70s" bus pins slack path]
set crossing     [dict create setup {} hold {}]
foreach {bus patterns} $buses {
  set pins {}
  foreach lane $lanes {
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet [string map {[ \\[ ] \\]} $lane]/$pattern]
    }
  }
  dict set buses $bus $pins
  foreach {side check} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $side -through $pins -group_path_count 1] 0]
    if {$path eq ""} {
      puts [format "  %-12s %5d  %8s  %s" $bus [llength $pins] - "$check: no constrained path"]
      if {$bus in $functional} {
        lappend untimed "$bus $check"
      }
      continue
    }
    set slack [get_property $path slack]
    puts [format "  %-12s %5d  %8.1f  %s: %s" $bus [llength $pins] $slack $check [path_ends $path]]
    set worst [dict get $crossing $check]
    if {$worst eq "" || $slack < [lindex $worst 1]} {
      dict set crossing $check [list $bus $slack $pins]
    }
  }
}

foreach {side check} {max setup min hold} {
  lassign [dict get $crossing $check] bus slack pins
  if {$bus ne ""} {
    puts "Worst $check path across the lane boundary ($bus)"
    report_checks -path_delay $side -through $pins -fields {slew capacitance fanout} -digits 1
  }
}

# ----------------------------------------------------------------------------
# Hold cells on the buses
# ----------------------------------------------------------------------------
# Buffers and delay cells between the lane pins and the registers on either
# side; those that hold repair inserted carry its hold prefix.
puts "Buffers on the bus bits, all lanes: top side (hold repair), lane side (hold repair)"
foreach bus {carry_in class_table wr_data command end_state result} {
  set pins    [dict get $buses $bus]
  set inputs  [get_pins -quiet $pins -filter "direction == input"]
  set outputs [get_pins -quiet $pins -filter "direction == output"]
  set cells   {}
  if {[llength $inputs]} {
    lappend cells {*}[get_fanin -to $inputs -only_cells] {*}[get_fanout -from $inputs -only_cells]
  }
  if {[llength $outputs]} {
    lappend cells {*}[get_fanin -to $outputs -only_cells] {*}[get_fanout -from $outputs -only_cells]
  }
  set counts [dict create top 0 top_hold 0 lane 0 lane_hold 0]
  foreach name [lsort -unique [lmap cell $cells {get_full_name $cell}]] {
    set cell [get_cells -quiet $name]
    if {![llength $cell] || ![regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
      continue
    }
    set side [expr {[string match g_lane* $name] ? "lane" : "top"}]
    dict incr counts $side
    if {[string match hold* [file tail $name]]} {
      dict incr counts ${side}_hold
    }
  }
  puts [format "  %-12s %5d pins  top %5d (%5d)  lane %5d (%5d)" $bus [llength $pins] \
    [dict get $counts top] [dict get $counts top_hold] [dict get $counts lane] [dict get $counts lane_hold]]
}

# ----------------------------------------------------------------------------
# Delay cells by setup slack
# ----------------------------------------------------------------------------
# Hold repair may take a delay cell only where setup keeps its slack at the
# slow corner; the worst setup slack through each one, by level and band
if {$corner eq "slow"} {
  set bands      {0 10 25 50 100 200}
  set band_count [dict create]
  set unread     {}
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ HB*"] {
    set name  [get_full_name $cell]
    set level [expr {[string match g_lane* $name] ? "lane" : "top"}]
    set slack ""
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "output"} {
        set slack [get_property $pin slack_max]
      }
    }
    if {![string is double -strict $slack]} {
      lappend unread $name
      continue
    }
    set band ">=[lindex $bands end]"
    if {$slack < [lindex $bands 0]} {
      set band "<[lindex $bands 0]"
    } else {
      foreach low [lrange $bands 0 end-1] high [lrange $bands 1 end] {
        if {$slack < $high} {
          set band "$low-$high"
          break
        }
      }
    }
    dict incr band_count "$level $band"
  }
  puts "Delay cells by worst setup slack through them, ps (level band count)"
  foreach key [lsort -dictionary [dict keys $band_count]] {
    puts [format "  %-4s %-8s %6d" {*}$key [dict get $band_count $key]]
  }
  if {[llength $unread]} {
    puts "FAIL: no setup slack read at [llength $unread] delay cells, first [lindex $unread 0]"
    lappend untimed "delay cell slack"
  }
}

# ----------------------------------------------------------------------------
# Setup paths by class
# ----------------------------------------------------------------------------
# Every endpoint below 20 ps of setup slack, grouped by launching and
# capturing block and the common point of their clock paths
if {$mode eq "func" && $corner ne "fast"} {
  source [file join [file dirname [info script]] path_classes.tcl]
  report_path_classes 20.0
}

# ============================================================================
# Verdict
# ============================================================================
set summary [format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  [dict get $figures setup wns] [dict get $figures setup tns] \
  [dict get $figures hold wns] [dict get $figures hold tns]]
foreach check {setup hold} {
  lassign [dict get $crossing $check] bus slack
  if {$bus ne ""} {
    append summary [format ", worst crossing %s %.1f ps (%s)" $check $slack $bus]
  }
}
puts "Timed in [expr {[clock seconds] - $started}] s"

if {[llength $untimed]} {
  puts "FAIL: no timed path through [join $untimed {, }]"
}
if {[dict get $figures setup wns] < 0 || [dict get $figures hold wns] < 0 || [llength $untimed]} {
  puts "FLAT FAIL $session: $summary"
  exit 1
}
puts "FLAT PASS $session: $summary"
