# ============================================================================
# pins.tcl -- port placement of the top and the north pin order
# ============================================================================

set block        [ord::get_db_block]
set tech         [ord::get_db_tech]
set dbu          [$block getDbUnitsPerMicron]
set die          [$block getDieArea]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
# Bits of a bus, lowest first
proc bus_bits {block bus} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $bus} {
      lappend bits [list 0 $name]
    } elseif {[regexp {^(.+)\[(\d+)\]$} $name -> base index] && $base eq $bus} {
      lappend bits [list $index $name]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Tracks of a layer from low to high (dbu) that a pin can take at the edge
# at edge_y: not within one spacing of a supply strap that reaches the edge,
# and at least two tracks apart.
proc free_tracks {block layer_name low high edge_y} {
  set layer    [[ord::get_db_tech] findLayer $layer_name]
  set spacing  [$layer getSpacing]
  set half     [expr {[$layer getWidth] / 2}]
  set reach    [expr {5 * [$block getDbUnitsPerMicron]}]
  set straps   {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne $layer} {
          continue
        }
        if {[$wire yMin] - $reach < $edge_y && [$wire yMax] + $reach > $edge_y} {
          lappend straps [list [$wire xMin] [$wire xMax]]
        }
      }
    }
  }
  set grid_x   [[$block findTrackGrid $layer] getGridX]
  set last     -1
  set tracks   {}
  foreach x $grid_x {
    if {$x - $half < $low || $x + $half > $high} {
      continue
    }
    if {$last >= 0 && $x - $last < 2 * [$layer getPitchX]} {
      continue
    }
    set free 1
    foreach strap $straps {
      lassign $strap strap_llx strap_urx
      if {$x + $half + $spacing > $strap_llx && $x - $half - $spacing < $strap_urx} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend tracks $x
      set last $x
    }
  }
  return $tracks
}

# Spreads names in order, west to east, over a list of {x layer} slots
proc place_spread {names slots y} {
  set count       [llength $names]
  set slot_count  [llength $slots]
  if {$count > $slot_count} {
    utl::error FLW 950 "$count ports for $slot_count free tracks."
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $slots [expr {int(($index + 0.5) * $slot_count / $count)}]] x layer
    place_pin -pin_name [lindex $names $index] -layer $layer -force_to_die_boundary \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

# The lane pin that a port drives or reads, through port buffers
proc lane_pin_of {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq "match_lane"} {
        return $iterm
      }
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        if {[$iterm isInputSignal] && [$bterm getIoType] eq "INPUT"} {
          set next [[[$iterm getInst] getFirstOutput] getNet]
        } elseif {[$iterm isOutputSignal] && [$bterm getIoType] eq "OUTPUT"} {
          foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal]} {
              set next [$input getNet]
            }
          }
        }
      }
    }
    set net $next
  }
  return "NULL"
}

proc slots_of {tracks layer} {
  return [lmap x $tracks {list $x $layer}]
}

# ----------------------------------------------------------------------------
# Lanes, by query
# ----------------------------------------------------------------------------
set lane_boxes   {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "match_lane"} {
    regexp {(\d+)\D*$} [$inst getName] -> number
    lappend lane_boxes [list $number [$inst getBBox]]
  }
}
set lane_boxes   [lmap entry [lsort -integer -index 0 $lane_boxes] {lindex $entry 1}]
set lane_count   [llength $lane_boxes]
set middle_west  [lindex $lane_boxes [expr {$lane_count / 2 - 1}]]
set middle_east  [lindex $lane_boxes [expr {$lane_count / 2}]]

# ----------------------------------------------------------------------------
# North edge: load and result bytes over their lanes
# ----------------------------------------------------------------------------
# Load byte j and result byte j stand side by side over lane j / 32, in the
# load-store unit's byte order, bit 0 west. Each lane's 512 pins spread over
# the free M5 tracks above it.
set load_data    [bus_bits $block load_data]
set result_data  [bus_bits $block result_data]
set lane_bytes   [expr {[llength $load_data] / 8 / $lane_count}]

for {set lane 0} {$lane < $lane_count} {incr lane} {
  set names {}
  for {set byte [expr {$lane * $lane_bytes}]} {$byte < ($lane + 1) * $lane_bytes} {incr byte} {
    lappend names {*}[lrange $load_data   [expr {8 * $byte}] [expr {8 * $byte + 7}]]
    lappend names {*}[lrange $result_data [expr {8 * $byte}] [expr {8 * $byte + 7}]]
  }
  set box [lindex $lane_boxes $lane]
  set tracks [free_tracks $block M5 [$box xMin] [$box xMax] [$die yMax]]
  place_spread $names [slots_of $tracks M5] [$die yMax]
}

