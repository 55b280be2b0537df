# ============================================================================
# hold_chains.tcl -- hold chains, their clock relation and their need
# ============================================================================

# A chain is a run of hold<N> cells that drive one another. It is counted
# once, at its first cell, and holds the pins it feeds past its last cell.
# The caller sets ::chain_prefix (the hierarchy of the level, "" for the
# top) and ::chain_lanes (lane instances, for the owner of a name).

proc chain_escape {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc chain_owner {name} {
  foreach lane $::chain_lanes {
    if {[string first "$lane/" $name] == 0} {
      return $lane
    }
  }
  return ""
}

proc chain_pin {cell direction} {
  return [lindex [get_pins -of_objects $cell -filter "direction == $direction"] 0]
}

# Leaf driver of a net, or "" when it is driven from a port or from outside
# the level's hierarchy
proc chain_driver {net} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {![get_property $pin is_hierarchical]} {
      return $pin
    }
  }
  return ""
}

# Tcl handles of the timer name their class
proc is_leaf_pin {object} {
  return [expr {[string match *_p_Pin $object] && ![get_property $object is_hierarchical]}]
}

proc is_buffer_cell {cell} {
  set lib [get_lib_cells -quiet -of_objects $cell]
  return [expr {[llength $lib] && [get_property $lib is_buffer]}]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
proc hold_cells_under {prefix} {
  set found      {}
  foreach cell [get_cells -quiet [chain_escape $prefix]hold*] {
    if {[regexp {^hold\d+$} [string range [get_full_name $cell] [string length $prefix] end]]} {
      lappend found $cell
    }
  }
  return $found
}

# Each chain as {head members sinks}, sinks being the leaf pins, ports and
# hierarchical pins that the chain's nets feed besides its own cells, each
# with its net
proc hold_chains {cells} {
  set hold       [dict create]
  foreach cell $cells {
    dict set hold [get_full_name $cell] 1
  }
  set chains     {}
  foreach cell $cells {
    set driver   [chain_driver [get_nets -of_objects [chain_pin $cell input]]]
    if {$driver ne "" && [dict exists $hold [get_full_name [get_cells -of_objects $driver]]]} {
      continue
    }
    set members  {}
    set sinks    {}
    set queue    [list $cell]
    while {[llength $queue]} {
      set queue  [lassign $queue current]
      lappend members [get_full_name $current]
      set net    [get_nets -of_objects [chain_pin $current output]]
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set load [get_cells -of_objects $pin]
        if {![get_property $pin is_hierarchical] && [dict exists $hold [get_full_name $load]]} {
          lappend queue $load
        } else {
          lappend sinks [list $pin $net]
        }
      }
      foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "output"} {
          lappend sinks [list $port $net]
        }
      }
    }
    lappend chains [list [get_full_name $cell] $members $sinks]
  }
  return $chains
}

