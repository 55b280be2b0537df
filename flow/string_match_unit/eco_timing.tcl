# ============================================================================
# eco_timing.tcl -- last setup and hold fixes on the hand-off parasitics
# ============================================================================
# The router's own extraction leaves the vias at zero ohms, so the long
# clock risers of the strip come 10 to 15 ps later in the hand-off
# parasitics (and in sign-off) than the routed repair and the branch
# balance saw. This stage reads the hand-off parasitics of the routed top
# (ECO_SPEF, OpenROAD's extraction of its DEF) and mends what they show:
#
#   skew  a register whose data input misses ECO_SKEW_AIM at the slow corner
#         under any grade's functional constraints gets one clock buffer
#         (ECO_SKEW_CELL) ahead of its clock pin, where every path that it
#         launches keeps ECO_SKEW_AIM plus ECO_SKEW_SLOW at the slow corner
#         and its data input keeps ECO_HOLD_AIM plus ECO_SKEW_FAST of hold
#         at the fast corner;
#   hold  a data input below ECO_HOLD_AIM at the fast corner in any mode of
#         either grade gets one cell ahead of it, the first of ECO_HOLD_CELLS
#         (pairs of a cell and the setup slack that it needs at the slow
#         corner under every grade) that its setup slack allows.
#
# ECO_STEP picks the session: "survey" times one corner (REPORT_CORNER)
# under ECO_SDCS and writes what it finds to ECO_SURVEY; "edit" reads both
# corners' surveys, makes the edits, legalises and routes them and writes
# ECO_ODB; "check" times one corner and reports the worst slack under each
# of ECO_SDCS. One corner a session: the port budgets count from the
# register nearest the mean arrival of the corners loaded, and sign-off
# picks it at each corner alone.

set step         $::env(ECO_STEP)
set ::block      ""

proc ps {value} {
  return [format %.1f $value]
}

# An STA pin from a full name, brackets taken literally
proc sta_pin {name} {
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

proc register_of {pin_name} {
  return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

proc load_timing {} {
  source [file join [file dirname [file dirname [file normalize [info script]]]] common read_corner.tcl]
  source [file join [file dirname [file dirname [file normalize [info script]]]] common check_clocked.tcl]
  read_liberty $::env(LANE_VIEW_DIR)/match_lane_$::env(REPORT_CORNER).lib
  read_db $::env(STAGE_ODB)
  read_spef $::env(ECO_SPEF)
  set ::block [ord::get_db_block]
}

proc read_mode {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set untimed [untimed_registers]
  if {[llength $untimed]} {
    utl::error FLW 988 "[llength $untimed] registers untimed under [file tail $sdc], first [lindex $untimed 0]."
  }
}

# Worst slack of the paths to (or from) a pin, or "" where none is timed
proc pin_slack {side pin direction} {
  set paths [find_timing_paths -$direction $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  set slack [get_property [lindex $paths 0] slack]
  if {![string is double -strict $slack] || $slack > 1e6} {
    return ""
  }
  return $slack
}

proc keep_least {dict_name key value} {
  upvar $dict_name values
  if {$value eq ""} {
    return
  }
  if {![dict exists $values $key] || $value < [dict get $values $key]} {
    dict set values $key $value
  }
}

# Data inputs of registers only: the clock gates and the lanes' pins stay
proc register_data_pin {pin} {
  if {[get_property $pin is_hierarchical] || ![regexp {/(D|SI)$} [get_full_name $pin]]} {
    return 0
  }
  set cell [get_cells -of_objects $pin]
  return [expr {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]}]
}

proc read_survey_file {path} {
  set stream [open $path]
  set survey [read $stream]
  close $stream
  return $survey
}

# ----------------------------------------------------------------------------
# Survey of one corner
# ----------------------------------------------------------------------------
proc survey {} {
  load_timing
  set corner   $::env(REPORT_CORNER)
  set survey   [dict create]
  if {$corner eq "fast"} {
    # Hold at each register data input that a later clock or a delay cell
    # could bring below the aim
    set room     [expr {$::env(ECO_HOLD_AIM) + $::env(ECO_SKEW_FAST) + 20.0}]
    set hold     [dict create]
    foreach sdc $::env(ECO_SDCS) {
      read_mode $sdc
      foreach path [find_timing_paths -path_delay min -slack_max $room -group_path_count 200000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[register_data_pin $pin]} {
          keep_least hold [get_full_name $pin] [get_property $path slack]
        }
      }
    }
    dict set survey hold $hold
    utl::info FLW 980 "Hold survey: [dict size $hold] register inputs below [ps $room] ps."
  } else {
    # Setup ends below the aim, the slack of what their registers launch,
    # and the setup slack of the inputs that the hold survey lists
    set fast     [dict get [read_survey_file $::env(ECO_FAST_SURVEY)] hold]
    set setup    [dict create]
    set launch   [dict create]
    set at_hold  [dict create]
    foreach sdc $::env(ECO_SDCS) {
      read_mode $sdc
      foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_SKEW_AIM) -group_path_count 5000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[register_data_pin $pin]} {
          keep_least setup [get_full_name $pin] [get_property $path slack]
        }
      }
    }
    foreach sdc $::env(ECO_SDCS) {
      read_mode $sdc
      foreach name [dict keys $setup] {
        set clock_pin [sta_pin [register_of $name]/CLK]
        keep_least launch $name [pin_slack max $clock_pin from]
        keep_least setup $name [pin_slack max [sta_pin $name] to]
      }
      dict for {name slack} $fast {
        if {$slack < $::env(ECO_HOLD_AIM)} {
          keep_least at_hold $name [pin_slack max [sta_pin $name] to]
        }
      }
    }
    dict set survey setup  $setup
    dict set survey launch $launch
    dict set survey at_hold $at_hold
    utl::info FLW 981 "Setup survey: [dict size $setup] register inputs below [ps $::env(ECO_SKEW_AIM)] ps."
  }
  set stream [open $::env(ECO_SURVEY) w]
  puts $stream $survey
  close $stream
  return
}

