# ============================================================================
# lanes.tcl -- lane row and channel blockages of the top
# ============================================================================

set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set die          [$block getDieArea]
set die_llx      [expr {[$die xMin] / double($dbu)}]
set die_urx      [expr {[$die xMax] / double($dbu)}]
set die_ury      [expr {[$die yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Lanes, by query
# ----------------------------------------------------------------------------
# A lane's number is the last number in its instance name, as the generate
# loop writes it.
set lanes        {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "match_lane"} {
    continue
  }
  if {![regexp {(\d+)\D*$} [$inst getName] -> number]} {
    utl::error FLW 940 "Lane [$inst getName] has no number in its name."
  }
  lappend lanes [list $number $inst]
}
set lanes        [lsort -integer -index 0 $lanes]

set lane_count   [llength $lanes]
if {$lane_count != $::env(LANE_COUNT)} {
  utl::error FLW 941 "Expected $::env(LANE_COUNT) lanes, found $lane_count."
}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  if {[lindex $lanes $lane 0] != $lane} {
    utl::error FLW 942 "Lane numbers are not 0 to [expr {$lane_count - 1}]."
  }
}

set master       [[lindex $lanes 0 1] getMaster]
set lane_width   [expr {[$master getWidth] / double($dbu)}]
set lane_height  [expr {[$master getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Row geometry
# ----------------------------------------------------------------------------
# Lane origins stay on a 0.432 um grid, the common multiple of the M5 pitch
# and the site width, so that the lanes' M5 pins lie on the top's tracks.
# The channel is rounded to that grid and must stay within its limit.
set grid         0.432
set row_grid     0.27
set lane_pitch   [expr {round(($lane_width + $::env(LANE_CHANNEL)) / $grid) * $grid}]
set channel      [expr {$lane_pitch - $lane_width}]
if {$channel > $::env(LANE_CHANNEL_MAX) + 1e-6} {
  utl::error FLW 943 [format "Channel of %.3f um is over the limit of %.3f um." \
    $channel $::env(LANE_CHANNEL_MAX)]
}
if {2 * $::env(MACRO_ROWS_HALO_X) < $channel} {
  utl::error FLW 944 "MACRO_ROWS_HALO_X leaves rows in the channels."
}

set row_width    [expr {$lane_count * $lane_width + ($lane_count - 1) * $channel}]
set row_llx      [expr {floor(($die_llx + $die_urx - $row_width) / 2.0 / $grid) * $grid}]
set row_lly      [expr {floor(($die_ury - $::env(NORTH_STRIP_HEIGHT) - $lane_height) / $row_grid) * $row_grid}]
set row_ury      [expr {$row_lly + $lane_height}]

utl::info FLW 945 [format "Lane row %.3f to %.3f um wide, %.3f to %.3f um high, channels %.3f um." \
  $row_llx [expr {$row_llx + $row_width}] $row_lly $row_ury $channel]
utl::info FLW 946 [format "North strip %.3f um, south band %.3f um." \
  [expr {$die_ury - $row_ury}] $row_lly]

# ----------------------------------------------------------------------------
# Placement, lane 0 west, all R0
# ----------------------------------------------------------------------------
foreach entry $lanes {
  lassign $entry lane inst
  set x [expr {$row_llx + $lane * $lane_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $row_lly] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# Hard placement blockages over the full height of the lane row. The tap
# step cuts the channel rows through MACRO_ROWS_HALO_X.
for {set lane 0} {$lane < $lane_count - 1} {incr lane} {
  set west_box [[lindex $lanes $lane 1] getBBox]
  set east_box [[lindex $lanes [expr {$lane + 1}] 1] getBBox]
  odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$east_box yMax]
}