# ----------------------------------------------------------------------------
# Need
# ----------------------------------------------------------------------------
# Hold slack at each pin the chain feeds, less the chain's own delay on the
# same edge: the cells and the wires they drive, from the first cell's
# input to that pin. The driver's wire to the first cell stays, since the
# load would keep a wire of about that length without the chain. A port or
# a lane pin carries no arrival, so the last cell's output stands for it.
# Returns the worst margin, or "" where no edge is timed.
proc chain_margin {head sinks} {
  set input      [chain_pin [get_cells [chain_escape $head]] input]
  set worst      ""
  foreach pair $sinks {
    lassign $pair sink net
    set point    $sink
    if {![is_leaf_pin $sink]} {
      set point  [chain_driver $net]
    }
    foreach edge {rise fall} {
      set slack  [get_property $point slack_min_$edge]
      set late   [get_property $point arrival_min_$edge]
      set early  [get_property $input arrival_min_$edge]
      if {abs($slack) > 1e20 || abs($late) > 1e20 || abs($early) > 1e20} {
        continue
      }
      set margin [expr {$slack - ($late - $early)}]
      if {$worst eq "" || $margin < $worst} {
        set worst $margin
      }
    }
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Clock relation
# ----------------------------------------------------------------------------
# Of the worst hold path through the chain's first cell, in this order:
#   boundary  launch and capture lie in different levels (ports count as top)
#   port      the path starts at an input port or ends at an output port
#   leaf      both register clock pins sit on one clock net
#   gated     either clock path passes a clock gate
#   branch    the clock paths share a buffer below the level's clock root
#   across    they part at the root or come from different clocks
#   untimed   no hold path goes through the chain in this mode
set relation_names {
  boundary "boundary"
  port     "port"
  leaf     "same leaf"
  gated    "gated stage clock"
  branch   "same branch"
  across   "across branches"
  untimed  "untimed"
}

proc clock_pin_index {names} {
  set index      0
  foreach name $names {
    set pin      [get_pins -quiet [chain_escape $name]]
    if {[llength $pin] && ![get_property $pin is_hierarchical] && [get_property $pin is_register_clock]} {
      return $index
    }
    incr index
  }
  return -1
}

# Pins of a clock path from the register up to, not including, the root
# cell of the level
proc below_root {names roots} {
  set kept       {}
  foreach name $names {
    if {[file dirname $name] in $roots} {
      break
    }
    lappend kept $name
  }
  return $kept
}

proc gated_path {names} {
  foreach name $names {
    set cell     [get_cells -quiet [chain_escape [file dirname $name]]]
    if {[llength $cell] && [regexp {^ICG} [get_property $cell ref_name]]} {
      return 1
    }
  }
  return 0
}

# Relation and slack of the worst hold path through a pin; roots are the
# root cells of the level's clock
proc chain_relation {through roots} {
  set worst      {}
  foreach path_end [find_timing_paths -path_delay min -through $through -group_path_count 1 \
                      -endpoint_path_count 1 -sort_by_slack] {
    set slack    [get_property $path_end slack]
    if {[llength $worst] && $slack >= [lindex $worst 0]} {
      continue
    }
    set data     [lmap pin [[$path_end path] pins] {get_full_name $pin}]
    set capture  {}
    catch {set capture [lmap pin [[$path_end target_clk_path] pins] {get_full_name $pin}]}
    set worst    [list $slack [get_full_name [get_property $path_end startpoint]] \
                    [get_full_name [get_property $path_end endpoint]] $data $capture]
  }
  if {![llength $worst]} {
    return untimed
  }
  lassign $worst slack start end data capture

  set launch     {}
  set index      [clock_pin_index $data]
  if {$index >= 0} {
    set launch   [lrange $data $index end]
  }
  set start_level [expr {[string first / $start] < 0 ? "" : [chain_owner $start]}]
  set end_level   [expr {[string first / $end] < 0 ? "" : [chain_owner $end]}]
  if {$start_level ne $end_level} {
    return boundary
  }
  if {[string first / $start] < 0 || [string first / $end] < 0 || ![llength $launch] || ![llength $capture]} {
    return port
  }
  if {[lindex $launch 1] eq [lindex $capture 1]} {
    return leaf
  }
  if {[gated_path $launch] || [gated_path $capture]} {
    return gated
  }
  set launch     [below_root [lrange $launch 1 end] $roots]
  set capture    [below_root [lrange $capture 1 end] $roots]
  foreach name $launch {
    if {$name in $capture} {
      return branch
    }
  }
  return across
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
# Chains are records {class relation margin cells kind}. Prints the counts by
# class, by relation, class by relation, and the chains that miss hold
# without their cells; returns 1 when every count adds up.
proc chain_tables {title records class_names mode} {
  global relation_names
  set total_cells 0
  foreach record $records {
    incr total_cells [lindex $record 3]
  }
  set ok         1

  puts ""
  puts "$title: chains by end class, mode $mode (needed: slack less the chain's delay below 0 ps)"
  puts [format "  %-28s %7s %7s %7s  %s" class cells chains needed "leading kinds"]
  set summed_cells 0
  set summed_chains 0
  foreach {class label} $class_names {
    set cells    0
    set chains   0
    set needed   0
    set kinds    [dict create]
    foreach record $records {
      lassign $record record_class relation margin count kind
      if {$record_class ne $class} {
        continue
      }
      incr cells $count
      incr chains
      if {$margin ne "" && $margin < 0} {
        incr needed
      }
      dict incr kinds $kind
    }
    incr summed_cells $cells
    incr summed_chains $chains
    set leading  [lrange [lsort -stride 2 -index 1 -integer -decreasing $kinds] 0 5]
    set first    [expr {[llength $leading] ? "[lindex $leading 1]: [lindex $leading 0]" : "-"}]
    puts [format "  %-28s %7d %7d %7d  %s" $label $cells $chains $needed $first]
    foreach {kind count} [lrange $leading 2 end] {
      puts [format "  %-28s %7s %7s %7s  %d: %s" "" "" "" "" $count $kind]
    }
  }
  puts [format "  %-28s %7d %7d" total $summed_cells $summed_chains]
  if {$summed_cells != $total_cells || $summed_chains != [llength $records]} {
    puts "FAIL: $title end classes hold $summed_cells cells in $summed_chains chains, $total_cells cells in [llength $records] chains expected"
    set ok 0
  }

  puts ""
  puts "$title: chains by clock relation of the worst hold path, mode $mode"
  puts [format "  %-28s %7s %7s %7s %9s" relation cells chains needed "min slack"]
  set summed_cells 0
  set summed_chains 0
  foreach {relation label} $relation_names {
    set cells    0
    set chains   0
    set needed   0
    set margins  {}
    foreach record $records {
      lassign $record record_class record_relation margin count
      if {$record_relation ne $relation} {
        continue
      }
      incr cells $count
      incr chains
      if {$margin ne ""} {
        lappend margins $margin
        if {$margin < 0} {
          incr needed
        }
      }
    }
    incr summed_cells $cells
    incr summed_chains $chains
    set least    [expr {[llength $margins] ? [format %.1f [tcl::mathfunc::min {*}$margins]] : "-"}]
    puts [format "  %-28s %7d %7d %7d %9s" $label $cells $chains $needed $least]
  }
  puts [format "  %-28s %7d %7d" total $summed_cells $summed_chains]
  if {$summed_cells != $total_cells || $summed_chains != [llength $records]} {
    puts "FAIL: $title relations hold $summed_cells cells in $summed_chains chains, $total_cells cells in [llength $records] chains expected"
    set ok 0
  }

  puts ""
  puts "$title: chains by end class and clock relation, mode $mode (needed in parentheses)"
  set header     [format "  %-28s" class]
  foreach {relation label} $relation_names {
    append header [format " %13s" $relation]
  }
  puts "$header [format %13s total]"
  set column_sum [dict create]
  foreach {class label} $class_names {
    set row      [format "  %-28s" $label]
    set row_sum  0
    foreach {relation name} $relation_names {
      set chains 0
      set needed 0
      foreach record $records {
        lassign $record record_class record_relation margin
        if {$record_class eq $class && $record_relation eq $relation} {
          incr chains
          if {$margin ne "" && $margin < 0} {
            incr needed
          }
        }
      }
      incr row_sum $chains
      dict incr column_sum $relation $chains
      append row [format " %13s" "$chains ($needed)"]
    }
    puts "$row [format %13d $row_sum]"
  }
  set row        [format "  %-28s" total]
  set grand      0
  foreach {relation name} $relation_names {
    append row [format " %13d" [dict get $column_sum $relation]]
    incr grand [dict get $column_sum $relation]
  }
  puts "$row [format %13d $grand]"
  if {$grand != [llength $records]} {
    puts "FAIL: $title class by relation holds $grand chains, [llength $records] expected"
    set ok 0
  }
  return $ok
}

proc needed_count {records} {
  set needed     0
  foreach record $records {
    set margin   [lindex $record 2]
    if {$margin ne "" && $margin < 0} {
      incr needed
    }
  }
  return $needed
}

# ----------------------------------------------------------------------------
# End classes of the lane
# ----------------------------------------------------------------------------
# Read from the cells next to the chain, so the lane alone and a lane
# instance in the flat top give the same class. Port nets are known by the
# lane's port names, since in the flat top they are hierarchical.
set lane_class_names {
  scan         "scan links"
  in_wr_data   "input wr_data"
  in_class     "input class_table"
  in_command   "input commands"
  in_carry     "input carry_in"
  in_hold      "input hold"
  in_rst       "input rst"
  in_scan      "input scan_in, scan_en"
  in_other     "input other"
  sram         "SRAM inputs"
  output       "outputs"
  gate         "clock-gate enables"
  logic        "data after logic"
  register     "data from registers"
  other        "other"
}

proc port_group {base} {
  switch -glob -- $base {
    wr_data     { return in_wr_data }
    class_table { return in_class }
    rd_* - ld_* - push_* - drain_* { return in_command }
    carry_in    { return in_carry }
    hold        { return in_hold }
    rst         { return in_rst }
    scan_in - scan_en { return in_scan }
  }
  return in_other
}

proc lane_port {net} {
  set name       [string range [get_full_name $net] [string length $::chain_prefix] end]
  if {[dict exists $::lane_ports $name]} {
    return [list [dict get $::lane_ports $name] [regsub {\[\d+\]$} $name {}]]
  }
  return {}
}

proc master_word {cell} {
  return [regsub {_ASAP7_75t_[A-Z]+$} [get_property $cell ref_name] {}]
}

# Back through plain buffers to a port, register or logic cell, as
# {kind word}
proc lane_source {net} {
  while 1 {
    set port     [lane_port $net]
    if {[llength $port] && [lindex $port 0] eq "input"} {
      return [list port [lindex $port 1]]
    }
    set driver   [chain_driver $net]
    if {$driver eq ""} {
      return [list none -]
    }
    set cell     [get_cells -of_objects $driver]
    if {[is_buffer_cell $cell]} {
      set net    [get_nets -of_objects [chain_pin $cell input]]
      continue
    }
    if {[get_property $cell is_memory]} {
      return [list sram [file tail [get_full_name $driver]]]
    }
    if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]]} {
      return [list register [file tail [get_full_name $driver]]]
    }
    return [list logic [master_word $cell]]
  }
}

