# ============================================================================
# regions.tcl -- class table at the centre of the south band
# ============================================================================

set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set die          [$block getDieArea]

# ----------------------------------------------------------------------------
# Lane row, by query
# ----------------------------------------------------------------------------
set row_lly      [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "match_lane"} {
    set row_lly [expr {min($row_lly, [[$inst getBBox] yMin])}]
  }
}

# ----------------------------------------------------------------------------
# Class table
# ----------------------------------------------------------------------------
# Centred on the die, a gap below the lanes' south pins, so that the
# sequencer under them keeps its place. Other cells may share the region.
set middle_x     [expr {([$die xMin] + [$die xMax]) / 2}]
set half_width   [expr {round($::env(TABLE_REGION_WIDTH) * $dbu / 2)}]
set ury          [expr {$row_lly - round($::env(TABLE_REGION_GAP) * $dbu)}]
set lly          [expr {$ury - round($::env(TABLE_REGION_HEIGHT) * $dbu)}]

set members      {}
foreach inst [$block getInsts] {
  if {[string match u_table.class_table* [$inst getName]]} {
    lappend members $inst
  }
}
if {[llength $members] == 0} {
  utl::error FLW 947 "No class table register to place."
}

set region       [odb::dbRegion_create $block class_table]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$middle_x - $half_width}] $lly [expr {$middle_x + $half_width}] $ury
set group        [odb::dbGroup_create $region class_table]
foreach inst $members {
  $group addInst $inst
}
utl::info FLW 948 [format "Class table: %d registers in %.1f x %.1f um at the centre." [llength $members] \
  [expr {2.0 * $half_width / $dbu}] [expr {($ury - $lly) / double($dbu)}]]
