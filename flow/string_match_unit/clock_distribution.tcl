# ============================================================================
# clock_distribution.tcl -- fixed core_clk trunk, lane taps, risers, branches
# ============================================================================

global block dbu sinks clock_cells clock_nets leaf_nets head_cell driver_cell trunk_cell tap_cell trunk_y tap_y

set flow_dir     [file dirname [file normalize [info script]]]
source [file join $flow_dir estimates.tcl]
source [file join $flow_dir clock_groups.tcl]
source $::env(PNR_HOOKS)

set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set core         [$block getCoreArea]
set trunk_cell   [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set tap_cell     [[ord::get_db] findMaster $::env(CLOCK_TAP_CELL)]
set root_cell    [[ord::get_db] findMaster $::env(CLOCK_ROOT_CELL)]
set head_cell    [[ord::get_db] findMaster $::env(CLOCK_HEAD_CELL)]
set driver_cell  [[ord::get_db] findMaster $::env(CLOCK_DRIVER_CELL)]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# ----------------------------------------------------------------------------
# Lanes and the clock pins, by query
# ----------------------------------------------------------------------------
set lanes        {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "match_lane" && [regexp {(\d+)\D*$} [$inst getName] -> number]} {
    lappend lanes [list $number $inst]
  }
}
set lanes        [lsort -integer -index 0 $lanes]
if {[llength $lanes] != $::env(LANE_COUNT)} {
  utl::error FLW 950 "Expected $::env(LANE_COUNT) lanes, found [llength $lanes]."
}

set row_lly      [[[lindex $lanes 0 1] getBBox] yMin]
set row_ury      [[[lindex $lanes 0 1] getBBox] yMax]
set strip_y      [expr {($row_ury + [$core yMax]) / 2}]
set tap_y        [expr {$row_lly - [um $::env(CLOCK_TAP_DEPTH)]}]
set trunk_y      [expr {[$core yMin] + [um $::env(CLOCK_TRUNK_HEIGHT)]}]

set lane_pin_x   {}
foreach entry $lanes {
  set box [[[lindex $entry 1] findITerm clk] getBBox]
  lappend lane_pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
}

set clock_port   [$block findBTerm core_clk]
set clock_net    [$clock_port getNet]
set port_box     [$clock_port getBBox]
set root_x       [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
# A buffer placed near (x, y), with its input on one net and a new net out
proc clock_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::clock_cells $inst
  lappend ::clock_nets $output
  return $output
}

set clock_cells  {}
set clock_nets   {}

# ----------------------------------------------------------------------------
# Sinks by branch
# ----------------------------------------------------------------------------
# Every register, clock gate and lane pin on core_clk is taken off the port
# net; clock gates of a strip slice get a head of their own, since their
# registers sit a gate and a tree behind them.
set sinks        [dict create]
foreach iterm [$clock_net getITerms] {
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "match_lane"} {
    continue
  }
  set branch [clock_branch [$inst getName]]
  if {[string match ICG* $master]} {
    dict lappend sinks ${branch}_gated $iterm
  } else {
    dict lappend sinks ${branch}_free $iterm
  }
}
foreach key [lsort [dict keys $sinks]] {
  utl::info FLW 951 [format "Clock branch %-18s %5d sinks." $key [llength [dict get $sinks $key]]]
}

