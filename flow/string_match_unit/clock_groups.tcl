# ============================================================================
# clock_groups.tcl -- clock branch of each top register by module and slice
# ============================================================================

# Branches of core_clk: strip0 to strip7 (the north strip's slices), south7
# (the south band facing lane 7), centre (south band centre) and centrestrip
# (the strip's centre registers). A register goes to a branch by its module
# and, in the strip, by the lane whose bits it holds; never by its place.
set ::clock_lane_bits 256

proc clock_branch {name} {
  set name [string map {\\ {}} $name]

  # Result queue entries and the read select copies, one slice per lane
  if {[regexp {^u_results\.g_entry\[\d+\]\.g_slice\[(\d+)\]\.} $name -> slice]} {
    return strip$slice
  }
  if {[regexp {^u_results\.slice_read_sel_q\[(\d+)\]} $name -> slice]} {
    return strip$slice
  }

  # Load register bits, 256 to a lane
  if {[regexp {^u_load\.data\[(\d+)\]} $name -> bit]} {
    return strip[expr {$bit / $::clock_lane_bits}]
  }

  # Output queue control and the load tag, at the strip's centre
  if {[regexp {^u_(results|load)\.} $name]} {
    return centrestrip
  }

  # First-match tracking and the carry from lane 7, at the east end
  if {[regexp {^u_(tracker|carry)\.} $name]} {
    return south7
  }

  return centre
}

# The strip has one slice a lane; the lanes are found by query, in the
# layout database or in a timing session, and checked against the lane count.
proc clock_lane_count {} {
  if {[llength [info commands ord::get_db_block]]} {
    set lanes 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq "match_lane"} {
        incr lanes
      }
    }
  } else {
    set lanes [llength [get_cells -quiet -filter "ref_name == match_lane" *]]
  }
  if {![info exists ::env(LANE_COUNT)] || $lanes != $::env(LANE_COUNT)} {
    set expected [expr {[info exists ::env(LANE_COUNT)] ? $::env(LANE_COUNT) : "a LANE_COUNT"}]
    if {[llength [info commands utl::error]]} {
      utl::error FLW 958 "Expected $expected lanes, found $lanes."
    }
    error "Expected $expected lanes, found $lanes."
  }
  return $lanes
}

# Branches in the order the scan chains visit them: neighbours share a tap
# or the trunk's nearest level.
proc clock_branch_order {} {
  set lanes [clock_lane_count]
  set order {}
  for {set slice 0} {$slice < $lanes} {incr slice} {
    lappend order strip$slice
  }
  return [concat $order south7 centre centrestrip]
}

# Scan order inside a branch: each result queue entry of a slice has its
# own gate and local tree, so a chain runs through one entry before the
# next, and its steps share the tree down to the leaf buffers.
proc clock_scan_group {name} {
  set branch [clock_branch $name]
  if {[regexp {^u_results\.g_entry\[(\d+)\]\.g_slice\[\d+\]\.} [string map {\\ {}} $name] -> entry]} {
    return $branch.entry$entry
  }
  return $branch.free
}

proc clock_scan_group_order {} {
  set order {}
  foreach branch [clock_branch_order] {
    lappend order $branch.free
    if {[string match strip* $branch]} {
      for {set entry 0} {$entry < 4} {incr entry} {
        lappend order $branch.entry$entry
      }
    }
  }
  return $order
}
