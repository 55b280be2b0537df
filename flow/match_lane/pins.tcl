# ============================================================================
# pins.tcl -- port placement of the lane
# ============================================================================

set block        [ord::get_db_block]
set tech         [ord::get_db_tech]
set die          [$block getDieArea]
set pin_layer    [$tech findLayer M5]

# ----------------------------------------------------------------------------
# Free M5 tracks along the north and south edges
# ----------------------------------------------------------------------------
# Tracks under an M5 supply strap, or within one spacing of it, are left
# out: a pin there would short to the strap where it enters the core.
set spacing      [$pin_layer getSpacing]
set half_width   [expr {[$pin_layer getWidth] / 2}]
set straps       {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $pin_layer} {
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
}

set tracks {}
foreach x [[$block findTrackGrid $pin_layer] getGridX] {
  if {$x - $half_width < [$die xMin] + $spacing || $x + $half_width > [$die xMax] - $spacing} {
    continue
  }
  set free 1
  foreach strap $straps {
    lassign $strap strap_llx strap_urx
    if {$x + $half_width + $spacing > $strap_llx && $x - $half_width - $spacing < $strap_urx} {
      set free 0
      break
    }
  }
  if {$free} {
    lappend tracks $x
  }
}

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

# Spreads the ports in order west to east over the free tracks of one edge
proc place_edge {names tracks y} {
  set count        [llength $names]
  set track_count  [llength $tracks]
  if {$count > $track_count} {
    utl::error FLW 902 "$count ports for $track_count free tracks."
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set index 0} {$index < $count} {incr index} {
    set track [lindex $tracks [expr {int(($index + 0.5) * $track_count / $count)}]]
    place_pin -pin_name [lindex $names $index] -layer M5 -force_to_die_boundary \
      -location [list [expr {$track / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

# ----------------------------------------------------------------------------
# North edge: load data and result, interleaved by byte
# ----------------------------------------------------------------------------
set wr_data      [bus_bits $block wr_data]
set result       [bus_bits $block result]
set north        {}
for {set byte 0} {$byte < [llength $result] / 8} {incr byte} {
  lappend north {*}[lrange $wr_data [expr {8 * $byte}] [expr {8 * $byte + 7}]]
  lappend north {*}[lrange $result  [expr {8 * $byte}] [expr {8 * $byte + 7}]]
}
place_edge $north $tracks [$die yMax]

# ----------------------------------------------------------------------------
# South edge: everything else
# ----------------------------------------------------------------------------
# Clock, reset, commands, scan and the ports of the south registers sit in
# the middle under the centre column, the class table on both sides of
# them. The scan chains' input and output pairs are spread over the middle
# in chain order, as the chains take the registers in stripes from west to
# east and most registers lie in the centre column.
set class_table  [bus_bits $block class_table]
set class_half   [expr {[llength $class_table] / 2}]

set middle_group [concat \
  [bus_bits $block rd_en] [bus_bits $block rd_bank] [bus_bits $block rd_word] \
  [bus_bits $block rd_kind] [bus_bits $block rd_steps] [bus_bits $block rd_delimit] \
  [bus_bits $block hold] [bus_bits $block rst] \
  [bus_bits $block carry_in] [bus_bits $block end_state] \
  [bus_bits $block clk] [bus_bits $block scan_en] \
  [bus_bits $block first_found] [bus_bits $block first_byte] \
  [bus_bits $block ld_en] [bus_bits $block ld_bank] [bus_bits $block ld_word] \
  [bus_bits $block push_en] [bus_bits $block push_slot] \
  [bus_bits $block drain_en] [bus_bits $block drain_slot] \
  [bus_bits $block drain_bank] [bus_bits $block drain_word]]

set scan_in      [bus_bits $block scan_in]
set scan_out     [bus_bits $block scan_out]
set chains       [llength $scan_in]
set total        [expr {[llength $middle_group] + 2 * $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set slot [expr {int(($chain + 0.5) * $total / $chains) - 1}]
  set middle_group [linsert $middle_group $slot [lindex $scan_in $chain] [lindex $scan_out $chain]]
}

set south [concat \
  [lrange $class_table 0 [expr {$class_half - 1}]] \
  $middle_group \
  [lrange $class_table $class_half end]]

set placed       [concat $north $south]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    utl::error FLW 903 "Port [$bterm getName] has no place on an edge."
  }
}

place_edge $south $tracks [$die yMin]