proc sink_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# A branch's head buffer at its sinks' centre; the tree builder grows the
# local tree below it and balance cells go in ahead of it. With
# CLOCK_HEAD_SPAN set, a south head farther from its riser than that
# (Manhattan) is reached through repeaters on the straight line between
# them, as on the trunk: on run T24, built to the faster grade, the south
# branch's head stood 315 um from its riser, and its unbroken input reached
# a 14% slew excess and 40 ps over its aim with no balance cell left on the
# extracted routes (run T25 set 125 um). Release layouts leave it unset: on
# run T23 the head stood 257 um away and met its aim with two balance cells.
set leaf_nets    {}
proc branch_head {key input {from {}}} {
  if {![dict exists $::sinks $key]} {
    return
  }
  set iterms [dict get $::sinks $key]
  lassign [sink_centre $iterms] x y
  if {[llength $from] && [info exists ::env(CLOCK_HEAD_SPAN)]} {
    lassign $from from_x from_y
    set span   [expr {(abs($x - $from_x) + abs($y - $from_y)) / double($::dbu)}]
    set pieces [expr {int(ceil($span / $::env(CLOCK_HEAD_SPAN)))}]
    for {set piece 1} {$piece < $pieces} {incr piece} {
      set input [clock_buffer cdist_${key}_repeater$piece $::trunk_cell \
                   [expr {$from_x + ($x - $from_x) * $piece / $pieces}] \
                   [expr {$from_y + ($y - $from_y) * $piece / $pieces}] $input]
    }
  }
  set net [clock_buffer cdist_${key}_head $::head_cell $x $y $input]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::leaf_nets $net
}

# ----------------------------------------------------------------------------
# Root and trunk
# ----------------------------------------------------------------------------
proc inverts {master} {
  return [regexp {^(CK)?INV} [$master getName]]
}

# A binary trunk of three levels along the foot of the south band, clear
# of the lanes' south pins, each level at the midpoint of the two it
# drives, so that every tap sits at equal delay; the taps stand under the
# lanes' clock pins. Repeaters split every edge longer than
# CLOCK_TRUNK_SPAN: unbroken, the root's 240 um to the first level gave a
# 240 ps slew there on the extracted routes.
proc trunk_edge {name input from_x to_x} {
  set span    [expr {abs($to_x - $from_x) / double($::dbu)}]
  set pieces  [expr {int(ceil($span / $::env(CLOCK_TRUNK_SPAN)))}]
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set x     [expr {$from_x + ($to_x - $from_x) * $piece / $pieces}]
    set input [clock_buffer ${name}_repeater$piece $::trunk_cell $x $::trunk_y $input]
  }
  return $input
}

set root_net     [clock_buffer cdist_root $root_cell $root_x $trunk_y $clock_net]

set level_x      $lane_pin_x
set levels       [list $level_x]
while {[llength $level_x] > 1} {
  set upper {}
  foreach {west east} $level_x {
    lappend upper [expr {($west + $east) / 2}]
  }
  set level_x $upper
  lappend levels $level_x
}

# levels: taps, level 2, level 1, and the single point of the root
set drivers      [list [list $root_net $root_x]]
for {set level [expr {[llength $levels] - 2}]} {$level >= 0} {incr level -1} {
  set outputs {}
  set index   0
  foreach x [lindex $levels $level] {
    lassign [lindex $drivers [expr {$index / 2}]] input from_x
    if {$level == 0} {
      set name cdist_tap$index
    } else {
      set name cdist_trunk[expr {[llength $levels] - 1 - $level}]_$index
    }
    set input [trunk_edge $name $input $from_x $x]
    set y     [expr {$level == 0 ? $tap_y : $trunk_y}]
    set cell  [expr {$level == 0 ? $tap_cell : $trunk_cell}]
    lappend outputs [list [clock_buffer $name $cell $x $y $input] $x]
    incr index
  }
  set drivers $outputs
}
set tap_nets     [lmap driver $drivers {lindex $driver 0}]

# ----------------------------------------------------------------------------
# Strip clock gates over their registers
# ----------------------------------------------------------------------------
# The placer draws a slice's gates towards their enable at the centre, some
# into the next slice; a gate left there clocks its 256 registers through
# 100 um of wire and more. Each goes to the middle of its own registers.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads]} {
    lassign [sink_centre $loads] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------------
