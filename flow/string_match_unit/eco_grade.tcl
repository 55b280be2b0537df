# ============================================================================
# eco_grade.tcl -- Vt swaps for the faster grade on the routed top
# ============================================================================
# The top is built to the main grade's constraints. This stage reads the
# routed database with the faster grade's constraints (ECO_SDC), takes the
# extracted routes at the slow corner, and swaps each cell of logic on a
# path below ECO_SETUP_MARGIN to its SLVT twin, a round at a time, until no
# such path is left or no cell on them can be swapped. A Vt twin has the
# same footprint and pins, so no wire changes. Registers, clock gates, the
# clock network and the hold repair's cells are left alone. The routed
# database (STAGE_ODB) is kept, and the result goes to ECO_ODB. Timing
# reads the hand-off parasitics of the routed database (ECO_SPEF).

set started      [clock seconds]
set lib_dir      $::env(PLATFORM_DIR)/lib/NLDM
# The port budgets count from the register nearest the mean arrival at the
# corners loaded, and sign-off picks it at each corner alone, so the swaps
# time the slow corner by itself; with the fast corner loaded too, run T39's
# scan_out[56] read 50 ps more slack than sign-off's reference gives it.
# Hold at the fast corner is checked after the stage (eco_hold.tcl).
set corners      {slow SS}

define_corners {*}[dict keys $corners]
dict for {corner process} $corners {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
  read_liberty -corner $corner $::env(LANE_VIEW_DIR)/match_lane_$corner.lib
}

# The hand-off parasitics of the routed top (ECO_SPEF): the router's own
# extraction leaves the vias at zero ohms and read the strip's clock risers
# 10 to 15 ps early. A Vt twin keeps every wire, so they hold after the
# swaps too.
read_db $::env(STAGE_ODB)
read_spef $::env(ECO_SPEF)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set margin       $::env(ECO_SETUP_MARGIN)
set rounds       $::env(ECO_ROUNDS)
set db           [ord::get_db]

proc worst {side corner} {
  return [worst_slack -corner $corner -$side]
}

