# ============================================================================
# post_cts_repair.tcl -- SRAM clocks rejoined and timing repaired
# ============================================================================

set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walks up through the tree's buffers and inverters to the net they hang from
proc tree_root {net} {
  set driver [net_driver $net]
  while {$driver ne "NULL" && [regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    set driver [net_driver $net]
  }
  return $net
}

# Input net of the buffer that drives a net, NULL at the root
proc tree_input {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return [[[$driver getInst] findITerm A] getNet]
}

proc distance {iterm x y} {
  set box [[$iterm getInst] getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

# ----------------------------------------------------------------------------
# SRAM clocks ahead of the register tree
# ----------------------------------------------------------------------------
# Every SRAM input needs 50 ps of hold at every corner, so the SRAMs are
# clocked ahead of the registers that drive them, out of the setup slack of
# the macro input paths. Each SRAM gets a clock buffer of its own beside its
# clock pin, fed from the tree net SRAM_CLOCK_DEPTH buffers below the clock
# source, on the way to the leaf that stands nearest to the pin on its own
# branch. The depth counts from the source rather than from the leaves,
# whose depth varies. The buffer is kept out of the repairs.
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF|^DFF} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && [lsearch -exact $leaves $net] < 0} {
    lappend leaves $net
  }
}

foreach {inst_name net_name} $::sram_clock_pins {
  set iterm    [[$block findInst $inst_name] findITerm $::env(SRAM_CLOCK_PIN)]
  set branch   [tree_root [$block findNet $net_name]]
  lassign [$iterm getAvgXY] found x y
  set best     NULL
  set best_distance inf
  foreach leaf $leaves {
    set driver [net_driver $leaf]
    if {$driver eq "NULL" || [tree_root $leaf] ne $branch} {
      continue
    }
    set leaf_distance [distance $driver $x $y]
    if {$leaf_distance < $best_distance} {
      set best $leaf
      set best_distance $leaf_distance
    }
  }
  if {$best eq "NULL"} {
    set best [$block findNet $net_name]
  }

  set branch_nets [list $best]
  while {[set input [tree_input [lindex $branch_nets 0]]] ne "NULL"} {
    set branch_nets [linsert $branch_nets 0 $input]
  }
  set depth [expr {min($::env(SRAM_CLOCK_DEPTH), [llength $branch_nets] - 1)}]
  set feed  [lindex $branch_nets $depth]
  set level [expr {[llength $branch_nets] - 1 - $depth}]

  $iterm connect $feed
  set clock_pin [get_pins -of_objects [get_cells $inst_name] -filter "name == $::env(SRAM_CLOCK_PIN)"]
  set buffer [insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins $clock_pin \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name sram_clock_buffer -net_name sram_clock]
  set_dont_touch $buffer
  utl::info FLW 931 "$inst_name clock through [get_full_name $buffer] on [$feed getName], $level levels above [$best getName]."
}

# Scan chains along the tree
source $::env(SCAN_ORDER_TCL)

# ----------------------------------------------------------------------------
# Constraints behind the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC_FILE)
set_propagated_clock [all_clocks]

# The functional constraints hold scan_en at 0. Freed here, the shift paths
# are timed too; sign-off's shift mode holds the enable at 1 by its own
# constraints.
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# Hold is repaired once, on the extracted routes (post_route_repair.tcl).
# The other grades' port budgets are repaired to as well (grade_repair.tcl).
estimate_parasitics -placement
repair_timing_helper -setup
source [file join [file dirname [file normalize [info script]]] grade_repair.tcl]
repair_setup_other_grades $::env(LANE_SDC_FILE) $::env(LANE_GRADE_SDCS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