# Lane taps, south branches and risers
# ----------------------------------------------------------------------------
# A tap drives its lane's clock pin and two riser drivers beside it, the
# same load at every lane pin. The slice's gated registers sit a gate and a
# tree further down than its free ones, so their head hangs on a riser of
# its own; the other riser feeds a strip driver for the free registers, and
# the south branch of the lane.
foreach entry $lanes tap_net $tap_nets pin_x $lane_pin_x {
  lassign $entry lane inst
  set clock_pin [$inst findITerm clk]
  $clock_pin disconnect
  $clock_pin connect $tap_net

  set riser_net [clock_buffer cdist_riser$lane $driver_cell $pin_x $tap_y $tap_net]
  branch_head south${lane}_free $riser_net [list $pin_x $tap_y]

  set strip_net [clock_buffer cdist_strip${lane}_driver $driver_cell $pin_x $strip_y $riser_net]
  branch_head strip${lane}_free  $strip_net

  set gated_net [clock_buffer cdist_riser${lane}_gated $driver_cell $pin_x $tap_y $tap_net]
  branch_head strip${lane}_gated $gated_net
}

# ----------------------------------------------------------------------------
# Centre branch, and its riser over the centre channel
# ----------------------------------------------------------------------------
set middle       [expr {[llength $lanes] / 2}]
set west_box     [[lindex $lanes [expr {$middle - 1}] 1] getBBox]
set east_box     [[lindex $lanes $middle 1] getBBox]
set channel_x    [expr {([$west_box xMax] + [$east_box xMin]) / 2}]

set split_cell   [expr {[inverts $root_cell] ? $trunk_cell : $driver_cell}]
set centre_net   [clock_buffer cdist_centre_split $split_cell $root_x [expr {$trunk_y + [um 4.0]}] $root_net]
branch_head centre_free $centre_net
set riser_net    [clock_buffer cdist_centre_riser $driver_cell $channel_x $tap_y $centre_net]
set strip_net    [clock_buffer cdist_centrestrip_driver $driver_cell $channel_x $strip_y $riser_net]
branch_head centrestrip_free $strip_net

# ----------------------------------------------------------------------------
# Polarity
# ----------------------------------------------------------------------------
# Root, repeaters and the trunk's levels are clock inverters, one stage
# each where a buffer takes two; every way from the port to a tap or to the
# centre branch must hold an even number of them.
foreach net [concat $tap_nets [list $centre_net]] {
  set inverting 0
  set driver    [[$net getFirstOutput] getInst]
  while {1} {
    incr inverting [inverts [$driver getMaster]]
    set input [[$driver findITerm A] getNet]
    if {$input eq $clock_net} {
      break
    }
    set driver [[$input getFirstOutput] getInst]
  }
  if {$inverting % 2} {
    utl::error FLW 949 "[$net getName] is inverted ($inverting inverting stages from core_clk)."
  }
}

# ----------------------------------------------------------------------------
# Every sink on a branch
# ----------------------------------------------------------------------------
set left         [llength [$clock_net getITerms]]
if {$left != 1} {
  utl::error FLW 952 "core_clk still drives [expr {$left - 1}] sinks besides the root."
}
foreach key [dict keys $sinks] {
  if {![regexp {^(strip\d+|south\d+|centre|centrestrip)_(free|gated)$} $key]} {
    utl::error FLW 953 "Clock branch $key has no head."
  }
}

# ----------------------------------------------------------------------------
# Legal places, kept from now on
# ----------------------------------------------------------------------------
detailed_placement
foreach inst $clock_cells {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
}

# Trunk, taps and risers: double width on M6 and M7
create_ndr -name clock_trunk -width {M6:M7 *2}
foreach net $clock_nets {
  if {$net ni $leaf_nets} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    route_on_layers M6-M7 [get_nets [$net getName]]
    set_dont_touch [get_nets [$net getName]]
  }
}

# ----------------------------------------------------------------------------
# Local trees below the heads, behind the strip gates and on ring_clk
# ----------------------------------------------------------------------------
set tree_nets    [lmap net $leaf_nets {$net getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [[[$block findBTerm ring_clk] getNet] getName]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
utl::info FLW 954 "Clock distribution: [llength $clock_cells] cells, [llength $tree_nets] nets for local trees."