# Forward through plain buffers to the ends, each as {kind word}
proc lane_ends {sinks} {
  set found      {}
  set queue      $sinks
  while {[llength $queue]} {
    set queue    [lassign $queue pair]
    lassign $pair sink net
    if {![is_leaf_pin $sink]} {
      set port   [lane_port $net]
      lappend found [list port [expr {[llength $port] ? [lindex $port 1] : "-"}]]
      continue
    }
    set cell     [get_cells -of_objects $sink]
    set pin_name [file tail [get_full_name $sink]]
    if {[is_buffer_cell $cell]} {
      set net    [get_nets -of_objects [chain_pin $cell output]]
      set port   [lane_port $net]
      if {[llength $port] && [lindex $port 0] eq "output"} {
        lappend found [list port [lindex $port 1]]
      }
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        lappend queue [list $pin $net]
      }
      continue
    }
    if {[get_property $cell is_memory]} {
      lappend found [list sram [regsub {_in\d*$|\d+$} $pin_name {}]]
    } elseif {[regexp {^ICG} [get_property $cell ref_name]]} {
      lappend found [list gate $pin_name]
    } elseif {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]]} {
      lappend found [list register $pin_name]
    } else {
      lappend found [list logic [master_word $cell]]
    }
  }
  foreach pair $sinks {
    set output   [lane_port [lindex $pair 1]]
    if {[llength $output] && [lindex $output 0] eq "output"} {
      lappend found [list port [lindex $output 1]]
    }
  }
  return [lsort -unique $found]
}

proc has_end {ends kind {word *}} {
  foreach end $ends {
    if {[lindex $end 0] eq $kind && [string match $word [lindex $end 1]]} {
      return 1
    }
  }
  return 0
}

# Class and a short kind (source -> ends) of one lane chain
proc lane_class {head sinks} {
  set source     [lane_source [get_nets -of_objects [chain_pin [get_cells [chain_escape $head]] input]]]
  set ends       [lane_ends $sinks]
  set kind       "[join $source " "] -> [join [lmap end $ends {join $end " "}] ", "]"
  lassign $source source_kind source_word
  if {$source_kind eq "register" && [has_end $ends register SI]} {
    return [list scan $kind]
  }
  if {$source_kind eq "port"} {
    return [list [port_group $source_word] $kind]
  }
  if {[has_end $ends sram]} {
    return [list sram $kind]
  }
  if {[has_end $ends port]} {
    return [list output $kind]
  }
  if {[has_end $ends gate]} {
    return [list gate $kind]
  }
  if {$source_kind eq "logic"} {
    return [list logic $kind]
  }
  if {$source_kind eq "register"} {
    return [list register $kind]
  }
  return [list other $kind]
}
