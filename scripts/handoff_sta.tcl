# ============================================================================
# handoff_sta.tcl -- one corner and mode timed from the hand-off set
# ============================================================================

# Reads the kit's cell libraries of the corner and, from the hand-off set
# only, the level's netlist, parasitics and constraints (and the lanes' and
# memories' views). Prints one HANDOFF line with the worst slacks.
set level        $::env(HANDOFF_LEVEL)
set mode         $::env(HANDOFF_MODE)
set corner       $::env(HANDOFF_CORNER)
set handoff      $::env(HANDOFF_DIR)
set session      "$level $mode $corner"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set set_dir      [expr {$level eq "match_lane" ? "$handoff/match_lane" : $handoff}]
set netlist      $set_dir/$level.v
set spef         $set_dir/$level.spef
# The grade's constraints: the main grade's have no suffix, another's end
# in _GRADE (constraints/grades.toml).
set suffix       [expr {[info exists ::env(HANDOFF_SUFFIX)] ? $::env(HANDOFF_SUFFIX) : ""}]
set sdc          $set_dir/$level$suffix.$mode.sdc
set lane_lib     $handoff/match_lane/match_lane_$corner.lib

set missing      {}
foreach file [list $netlist $spef $sdc $lane_lib] {
  if {![file isfile $file] || [file size $file] == 0} {
    lappend missing "$file is missing or empty"
  }
}

# The constraints must stand alone: no sourced script, no path outside the set
set stream       [open $sdc]
set number       0
while {[gets $stream line] >= 0} {
  incr number
  if {[regexp {^\s*(source|read_sdc|include)\s} $line] || [regexp {(^|\s|\{)/[A-Za-z]} $line]} {
    lappend missing "$sdc:$number reads outside the set: [string range $line 0 79]"
  }
}
close $stream

if {[llength $missing]} {
  foreach reason $missing {
    puts "FAIL: $reason"
  }
  puts "HANDOFF FAIL $session: inputs"
  exit 1
}

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------
# CELL_LIB_DIR holds the kit's libraries, or run-time copies of them (see
# the hand-off notes on the clock-gate cell).
set process      [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $::env(CELL_LIB_DIR)/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
  }
}
read_liberty $::env(CELL_LIB_DIR)/fakeram7_64x256.lib
if {$level ne "match_lane"} {
  read_liberty $lane_lib
}

# ----------------------------------------------------------------------------
# Netlist, parasitics and constraints
# ----------------------------------------------------------------------------
read_verilog $netlist
link_design $level
read_spef $spef
read_sdc $sdc

# Every loaded driver must carry parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated  {}
foreach line [split $annotation "\n"] {
  set pin [get_pins -quiet [string trim $line]]
  if {[llength $pin] && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] > 1} {
    lappend unannotated [get_full_name $pin]
  }
}

# The routed trees are timed, so every clock must propagate
set ideal        {}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    lappend ideal [get_name $clock]
  }
}

# ----------------------------------------------------------------------------
# Worst slacks
# ----------------------------------------------------------------------------
set setup        [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set hold         [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

# The lane's port groups, each with its worst setup and hold slack; the
# Lane Port Budgets derive a grade's budgets from these and the same groups
# in flat timing (scripts/derive_budgets.py).
set groups_ok    1
if {$level eq "match_lane" && $mode eq "func"} {
  foreach {group patterns} {
    command     {rd_* ld_* push_* drain_*}
    hold        {hold}
    rst         {rst}
    wr_data     {wr_data*}
    class_table {class_table*}
    carry_in    {carry_in*}
    end_state   {end_state*}
    result      {result*}
    first_match {first_found first_byte*}
    scan_out    {scan_out*}
  } {
    set ports    [get_ports -quiet $patterns]
    foreach {side check} {max setup min hold} {
      set path   [lindex [find_timing_paths -path_delay $side -through $ports -group_path_count 1] 0]
      if {$path eq ""} {
        puts "FAIL: no $check path through the $group ports"
        set groups_ok 0
        continue
      }
      puts [format "PORT GROUP %-12s %-5s %8.1f ps  %s -> %s" $group $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}

set failed       [expr {!$groups_ok}]
if {[llength $unannotated]} {
  puts "FAIL: [llength $unannotated] loaded drivers without parasitics, first [lrange $unannotated 0 4]"
  set failed 1
}
if {[llength $ideal]} {
  puts "FAIL: ideal clocks $ideal"
  set failed 1
}
puts "HANDOFF [expr {$failed ? "FAIL" : "DONE"}] $session setup $setup hold $hold ps"
exit $failed
