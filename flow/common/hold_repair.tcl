# ============================================================================
# hold_repair.tcl -- setup repair, then hold repair with delay cells
# ============================================================================

# The platform bars every xp cell, the delay cells among them. Here they are
# freed for the hold repair alone and barred again after it. A delay cell
# goes only where the setup slack at the slow corner stays
# HOLD_SETUP_MARGIN clear after it, which is the faster grade's period
# difference, so the path still meets setup at that grade.
proc repair_setup_then_hold {setup_args hold_args} {
  repair_timing_helper -setup {*}$setup_args

  set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  unset_dont_use $delay_cells

  set margins [list -setup_margin $::env(HOLD_SETUP_MARGIN)]
  if {[info exists ::env(HOLD_SLACK_MARGIN)]} {
    lappend margins -hold_margin $::env(HOLD_SLACK_MARGIN)
  }
  log_cmd repair_timing -hold {*}$margins {*}$hold_args -verbose

  set_dont_use $delay_cells
  report_hold_cells
}

# Hold cells by master
proc report_hold_cells {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      dict incr counts [[$inst getMaster] getName]
    }
  }
  set total 0
  foreach master [lsort [dict keys $counts]] {
    set total [expr {$total + [dict get $counts $master]}]
    utl::info FLW 996 "Hold cells [format %-24s $master] [dict get $counts $master]"
  }
  utl::info FLW 997 "Hold cells in all: $total"
}
