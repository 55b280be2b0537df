# ============================================================================
# clock_heads.tcl -- balance cells ahead of each branch head
# ============================================================================

# A branch's registers are brought to the arrival of the lane registers they
# face: its tap's lane pin plus the lane's own tree from its view. Branches
# of the centre aim CLOCK_CENTRE_LAG after the mean of the eight lanes.
# Balance cells go in ahead
# of the branch head, never at a leaf, and come out again where a branch has
# grown late. Arrivals are the slow corner's late ones, the view's tree
# derated as the top's clock paths are.
set ::single_corner 0
source [file join [file dirname [file normalize [info script]]] lane_clocks.tcl]

# Register clock pins below a net, through buffers, inverters and gates
proc clock_leaves {net} {
  set leaves   {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set net      [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      } else {
        lappend leaves "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $leaves
}

# The view gives the lane's latest register; its boundary registers stand
# CLOCK_LANE_LEAD ahead of that.
proc lane_targets {view} {
  set targets [dict create]
  foreach lane [lane_names] {
    set pin  [get_pins $lane/clk]
    set tree [expr {1.05 * ([view_insertion $view [get_property $pin slew_max_rise]] - $::env(CLOCK_LANE_LEAD))}]
    regexp {(\d+)\D*$} $lane -> number
    dict set targets $number [expr {[clock_arrival $pin] + $tree}]
  }
  return $targets
}

proc branch_arrival {head} {
  set output [[$head findITerm Y] getNet]
  set pins   [get_pins [clock_leaves $output]]
  return [mean [lmap pin $pins {clock_arrival $pin}]]
}

# Balance cells of a head: the chain of cdist_<key>_balance cells ahead of it
proc balance_cells {key} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[regexp "^cdist_${key}_balance\\d+$" [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Parasitics of the stage: placement or global-route estimates, or the
# extraction of the detailed routes
proc clock_parasitics {stage} {
  if {$stage eq "routed"} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  } else {
    estimate_parasitics -$stage
  }
}

# Nets whose wires an edit has made stale, routed again at the round's end
set ::stale_nets [dict create]
proc stale {net} {
  dict set ::stale_nets [$net getName] 1
}

proc add_balance {head key} {
  set count  [llength [balance_cells $key]]
  set box    [$head getBBox]
  set cell   [get_cells [$head getName]]
  set feed   [[$head findITerm A] getNet]
  set name   [$feed getName]
  unset_dont_touch $cell
  unset_dont_touch [get_nets $name]
  set buffer [insert_buffer -buffer_cell $::env(CLOCK_CHAIN_CELL) -load_pins [get_pins [$head getName]/A] \
    -location [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]] \
    -buffer_name cdist_${key}_balance$count -net_name cdist_${key}_balance${count}_net]
  set_dont_touch $cell
  set_dont_touch $buffer
  set_dont_touch [get_nets $name]
  set inner  [[$head findITerm A] getNet]
  set_dont_touch [get_nets [$inner getName]]
  stale [$::block findNet $name]
  stale $inner
}

# The newest balance cell, right ahead of the head, comes out
proc drop_balance {head key} {
  set input  [$head findITerm A]
  set cell   [[[$input getNet] getFirstOutput] getInst]
  if {![string match cdist_${key}_balance* [$cell getName]]} {
    return 0
  }
  set feed   [[$cell findITerm A] getNet]
  set inner  [$input getNet]
  set feed_name [$feed getName]
  unset_dont_touch [get_cells [list [$cell getName] [$head getName]]]
  unset_dont_touch [get_nets [list [$inner getName] $feed_name]]
  dict unset ::stale_nets [$inner getName]
  $input disconnect
  $input connect $feed
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $inner
  set_dont_touch [get_cells [$head getName]]
  set_dont_touch [get_nets $feed_name]
  stale $feed
  return 1
}

# The edits of a round become legal: on global routes the changed nets get
# new routes; on detailed routes every cell but the new and resized ones is
# held in place, their old wires go and the router lays them again.
proc begin_edits {stage} {
  set ::stale_nets [dict create]
  set ::held_cells {}
  if {$stage eq "routed"} {
    foreach inst [$::block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend ::held_cells [$inst getName]
      }
    }
  }
  if {$stage ne "placement"} {
    global_route -start_incremental
  }
}

proc end_edits {stage} {
  detailed_placement
  if {$stage eq "routed"} {
    foreach name $::held_cells {
      set inst [$::block findInst $name]
      if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
      }
    }
    foreach name [dict keys $::stale_nets] {
      set net [$::block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  if {$stage ne "placement"} {
    global_route -end_incremental
  }
  if {$stage eq "routed"} {
    detailed_route -droute_end_iter 64 -verbose 0
  }
}

# The last balance cell of each head takes the size that brings the branch
# nearest its aim; a whole cell is 20 to 26 ps at the slow corner. On the
# detailed routes the sizes are timed on the wires as they stand, which the
# router then lays again for the one chosen.
proc trim_heads {stage} {
  set errors [head_errors $stage]
  begin_edits $stage
  dict for {key entry} $errors {
    lassign $entry head arrival target
    set cell [[[[$head findITerm A] getNet] getFirstOutput] getInst]
    if {![string match cdist_${key}_balance* [$cell getName]]} {
      continue
    }
    set first  [[$cell getMaster] getName]
    set best   $first
    set error  [expr {abs($arrival - $target)}]
    set name   [$cell getName]
    foreach master $::env(CLOCK_TRIM_CELLS) {
      unset_dont_touch [get_cells $name]
      replace_cell [get_cells $name] $master
      set_dont_touch [get_cells $name]
      if {$stage ne "routed"} {
        clock_parasitics $stage
      }
      set trial [expr {abs([branch_arrival $head] - $target)}]
      if {$trial < $error} {
        set best  $master
        set error $trial
      }
    }
    unset_dont_touch [get_cells $name]
    replace_cell [get_cells $name] $best
    set_dont_touch [get_cells $name]
    if {$best ne $first} {
      $cell setPlacementStatus PLACED
      stale [[$cell findITerm A] getNet]
      stale [[$cell findITerm Y] getNet]
    }
  }
  end_edits $stage
}

proc head_errors {stage} {
  clock_parasitics $stage
  set targets [lane_targets $::env(LANE_VIEW_DIR)/match_lane_slow.lib]
  set centre  [mean [dict values $targets]]
  set errors  [dict create]
  foreach head [$::block getInsts] {
    if {![regexp {^cdist_(.+)_head$} [$head getName] -> key]} {
      continue
    }
    if {[regexp {^(strip|south)(\d+)_} $key -> kind lane]} {
      set target [dict get $targets $lane]
    } else {
      set target [expr {$centre + $::env(CLOCK_CENTRE_LAG)}]
    }
    set arrival [branch_arrival $head]
    dict set errors $key [list $head $arrival $target]
  }
  return $errors
}

# Rounds of whole cells in or out, each head by its error over the delay of
# one of its cells, the last round's where it changed; then the sizes.
proc balance_heads {stage} {
  set steps  [dict create]
  set before [dict create]
  for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
    set errors  [head_errors $stage]
    set changes 0
    begin_edits $stage
    dict for {key entry} $errors {
      lassign $entry head arrival target
      set count [llength [balance_cells $key]]
      if {[dict exists $before $key]} {
        lassign [dict get $before $key] old_count old_arrival
        if {$count != $old_count} {
          set step [expr {($arrival - $old_arrival) / ($count - $old_count)}]
          if {$step > 1.0} {
            dict set steps $key $step
          }
        }
      }
      set step [expr {[dict exists $steps $key] ? [dict get $steps $key] : $::env(CLOCK_CHAIN_STEP)}]
      dict set before $key [list $count $arrival]
      set cells [expr {round(($target - $arrival) / $step)}]
      set cells [expr {min($cells, $::env(CLOCK_CHAIN_MAX) - $count)}]
      for {set index 0} {$index < $cells} {incr index} {
        add_balance $head $key
        incr changes
      }
      for {set index 0} {$index < -$cells && [drop_balance $head $key]} {incr index} {
        incr changes
      }
      if {$round == 1 || $changes} {
        utl::info FLW 956 [format "Round %d, branch %-18s %2d balance cells, arrival %6.1f ps, aim %6.1f ps (%+.1f), step %.1f ps, %+d cells." \
          $round $key $count $arrival $target [expr {$arrival - $target}] $step $cells]
      }
    }
    end_edits $stage
    if {$changes == 0} {
      break
    }
  }
  trim_heads $stage
  dict for {key entry} [head_errors $stage] {
    lassign $entry head arrival target
    utl::info FLW 957 [format "Branch %-18s %2d balance cells, arrival %6.1f ps, aim %6.1f ps (%+.1f)." \
      $key [llength [balance_cells $key]] $arrival $target [expr {$arrival - $target}]]
  }
}

set ::block      [ord::get_db_block]
set ::dbu        [$::block getDbUnitsPerMicron]
