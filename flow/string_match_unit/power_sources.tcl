# ============================================================================
# power_sources.tcl -- supply feed points on the M9 straps
# ============================================================================

read_db $::env(STAGE_ODB)

set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set die          [$block getDieArea]

# ----------------------------------------------------------------------------
# Bump grid
# ----------------------------------------------------------------------------
# Each rail has a bump every 50 um in both directions, the VSS grid shifted
# by half a pitch from the VDD grid. A bump feeds every M9 strap of its
# rail that runs under its 16 um pad, at the pad's centre line.
set bump_pitch   50.0
set pad_size     16.0
set origins      [dict create VDD 25.0 VSS 50.0]

set die_width    [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set die_height   [expr {([$die yMax] - [$die yMin]) / double($dbu)}]

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
set toml         [open $::env(POWER_SOURCES) w]
puts $toml "\[power\]"

foreach rail {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
          [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
      }
    }
  }
  if {[llength $straps] == 0} {
    utl::error FLW 960 "$rail has no M9 straps."
  }

  set points {}
  set origin [dict get $origins $rail]
  for {set bump_y $origin} {$bump_y < $die_height} {set bump_y [expr {$bump_y + $bump_pitch}]} {
    for {set bump_x $origin} {$bump_x < $die_width} {set bump_x [expr {$bump_x + $bump_pitch}]} {
      set fed 0
      foreach strap $straps {
        lassign $strap strap_x strap_lly strap_ury
        if {abs($strap_x - $bump_x) <= $pad_size / 2 && $strap_lly <= $bump_y && $bump_y <= $strap_ury} {
          lappend points [format {["M9", %.3f, %.3f]} $strap_x $bump_y]
          incr fed
        }
      }
      if {$fed == 0} {
        utl::error FLW 961 [format "No %s strap under the bump at %.1f, %.1f um." $rail $bump_x $bump_y]
      }
    }
  }

  puts $toml "sources.$rail = \["
  puts $toml "  [join $points ",\n  "],"
  puts $toml "\]"
  utl::info FLW 962 "$rail fed at [llength $points] points."
}

close $toml
