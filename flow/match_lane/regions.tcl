# ============================================================================
# regions.tcl -- register fences of the lane floorplan
# ============================================================================

set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set core         [$block getCoreArea]
set row_height   [[[lindex [$block getRows] 0] getSite] getHeight]

# ----------------------------------------------------------------------------
# Centre column and SRAM band, from the placed macros
# ----------------------------------------------------------------------------
set column_lly   [$core yMax]
set column_ury   [$core yMin]
set center_llx   [$core xMin]
set center_urx   [$core xMax]
set middle_x     [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set column_lly [expr {min($column_lly, [$box yMin])}]
  set column_ury [expr {max($column_ury, [$box yMax])}]
  if {[$box xMax] < $middle_x} {
    set center_llx [expr {max($center_llx, [$box xMax])}]
  } else {
    set center_urx [expr {min($center_urx, [$box xMin])}]
  }
}

# The centre column without the pin keep-outs and hold buffer bands
set side         [expr {round(($::env(LANE_PIN_KEEPOUT) + $::env(LANE_HOLD_BAND)) * $dbu)}]
set center_llx   [expr {$center_llx + $side}]
set center_urx   [expr {$center_urx - $side}]
set south_middle [expr {([$core yMin] + $column_lly) / 2}]
set band_middle  [expr {($column_lly + $column_ury) / 2}]

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------
# Each fence is as wide as given and as tall as its registers need at
# LANE_REGION_DENSITY, in whole rows: at the top edge (north), centred on the
# SRAM band (centre) or in the middle of the south region (south). The
# placer keeps other cells out of a fence, so the fences hold the registers
# alone and stay small.
set fences [list \
  north  [$core xMin] [$core xMax] [$core yMax] down \
         {u_write.write_data1_q* u_write.write_data2_q* u_result.result_q*} \
  center $center_llx $center_urx $band_middle both \
         {u_banks.data4_q*} \
  south  $center_llx $center_urx $south_middle both \
         {u_scan.end_state7_q* u_result.carry8_q* u_result.first_found_q* u_result.first_byte_q*}]

foreach {name llx urx anchor growth patterns} $fences {
  set members {}
  set area    0
  foreach pattern $patterns {
    set matched 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        incr matched
      }
    }
    if {$matched == 0} {
      utl::error FLW 904 "No register matches $pattern for fence $name."
    }
  }

  set rows   [expr {max(2, int(ceil($area / $::env(LANE_REGION_DENSITY) / ($urx - $llx) / $row_height)))}]
  set height [expr {$rows * $row_height}]
  switch $growth {
    down { set lly [expr {$anchor - $height}] }
    both { set lly [expr {$anchor - ($rows / 2) * $row_height}] }
  }
  set lly [expr {[$core yMin] + (($lly - [$core yMin]) / $row_height) * $row_height}]

  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $llx $lly $urx [expr {$lly + $height}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 905 [format "Fence %s: %d registers in %.2f x %.2f um." $name [llength $members] \
    [expr {($urx - $llx) / double($dbu)}] [expr {$height / double($dbu)}]]
}
