# ============================================================================
# path_classes.tcl -- failing setup paths grouped by class
# ============================================================================
# Sourced into a timing session that holds a linked design, its parasitics
# and constraints. report_path_classes lists each endpoint's worst setup path
# below a slack, grouped by the block that launches it, the block that
# captures it and the cell where their clock paths part (the common point).
# A block is the first instance level at the top (u_sequencer, u_results,
# ...), and lane/u_... inside a lane; a port stands as port:NAME. Each class
# gives its count, its worst slack and its worst path's ends.

proc class_block {name} {
  # A lane instance: g_lane[3].u_lane/u_read/...
  if {[regexp {^g_lane\[\d+\]\.u_lane/([^/.\[]+)} $name -> inner]} {
    return "lane/$inner"
  }
  if {[regexp {^g_lane\[\d+\]\.u_lane/} $name]} {
    return "lane"
  }
  if {[string first / $name] < 0 && [string first . $name] < 0} {
    return "port:[regsub {\[\d+\]$} $name {}]"
  }
  regexp {^([^/.\[]+)} $name -> outer
  return $outer
}

# The clock pin of the launching register among a data path's pins
proc class_clock_pin {pins} {
  foreach pin $pins {
    if {![get_property $pin is_hierarchical] && [get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# The last cell that the launch and capture clock paths share, or "-"
proc class_common_point {path_end} {
  set data       [[$path_end path] pins]
  set launch_pin [class_clock_pin $data]
  if {$launch_pin eq ""} {
    return "-"
  }
  if {[catch {[$path_end target_clk_path] pins} capture] || ![llength $capture]} {
    return "-"
  }
  set capture    [lmap pin $capture {get_full_name $pin}]
  foreach pin [lrange $data [lsearch -exact $data $launch_pin] end] {
    set name     [get_full_name $pin]
    if {$name in $capture} {
      return [file dirname $name]
    }
  }
  return "-"
}

# Cells of a clock path are named by their role where the distribution
# names them; a lane's own cells stand as lane/...
proc class_point_name {name} {
  if {$name eq "-"} {
    return "-"
  }
  regsub {^g_lane\[\d+\]\.u_lane/} $name {lane/} name
  regsub -all {\d+} $name N name
  return $name
}

proc report_path_classes {{limit 0.0} {count 20000} {title "Failing setup paths by class"}} {
  set classes    [dict create]
  set total      0
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
                      -slack_max $limit -sort_by_slack] {
    set slack    [get_property $path_end slack]
    set from     [get_full_name [get_property $path_end startpoint]]
    set to       [get_full_name [get_property $path_end endpoint]]
    set key      [list [class_block $from] [class_block $to] [class_point_name [class_common_point $path_end]]]
    incr total
    if {![dict exists $classes $key]} {
      dict set classes $key [list 0 $slack "$from -> $to"]
    }
    lassign [dict get $classes $key] number worst ends
    dict set classes $key [list [expr {$number + 1}] $worst $ends]
  }
  puts "$title, slack below [format %.1f $limit] ps: $total endpoints in [dict size $classes] classes"
  puts [format "  %6s %8s  %-18s %-18s %-28s %s" paths worst launch capture "common point" "worst path"]
  set rows       {}
  dict for {key value} $classes {
    lappend rows [concat $key $value]
  }
  foreach row [lsort -real -index 4 $rows] {
    lassign $row from to point number worst ends
    puts [format "  %6d %8.1f  %-18s %-18s %-28s %s" $number $worst $from $to $point $ends]
  }
  return $total
}