# ----------------------------------------------------------------------------
# North edge: issue link and load and result controls at the centre
# ----------------------------------------------------------------------------
# Over the channel between the two middle lanes, down which these nets run
# to the south band. The channel is too narrow for them on M5 alone, so they
# alternate between M5 and M7 tracks.
set center_names [concat \
  [bus_bits $block issue_op] [bus_bits $block issue_valid] [bus_bits $block issue_ready] \
  [bus_bits $block load_valid] [bus_bits $block load_reg] [bus_bits $block load_beat] \
  [bus_bits $block result_valid] [bus_bits $block result_ready]]

set channel_llx  [$middle_west xMax]
set channel_urx  [$middle_east xMin]
set center_slots [lsort -integer -index 0 [concat \
  [slots_of [free_tracks $block M5 $channel_llx $channel_urx [$die yMax]] M5] \
  [slots_of [free_tracks $block M7 $channel_llx $channel_urx [$die yMax]] M7]]]
place_spread $center_names $center_slots [$die yMax]

# ----------------------------------------------------------------------------
# South edge: clocks, resets and scan
# ----------------------------------------------------------------------------
# Scan ports of the lanes' chains stand under the lane pins they reach. The
# core clock, its reset and the scan enable are at the centre, under the
# beat sequencer; the ring clock and reset under the ring at the west end.
# The top's own chains share the rest of the edge evenly.
set die_width    [expr {[$die xMax] - [$die xMin]}]
set die_middle   [expr {([$die xMin] + [$die xMax]) / 2}]
set ring_x       [expr {[[lindex $lane_boxes 0] xMin] + 10 * $dbu}]
set wish         [list \
  [list core_rst_n [expr {$die_middle - $dbu}]] \
  [list core_clk   $die_middle] \
  [list scan_en    [expr {$die_middle + $dbu}]] \
  [list ring_rst_n $ring_x] \
  [list ring_clk   [expr {$ring_x + $dbu}]]]

set top_chain_in  {}
set top_chain_out {}
foreach name [concat [bus_bits $block scan_in] [bus_bits $block scan_out]] {
  set bterm [$block findBTerm $name]
  set iterm [lane_pin_of $bterm]
  if {$iterm ne "NULL"} {
    set pin_box [$iterm getBBox]
    lappend wish [list $name [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  } elseif {[string match scan_in* $name]} {
    lappend top_chain_in $name
  } else {
    lappend top_chain_out $name
  }
}
set top_chains   [llength $top_chain_in]
for {set chain 0} {$chain < $top_chains} {incr chain} {
  set x [expr {[$die xMin] + round(($chain + 0.5) * $die_width / $top_chains)}]
  lappend wish [list [lindex $top_chain_in $chain] $x]
  lappend wish [list [lindex $top_chain_out $chain] [expr {$x + $dbu}]]
}

# Each port takes the free track nearest to its wish, in order from west
set south_tracks [free_tracks $block M5 [$die xMin] [$die xMax] [$die yMin]]
set used         [lrepeat [llength $south_tracks] 0]
foreach entry [lsort -integer -index 1 $wish] {
  lassign $entry name x
  set best -1
  for {set index 0} {$index < [llength $south_tracks]} {incr index} {
    if {[lindex $used $index]} {
      continue
    }
    if {$best < 0 || abs([lindex $south_tracks $index] - $x) < abs([lindex $south_tracks $best] - $x)} {
      set best $index
    }
  }
  lset used $best 1
  place_pin -pin_name $name -layer M5 -force_to_die_boundary \
    -location [list [expr {[lindex $south_tracks $best] / double($dbu)}] [expr {[$die yMin] / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# West and east edges: ring in, first-match index out
# ----------------------------------------------------------------------------
# On M4 in the middle of the south band, south to north, four tracks apart.
set band_middle  [expr {([$die yMin] + [[lindex $lane_boxes 0] yMin]) / 2}]
set step         [expr {4 * [[$tech findLayer M4] getPitchY]}]

set west_names   [concat [bus_bits $block ring_in] [bus_bits $block ring_shift] \
  [bus_bits $block ring_update] [bus_bits $block ring_out]]
set east_names   [concat [bus_bits $block match_valid] [bus_bits $block match_index]]

foreach names [list $west_names $east_names] x [list [$die xMin] [$die xMax]] {
  set y [expr {$band_middle - [llength $names] * $step / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -force_to_die_boundary \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set y [expr {$y + $step}]
  }
}

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 951 "Port [$bterm getName] has no place on an edge."
  }
}

# ----------------------------------------------------------------------------
# North pin order
# ----------------------------------------------------------------------------
set north        {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == [$die yMax]} {
        lappend north [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName] \
          [[$box getTechLayer] getName]]
      }
    }
  }
}

set order_file   [open $::env(NORTH_PIN_ORDER) w]
puts $order_file [format "%-6s %-18s %-6s %s" position port layer x_um]
set position     0
foreach entry [lsort -integer -index 0 $north] {
  lassign $entry x name layer
  puts $order_file [format "%-6d %-18s %-6s %.3f" $position $name $layer [expr {$x / double($dbu)}]]
  incr position
}
close $order_file
utl::info FLW 952 "$position north pins written to $::env(NORTH_PIN_ORDER)."