# The SLVT twin of a cell of logic, or "" where there is none to take
proc twin {cell} {
  set master [get_property $cell ref_name]
  if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $master -> base]} {
    return ""
  }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TIE|TAP|FILL|DECAP)} $base]} {
    return ""
  }
  if {[get_property $cell is_sequential] || [get_property $cell is_clock_gate]} {
    return ""
  }
  # Cells of the hold repair keep their delay
  if {[string match hold* [get_full_name $cell]]} {
    return ""
  }
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  if {$inst eq "NULL" || [$inst isDoNotTouch]} {
    return ""
  }
  set name ${base}_ASAP7_75t_SL
  if {[$::db findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# ----------------------------------------------------------------------------
# SLVT cells back to LVT where the grade leaves room
# ----------------------------------------------------------------------------
# The repairs before the route choose threshold voltages path by path and
# leave SLVT cells where slack is to spare. Each SLVT cell of logic with
# ECO_RECOVER_SLACK or more through it goes back to its LVT twin, a round at
# a time; swaps on any path that then falls below ECO_RECOVER_FLOOR are
# undone, so no path ends below that floor or below where it stood.
proc lvt_twin {cell} {
  set master [get_property $cell ref_name]
  if {![regexp {^(.+)_ASAP7_75t_SL$} $master -> base]} {
    return ""
  }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TIE|TAP|FILL|DECAP)} $base]} {
    return ""
  }
  if {[get_property $cell is_sequential] || [get_property $cell is_clock_gate]} {
    return ""
  }
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  if {$inst eq "NULL" || [$inst isDoNotTouch]} {
    return ""
  }
  set name ${base}_ASAP7_75t_L
  if {[$::db findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# Worst setup slack through a cell's output, or "" off the timed data paths
proc cell_slack {cell} {
  set worst ""
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < 1e6 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Cells of a path's data part, from its endpoint back to the launching
# register's clock pin
proc path_cells {path} {
  set cells {}
  foreach pin [[$path path] pins] {
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    if {[get_property $pin is_register_clock]} {
      break
    }
    lappend cells [get_full_name [get_cells -of_objects $pin]]
  }
  return $cells
}

set recover_slack $::env(ECO_RECOVER_SLACK)
set recover_floor $::env(ECO_RECOVER_FLOOR)
set slvt_before  [llength [get_cells -hierarchical -quiet -filter "ref_name =~ *_ASAP7_75t_SL"]]
set recovered    {}
for {set round 1} {$round <= $rounds} {incr round} {
  set changed [dict create]
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ *_ASAP7_75t_SL"] {
    set master [lvt_twin $cell]
    set slack  [cell_slack $cell]
    if {$master eq "" || $slack eq "" || $slack < $recover_slack} {
      continue
    }
    dict set changed [get_full_name $cell] [get_property $cell ref_name]
    replace_cell $cell $master
  }
  if {![dict size $changed]} {
    break
  }
  set undone 0
  while {1} {
    set back {}
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max $recover_floor \
                    -group_path_count 20000 -endpoint_path_count 1] {
      foreach name [path_cells $path] {
        if {[dict exists $changed $name]} {
          lappend back $name
        }
      }
    }
    set back [lsort -unique $back]
    if {![llength $back]} {
      break
    }
    foreach name $back {
      replace_cell [get_cells $name] [dict get $changed $name]
      dict unset changed $name
      incr undone
    }
  }
  lappend recovered {*}[dict keys $changed]
  utl::info FLW 998 [format "Recovery round %d: %d SLVT cells to LVT, %d undone, setup now %.1f ps." \
    $round [dict size $changed] $undone [worst max slow]]
  if {![dict size $changed]} {
    break
  }
}
set slvt_after   [llength [get_cells -hierarchical -quiet -filter "ref_name =~ *_ASAP7_75t_SL"]]
utl::info FLW 999 "SLVT cells $slvt_before -> $slvt_after after the recovery."

# ----------------------------------------------------------------------------
# Swaps to SLVT on the paths that miss the grade
# ----------------------------------------------------------------------------
set setup_before [worst max slow]
utl::info FLW 990 [format "Grade constraints %s: setup %.1f ps (slow)." \
  [file tail $::env(ECO_SDC)] $setup_before]

set swapped      {}
for {set round 1} {$round <= $rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -slack_max $margin \
               -group_path_count 5000 -endpoint_path_count 1]
  if {![llength $paths]} {
    break
  }
  set cells [dict create]
  foreach path $paths {
    # The data path only: a path's pins run from its endpoint back to the
    # clock source, so those ahead of the launching register's clock pin;
    # no cell of the clock network is taken
    set pins [[$path path] pins]
    set end  [expr {[llength $pins] - 1}]
    for {set index 0} {$index < [llength $pins]} {incr index} {
      set pin [lindex $pins $index]
      if {![get_property $pin is_hierarchical] && [get_property $pin is_register_clock]} {
        set end [expr {$index - 1}]
        break
      }
    }
    foreach pin [lrange $pins 0 $end] {
      if {[get_property $pin is_hierarchical]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      dict set cells [get_full_name $cell] $cell
    }
  }
  set count 0
  dict for {name cell} $cells {
    set master [twin $cell]
    if {$master ne ""} {
      lappend swapped [list $name [get_property $cell ref_name] $master]
      replace_cell $cell $master
      incr count
    }
  }
  utl::info FLW 991 [format "Round %d: %d endpoints below %.1f ps, %d cells to SLVT, setup now %.1f ps." \
    $round [llength $paths] $margin $count [worst max slow]]
  if {$count == 0} {
    break
  }
}

set setup_after  [worst max slow]
utl::info FLW 992 [format "%d cells swapped in all; setup %.1f ps (slow), in %d s." \
  [llength $swapped] $setup_after [expr {[clock seconds] - $started}]]
foreach entry $swapped {
  lassign $entry name from to
  utl::info FLW 993 "Swapped $name: $from -> $to."
}
if {$setup_after < $margin} {
  utl::warn FLW 995 [format "Setup stays %.1f ps, below the margin of %.1f ps." $setup_after $margin]
}

write_db $::env(ECO_ODB)
