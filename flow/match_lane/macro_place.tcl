# ============================================================================
# macro_place.tcl -- SRAM columns and keep-outs of the lane
# ============================================================================

set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set core         [$block getCoreArea]
set core_llx     [expr {[$core xMin] / double($dbu)}]
set core_urx     [expr {[$core xMax] / double($dbu)}]
set core_ury     [expr {[$core yMax] / double($dbu)}]
set core_middle  [expr {($core_llx + $core_urx) / 2.0}]

# ----------------------------------------------------------------------------
# Banks, by query
# ----------------------------------------------------------------------------
set bank_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend bank_names [$inst getName]
  }
}
set bank_names [lsort -dictionary $bank_names]

if {[llength $bank_names] != 4} {
  utl::error FLW 901 "Expected four SRAM banks, found [llength $bank_names]."
}

set master       [[$block findInst [lindex $bank_names 0]] getMaster]
set sram_width   [expr {[$master getWidth] / double($dbu)}]
set sram_height  [expr {[$master getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------
# Flush with the west and east core edges under the north register region,
# so that no sliver of rows is left beside a macro. The west pair is
# mirrored: every pin edge faces the centre column. Abutted, the lowest read
# data pin of the upper macro lies 48 nm above the full M4 obstruction of
# the lower one, where wide metal needs 72 nm; LANE_SRAM_GAP parts them, and
# the row halo keeps the gap free of rows.
set column_top   [expr {$core_ury - $::env(LANE_NORTH_HEIGHT)}]
set upper_y      [expr {$column_top - $sram_height}]
set lower_y      [expr {$column_top - 2 * $sram_height - $::env(LANE_SRAM_GAP)}]
set west_x       $core_llx
set east_x       [expr {$core_urx - $sram_width}]

set places [list \
  [list $west_x $upper_y MY] \
  [list $west_x $lower_y MY] \
  [list $east_x $upper_y R0] \
  [list $east_x $lower_y R0]]

foreach name $bank_names place $places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Hold buffer bands
# ----------------------------------------------------------------------------
# The tap step cuts the rows within LANE_PIN_KEEPOUT of each macro, which
# keeps the pin edges free for access. Behind that keep-out a soft blockage
# holds the global placer off a band that the hold repair then fills with
# buffers on the macro inputs.
set keepout      $::env(LANE_PIN_KEEPOUT)
set band         $::env(LANE_HOLD_BAND)

foreach name $bank_names {
  set box [[$block findInst $name] getBBox]
  set llx [expr {[$box xMin] / double($dbu)}]
  set urx [expr {[$box xMax] / double($dbu)}]

  if {$urx < $core_middle} {
    set band_llx [expr {$urx + $keepout}]
    set band_urx [expr {$band_llx + $band}]
  } else {
    set band_urx [expr {$llx - $keepout}]
    set band_llx [expr {$band_urx - $band}]
  }

  set blockage [odb::dbBlockage_create $block \
    [expr {round($band_llx * $dbu)}] [$box yMin] \
    [expr {round($band_urx * $dbu)}] [$box yMax]]
  $blockage setSoft
}