# ----------------------------------------------------------------------------
# Check of one corner
# ----------------------------------------------------------------------------
proc check {} {
  load_timing
  set side     [expr {$::env(REPORT_CORNER) eq "fast" ? "min" : "max"}]
  set worst    {}
  foreach sdc $::env(ECO_SDCS) {
    read_mode $sdc
    set slack [worst_slack -$side]
    lappend worst $slack
    utl::info FLW 985 [format "%s at the %s corner under %s: %.1f ps (hand-off parasitics)." \
      [expr {$side eq "min" ? "Hold" : "Setup"}] $::env(REPORT_CORNER) [file tail $sdc] $slack]
    report_checks -path_delay $side -group_path_count 3 -format end -digits 1
  }
  if {$side eq "min" && [tcl::mathfunc::min {*}$worst] < 0} {
    utl::error FLW 986 "Hold below zero at the fast corner after the timing ECO."
  }
  return
}

# ----------------------------------------------------------------------------
# Edits, legalised and routed
# ----------------------------------------------------------------------------
# Every cell but the new ones is held in place; the fillers come out for
# the legaliser and go back once the changed nets are routed again.
proc find_iterm {pin_name} {
  set slash [string last / $pin_name]
  set inst  [$::block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  return [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
}

proc insert_ahead {pin_name cell name} {
  set iterm [find_iterm $pin_name]
  set net   [$iterm getNet]
  set box   [[$iterm getInst] getBBox]
  unset_dont_touch [get_nets [$net getName]]
  insert_buffer -buffer_cell $cell -load_pins [sta_pin $pin_name] \
    -location [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]] \
    -buffer_name $name -net_name ${name}_net
  dict set ::stale_nets [$net getName] 1
  dict set ::stale_nets [[[find_iterm $pin_name] getNet] getName] 1
}

proc edit {} {
  source [file join [file dirname [file dirname [file normalize [info script]]]] common read_corner.tcl]
  read_db $::env(STAGE_ODB)
  set ::block [ord::get_db_block]
  set ::dbu   [$::block getDbUnitsPerMicron]
  set slow    [read_survey_file $::env(ECO_SLOW_SURVEY)]
  set fast    [dict get [read_survey_file $::env(ECO_FAST_SURVEY)] hold]
  set setup   [dict get $slow setup]
  set launch  [dict get $slow launch]
  set at_hold [dict get $slow at_hold]
  set hold_aim $::env(ECO_HOLD_AIM)

  # What the surveys allow
  set skews   {}
  foreach name [lsort [dict keys $setup]] {
    set slack [dict get $setup $name]
    if {$slack >= $::env(ECO_SKEW_AIM) || ![string match */D $name]} {
      continue
    }
    if {![dict exists $launch $name]} {
      utl::warn FLW 982 "No later clock for [register_of $name]: what it launches is not timed."
      continue
    }
    set from  [dict get $launch $name]
    # The fast survey lists only inputs with less hold than this
    set room  [expr {$hold_aim + $::env(ECO_SKEW_FAST) + 20.0}]
    set hold  "over [ps $room]"
    if {[dict exists $fast $name]} {
      set room [dict get $fast $name]
      set hold [ps $room]
    }
    if {$from < $::env(ECO_SKEW_AIM) + $::env(ECO_SKEW_SLOW) || $room < $hold_aim + $::env(ECO_SKEW_FAST)} {
      utl::warn FLW 982 "No later clock for [register_of $name]: setup [ps $slack], launch [ps $from], hold $hold ps."
      continue
    }
    utl::info FLW 983 "Later clock for [register_of $name]: setup [ps $slack], launch [ps $from], hold $hold ps."
    lappend skews [register_of $name]
  }
  set holds   {}
  foreach name [lsort [dict keys $fast]] {
    set slack [dict get $fast $name]
    if {$slack >= $hold_aim || [register_of $name] in $skews} {
      continue
    }
    set setup_room [expr {[dict exists $at_hold $name] ? [dict get $at_hold $name] : ""}]
    set chosen ""
    foreach {cell need} $::env(ECO_HOLD_CELLS) {
      if {$setup_room ne "" && $setup_room >= $need} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} {
      utl::warn FLW 982 "No delay cell at $name: hold [ps $slack], setup $setup_room ps."
      continue
    }
    utl::info FLW 984 "$chosen at $name: hold [ps $slack], setup [ps $setup_room] ps."
    lappend holds $name $chosen
  }

  # The edits
  set fillers [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      dict set fillers [[$inst getMaster] getName] 1
    }
  }
  remove_fillers
  set held {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  set ::stale_nets [dict create]
  global_route -start_incremental
  set count 0
  foreach register $skews {
    insert_ahead $register/CLK $::env(ECO_SKEW_CELL) eco_skew$count
    incr count
  }
  set count 0
  foreach {name cell} $holds {
    insert_ahead $name $cell holdeco$count
    incr count
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach name [dict keys $::stale_nets] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  if {[llength $skews] || [llength $holds]} {
    detailed_route -droute_end_iter 64 -verbose 0
  }
  filler_placement [dict keys $fillers]
  utl::info FLW 987 "Timing ECO: [llength $skews] later clocks, [expr {[llength $holds] / 2}] delay cells, [dict size $::stale_nets] nets routed again."
  write_db $::env(ECO_ODB)
}

switch -- $step {
  survey  { survey }
  edit    { edit }
  check   { check }
  default { utl::error FLW 979 "ECO_STEP is survey, edit or check, not $step." }
}
