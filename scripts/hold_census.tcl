# ============================================================================
# hold_census.tcl -- hold cells and clock insertion of the routed top
# ============================================================================

set corner       $::env(REPORT_CORNER)
set mode         [expr {[info exists ::env(CENSUS_MODE)] ? $::env(CENSUS_MODE) : "func"}]
set session      "top $corner $mode"
set path_count   10

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set missing      {}
foreach name {PLATFORM_DIR TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF CENSUS_SDC LANE_SDC LANE_VIEW} {
  if {![info exists ::env($name)]} {
    lappend missing "$name is not set"
  } elseif {$name eq "PLATFORM_DIR"} {
    if {![file isdirectory $::env($name)/lib/NLDM]} {
      lappend missing "$name: $::env($name) holds no libraries"
    }
  } elseif {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    lappend missing "$name: $::env($name) is missing or empty"
  }
}
if {$mode ni {func shift}} {
  lappend missing "CENSUS_MODE is '$mode', not func or shift"
}
if {[llength $missing]} {
  foreach reason $missing {
    puts "FAIL: $reason"
  }
  puts "CENSUS FAIL $session: inputs missing"
  exit 1
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
# Linked from Liberty alone, so the lanes stay hierarchical and each takes
# its own parasitics under its instance.
set started      [clock seconds]
set flow_dir     [file join [file dirname [file normalize [info script]]] .. flow]
source [file join $flow_dir common read_corner.tcl]
source [file join $flow_dir string_match_unit clock_groups.tcl]
source [file join $flow_dir string_match_unit lane_clocks.tcl]
source [file join [file dirname [file normalize [info script]]] hold_chains.tcl]

read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design string_match_unit

set lanes        [lsort -dictionary [lmap cell [get_cells -filter "ref_name == match_lane" *] {get_full_name $cell}]]
if {[llength $lanes] != 8} {
  puts "FAIL: [llength $lanes] lane instances linked, 8 expected"
  puts "CENSUS FAIL $session: lanes not linked"
  exit 1
}

read_spef $::env(TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(LANE_SPEF)
}

# A driver without parasitics is timed as an ideal wire. Only outputs that
# drive nothing, such as an unused carry of an adder cell, may go without.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated  {}
foreach line [split $annotation "\n"] {
  set pin [get_pins -quiet [string trim $line]]
  if {[llength $pin] && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] > 1} {
    lappend unannotated [get_full_name $pin]
  }
}
if {[llength $unannotated]} {
  puts "FAIL: [llength $unannotated] loaded drivers without parasitics, first [lrange $unannotated 0 9]"
  puts "CENSUS FAIL $session: parasitics incomplete"
  exit 1
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(CENSUS_SDC)
set_propagated_clock [all_clocks]

# Bank derates from the lane's own constraints, as in flat timing
set channel      [open $::env(LANE_SDC)]
set bank_derates 0
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
    eval $line
    incr bank_derates
  }
}
close $channel
if {$bank_derates == 0} {
  puts "FAIL: $::env(LANE_SDC) sets no derate on the banks"
  puts "CENSUS FAIL $session: bank derate missing"
  exit 1
}

# A register that the mode leaves untimed would show no hold path
source [file join $flow_dir common check_clocked.tcl]
set untimed      [untimed_registers]
if {[llength $untimed]} {
  puts "FAIL: [llength $untimed] registers untimed in mode $mode, first [lrange $untimed 0 4]"
  puts "CENSUS FAIL $session: registers untimed"
  exit 1
}
puts "Registers timed: [llength [all_registers -edge_triggered -cells]]"

# The arrival properties below need a timed graph: this call times it.
set setup_wns    [worst_slack -max]
set hold_wns     [worst_slack -min]
puts [format "Corner %s, mode %s, %s, read and timed in %d s, setup WNS %.1f ps, hold WNS %.1f ps" \
  $corner $mode [file tail $::env(CENSUS_SDC)] [expr {[clock seconds] - $started}] $setup_wns $hold_wns]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc spread {values} {
  return [format "%7.1f %7.1f %7.1f %6d" [mean $values] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values] [llength $values]]
}

proc escape {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# The lane holding an instance, or "" for the top's own
proc owner {name} {
  foreach lane $::lanes {
    if {[string first "$lane/" $name] == 0} {
      return $lane
    }
  }
  return ""
}

# Register name without the synthesis suffix, lanes as laneN
proc short {name} {
  regsub {\$_[A-Z0-9_]+_(/[A-Z]+)?$} $name {} name
  regsub {^g_lane\[(\d+)\]\.u_lane/} $name {lane\1/} name
  return $name
}

# Cell class by master: pass (buffer or inverter), gate (clock gate),
# register or logic
proc cell_class {cell} {
  set ref [get_property $cell ref_name]
  if {![info exists ::cell_classes($ref)]} {
    set lib [get_lib_cells -quiet -of_objects $cell]
    if {[llength $lib] && ([get_property $lib is_buffer] || [get_property $lib is_inverter])} {
      set ::cell_classes($ref) pass
    } elseif {[regexp {^ICG} $ref]} {
      set ::cell_classes($ref) gate
    } elseif {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]]} {
      set ::cell_classes($ref) register
    } else {
      set ::cell_classes($ref) logic
    }
  }
  return $::cell_classes($ref)
}

proc base_name {name} {
  return [regsub {\[\d+\]$} [file tail $name] {}]
}

# A timing start or end point as {kind place pin}: port, lane or register
proc timing_point {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return [list port {} [base_name $name]]
  }
  set lane [owner $name]
  if {$lane ne ""} {
    return [list lane $lane {}]
  }
  if {[get_property $pin is_register_clock]} {
    return [list register [file dirname $name] {}]
  }
  return [list register [file dirname $name] [file tail $name]]
}

# ============================================================================
# Hold cells
# ============================================================================
# Hold repair names every cell it inserts hold<N>, a prefix that synthesis
# and the other repairs never use. Each is followed forward through buffers
# and inverters to what it feeds and back to what drives it; logic met on
# either side is resolved to its timing end or start points.
proc net_of {pin} {
  return [get_nets -of_objects $pin]
}

proc cell_pin {cell direction} {
  return [get_pins -of_objects $cell -filter "direction == $direction"]
}

proc terminals {net} {
  set key [get_full_name $net]
  if {[info exists ::forward($key)]} {
    return $::forward($key)
  }
  set found {}
  foreach pin [get_pins -of_objects $net] {
    set direction [get_property $pin direction]
    if {[get_property $pin is_hierarchical]} {
      if {$direction eq "input"} {
        lappend found [list lane [get_full_name [get_cells -of_objects $pin]] [base_name [get_full_name $pin]]]
      }
      continue
    }
    if {$direction ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    switch [cell_class $cell] {
      pass     { lappend found {*}[terminals [net_of [cell_pin $cell output]]] }
      gate     { lappend found [list gate [get_full_name $cell] [file tail [get_full_name $pin]]] }
      register { lappend found [list register [get_full_name $cell] [file tail [get_full_name $pin]]] }
      default {
        foreach end [get_fanout -from $pin -endpoints_only -flat] {
          lappend found [timing_point $end]
        }
      }
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      lappend found [list port {} [base_name [get_full_name $port]]]
    }
  }
  set ::forward($key) [lsort -unique $found]
  return $::forward($key)
}

proc sources {net} {
  set key [get_full_name $net]
  if {[info exists ::backward($key)]} {
    return $::backward($key)
  }
  set found {}
  foreach pin [get_pins -of_objects $net] {
    set direction [get_property $pin direction]
    if {[get_property $pin is_hierarchical]} {
      if {$direction eq "output"} {
        lappend found [list lane [get_full_name [get_cells -of_objects $pin]] [base_name [get_full_name $pin]]]
      }
      continue
    }
    if {$direction ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    switch [cell_class $cell] {
      pass     { lappend found {*}[sources [net_of [cell_pin $cell input]]] }
      register { lappend found [list register [get_full_name $cell] [file tail [get_full_name $pin]]] }
      default {
        foreach start [get_fanin -to [cell_pin $cell input] -startpoints_only -flat] {
          lappend found [timing_point $start]
        }
      }
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      lappend found [list port {} [base_name [get_full_name $port]]]
    }
  }
  set ::backward($key) [lsort -unique $found]
  return $::backward($key)
}

# Whether any point of a list is of a kind, at a place and on a pin that
# match the patterns
proc any_point {points kind {place .*} {pin *}} {
  foreach point $points {
    lassign $point point_kind point_place point_pin
    if {$point_kind eq $kind && [regexp -- $place $point_place] && [string match $pin $point_pin]} {
      return 1
    }
  }
  return 0
}

# Groups in order of precedence: a cell goes to the first that fits.
set group_names  {
  scan       "scan links"
  gate       "clock-gate enables"
  port       "port paths"
  result     "result bus into the strip"
  carry      "carry and summary"
  load       "load data into the lanes"
  class      "class operands"
  sequencer  "sequencer controls"
  other      "other"
}

proc hold_group {from to} {
  if {[any_point $to register .* SI] || [any_point $to register .* SE] || [any_point $to lane .* scan_*] \
      || [any_point $to port {} scan_out] || [any_point $from port {} scan_in] \
      || [any_point $from lane .* scan_out]} {
    return scan
  }
  if {[any_point $to gate]} {
    return gate
  }
  if {[any_point $from port] || [any_point $to port]} {
    return port
  }
  if {[any_point $from lane] && [any_point $to register {^u_results\.}]} {
    return result
  }
  if {[any_point $to lane .* carry_in] \
      || ([any_point $from lane] && ([any_point $to register {^u_(carry|tracker)\.}] || [any_point $to lane]))} {
    return carry
  }
  if {[any_point $to lane]} {
    if {[any_point $from register {^u_load\.data\[}]} {
      return load
    }
    if {[any_point $from register {^u_table\.}]} {
      return class
    }
    if {[any_point $from register {^u_(sequencer|op_queue)\.}]} {
      return sequencer
    }
  }
  return other
}

# One line per kind of end: kind, module and pin, buses without their bits
proc describe {points} {
  set words {}
  foreach point $points {
    lassign $point kind place pin
    if {$kind eq "lane"} {
      set place {}
    }
    regsub -all {\[\d+\]} [lindex [split [short $place] .] 0] {} place
    lappend words [join [concat $kind $place $pin] " "]
  }
  return [join [lsort -unique $words] ", "]
}

set census_start [clock seconds]
set top_cells    [get_cells -filter "ref_name != match_lane" *]
set hold_cells   {}
foreach cell [get_cells -quiet hold*] {
  if {[regexp {^hold\d+$} [get_full_name $cell]]} {
    lappend hold_cells $cell
  }
}
set masters      [dict create]
set members      [dict create]
set pairs        [dict create]
foreach {group label} $group_names {
  dict set members $group {}
}
foreach cell $hold_cells {
  dict incr masters [get_property $cell ref_name]
  set from  [sources [net_of [cell_pin $cell input]]]
  set to    [terminals [net_of [cell_pin $cell output]]]
  set group [hold_group $from $to]
  dict lappend members $group [get_full_name $cell]
  dict incr pairs "$group\t[describe $from] -> [describe $to]"
}

puts ""
puts [format "Hold cells at the top: %d instances named hold<N> of %d cells (%d s)" \
  [llength $hold_cells] [llength $top_cells] [expr {[clock seconds] - $census_start}]]
foreach master [lsort [dict keys $masters]] {
  puts [format "  %-22s %7d" $master [dict get $masters $master]]
}

puts ""
puts "Hold cells by the ends they serve"
puts [format "  %-28s %7s  %s" group cells "leading kinds (source -> ends)"]
set assigned     {}
set summed       0
foreach {group label} $group_names {
  set count      [llength [dict get $members $group]]
  incr summed $count
  lappend assigned {*}[dict get $members $group]
  set kinds      {}
  dict for {key number} $pairs {
    lassign [split $key "\t"] pair_group pair
    if {$pair_group eq $group} {
      lappend kinds [list $number $pair]
    }
  }
  set kinds      [lsort -integer -decreasing -index 0 $kinds]
  set first      [lindex $kinds 0]
  puts [format "  %-28s %7d  %s" $label $count [expr {[llength $first] ? "[lindex $first 0]: [lindex $first 1]" : "-"}]]
  foreach kind [lrange $kinds 1 2] {
    puts [format "  %-28s %7s  %d: %s" "" "" {*}$kind]
  }
}
puts [format "  %-28s %7d" total $summed]

set census_ok    [expr {$summed == [llength $hold_cells] && [llength [lsort -unique $assigned]] == $summed}]
if {!$census_ok} {
  puts "FAIL: the groups hold $summed cells ([llength [lsort -unique $assigned]] distinct), [llength $hold_cells] hold cells"
}

# ============================================================================
# Hold chains, fast corner
# ============================================================================
# Each chain takes the group of its first cell. The clock roots are the
# first cells on the clock ports' nets and on each lane's clock net.
set chains_needed {}
if {$corner eq "fast"} {
  set roots      {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $source]] -filter "direction == input"] {
        lappend roots [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  foreach lane $lanes {
    foreach pin [get_pins -quiet -of_objects [get_nets [escape $lane]/clk] -filter "direction == input"] {
      if {![get_property $pin is_hierarchical]} {
        lappend roots [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  set roots      [lsort -unique $roots]
  set chain_lanes $lanes
  set chain_prefix ""

  # A chain whose every source is a top port and that feeds no lane can
  # only time from a port, so its path search is skipped.
  set chain_start [clock seconds]
  set chains     [hold_chains $hold_cells]
  set top_records {}
  foreach chain $chains {
    lassign $chain head chain_cells sinks
    set from     [sources [net_of [cell_pin [get_cells [escape $head]] input]]]
    set to       [terminals [net_of [cell_pin [get_cells [escape $head]] output]]]
    set ported   1
    foreach point $from {
      if {[lindex $point 0] ne "port"} {
        set ported 0
      }
    }
    if {$ported && ![any_point $to lane]} {
      set relation port
    } else {
      set relation [chain_relation [cell_pin [get_cells [escape $head]] output] $roots]
    }
    lappend top_records [list [hold_group $from $to] $relation [chain_margin $head $sinks] \
      [llength $chain_cells] "[describe $from] -> [describe $to]"]
  }
  puts ""
  puts [format "Hold chains at the top: %d cells in %d chains (%d s)" \
    [llength $hold_cells] [llength $chains] [expr {[clock seconds] - $chain_start}]]
  if {![chain_tables "Top" $top_records $group_names $mode]} {
    set census_ok 0
  }
  lappend chains_needed "top [needed_count $top_records] of [llength $chains]"

  # The lane's own chains in the flat view, classed as the lane alone
  # classes them, on the first lane. A chain is needed if it is needed in
  # any of the eight lanes, whose cells and chains are alike.
  set chain_start [clock seconds]
  set first_lane [lindex $lanes 0]
  set lane_ports [dict create]
  foreach pin [get_pins -of_objects [get_cells [escape $first_lane]]] {
    dict set lane_ports [file tail [get_full_name $pin]] [get_property $pin direction]
  }
  set worst_margins [dict create]
  set lane_cell_count {}
  foreach lane $lanes {
    set cells    [hold_cells_under "$lane/"]
    lappend lane_cell_count [llength $cells]
    foreach chain [hold_chains $cells] {
      lassign $chain head chain_cells sinks
      set margin [chain_margin $head $sinks]
      set key    [string range $head [string length "$lane/"] end]
      if {$margin eq ""} {
        continue
      }
      if {![dict exists $worst_margins $key] || $margin < [dict get $worst_margins $key]} {
        dict set worst_margins $key $margin
      }
    }
  }
  set chain_prefix "$first_lane/"
  set lane_cells [hold_cells_under $chain_prefix]
  set lane_chains [hold_chains $lane_cells]
  set lane_records {}
  foreach chain $lane_chains {
    lassign $chain head chain_cells sinks
    lassign [lane_class $head $sinks] class kind
    set relation [chain_relation [chain_pin [get_cells [chain_escape $head]] output] $roots]
    set key      [string range $head [string length $chain_prefix] end]
    set margin   [expr {[dict exists $worst_margins $key] ? [dict get $worst_margins $key] : ""}]
    lappend lane_records [list $class $relation $margin [llength $chain_cells] $kind]
  }
  puts ""
  puts [format "Hold chains in the lanes, flat: %s cells by lane, %d chains in %s (%d s)" \
    [join $lane_cell_count " "] [llength $lane_chains] [short $chain_prefix] [expr {[clock seconds] - $chain_start}]]
  if {[llength [lsort -unique $lane_cell_count]] != 1} {
    puts "FAIL: the lanes hold different counts of hold cells: $lane_cell_count"
    set census_ok 0
  }
  if {![chain_tables "Lane, flat" $lane_records $lane_class_names $mode]} {
    set census_ok 0
  }
  lappend chains_needed "lane [needed_count $lane_records] of [llength $lane_chains]"
}

# Clock insertion and the boundary paths are read in mode func only. In
# shift mode some clock pins carry no arrival and would stop the session.
if {$mode ne "func"} {
  set summary    [format "%d hold cells (%d other), chains needed: %s" [llength $hold_cells] \
    [llength [dict get $members other]] [join $chains_needed ", "]]
  puts ""
  puts "Measured in [expr {[clock seconds] - $started}] s"
  if {!$census_ok} {
    puts "CENSUS FAIL $session: $summary"
    exit 1
  }
  puts "CENSUS PASS $session: $summary"
  exit 0
}

# ============================================================================
# Clock insertion
# ============================================================================
# Rising arrival at each clock pin, midway between early and late, which
# the derates split. The lane pins are hierarchical and carry no arrival in
# the timer, so each lane is read at the inputs on its own clock net (its
# root buffer), which includes the wire from the pin.
proc arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

set insertion_ok 1
set lane_roots   [dict create]
foreach lane $lanes {
  set roots      {}
  foreach name [lmap pin [get_pins -of_objects [get_nets [escape $lane]/clk]] {get_full_name $pin}] {
    if {$name ne "$lane/clk"} {
      lappend roots [get_pins [escape $name]]
    }
  }
  if {![llength $roots]} {
    puts "FAIL: no cell on the clock net of $lane"
    set insertion_ok 0
    continue
  }
  dict set lane_roots $lane $roots
}

set strip        {}
set south        {}
set ring         {}
set branches     [dict create]
set lane_sinks   [dict create]
foreach clock {core_clk ring_clk} {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell     [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      continue
    }
    set name     [get_full_name $cell]
    set time     [arrival $pin]
    set lane     [owner $name]
    if {$lane ne ""} {
      dict lappend lane_sinks $lane $time
    } elseif {$clock eq "ring_clk"} {
      lappend ring $time
    } else {
      if {[regexp {^u_(load\.data\[|results\.)} $name]} {
        lappend strip $time
      } else {
        lappend south $time
      }
      dict lappend branches [clock_branch $name] $time
    }
  }
}

puts ""
puts "Clock insertion ($corner), ps: mean min max count"
puts [format "  %-34s %7s %7s %7s %6s" sinks mean min max count]
set pin_times    {}
set slews        {}
foreach lane [dict keys $lane_roots] {
  set roots      [dict get $lane_roots $lane]
  lappend pin_times [mean [lmap pin $roots {arrival $pin}]]
  lappend slews    [tcl::mathfunc::max {*}[lmap pin $roots {get_property $pin slew_max_rise}]]
}
set rows         [list "lane clock pins (root inputs)" $pin_times \
                       "top core_clk registers"        [concat $strip $south] \
                       "strip registers"               $strip \
                       "south band registers"          $south \
                       "ring_clk registers"            $ring]
foreach group [clock_branch_order] {
  lappend rows "core_clk branch $group" [expr {[dict exists $branches $group] ? [dict get $branches $group] : {}}]
}
foreach {label times} $rows {
  if {![llength $times]} {
    puts [format "  %-34s %7s" $label -]
    if {$label ne "ring_clk registers"} {
      puts "FAIL: no sink measured for $label"
      set insertion_ok 0
    }
    continue
  }
  puts [format "  %-34s %s" $label [spread $times]]
}

# Inside the lanes: the view's max_clock_tree_path at the pin's slew, and
# the routed registers against their lane's root
set view_times   {}
set tree_times   {}
set lane_rows    {}
foreach lane [dict keys $lane_roots] slew $slews root $pin_times {
  if {[catch {view_insertion $::env(LANE_VIEW) $slew} view]} {
    puts "FAIL: no clock tree path read from $::env(LANE_VIEW): $view"
    set insertion_ok 0
    break
  }
  if {![dict exists $lane_sinks $lane]} {
    puts "FAIL: no register clock pin measured in $lane"
    set insertion_ok 0
    continue
  }
  set trees      [lmap time [dict get $lane_sinks $lane] {expr {$time - $root}}]
  lappend view_times $view
  lappend tree_times {*}$trees
  lappend lane_rows [format "  %-18s %7.1f %7.1f %7.1f   %s" [short $lane/] $root $slew $view [spread $trees]]
}
if {[llength $view_times]} {
  puts [format "  %-34s %s" "lane tree, view (per lane)" [spread $view_times]]
  puts [format "  %-34s %s" "lane tree, routed registers" [spread $tree_times]]
}
puts ""
puts "Lane clocks ($corner), ps: root arrival, slew, view tree; routed tree mean min max count"
foreach row $lane_rows {
  puts $row
}

# ============================================================================
# Clock paths of the lane boundary
# ============================================================================
# The common point is the last cell that the launch and capture clock paths
# share; past it each side has its own delay, early or late as the check
# takes it. An arrival query frees the path objects that a path search
# returned, so each path is copied out as pin names before any is timed.
proc clock_pin_of {pins} {
  foreach pin $pins {
    if {![get_property $pin is_hierarchical] && [get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# The lane pin a data path crosses, as the name of the lane's net there
proc crossing {pins} {
  set previous   ""
  foreach pin $pins {
    set inside   [expr {[owner [get_full_name $pin]] ne ""}]
    if {$previous ne "" && $inside != [lindex $previous 1]} {
      set lane_pin [expr {$inside ? $pin : [lindex $previous 0]}]
      return [regsub {^lane\d+/} [short [get_full_name [get_nets -of_objects $lane_pin]]] {}]
    }
    set previous [list $pin $inside]
  }
  return -
}

# Slack, lane net, and the launch and capture clock paths from the
# register clock pins back to the source, or {} for a path from a port
proc path_copy {path_end} {
  set data       [[$path_end path] pins]
  set launch_pin [clock_pin_of $data]
  if {$launch_pin eq "" || [string first / [get_full_name [get_property $path_end endpoint]]] < 0} {
    return {}
  }
  if {[catch {[$path_end target_clk_path] pins} capture] || ![llength $capture]} {
    return {}
  }
  set launch     [lrange $data [lsearch -exact $data $launch_pin] end]
  return [list [get_property $path_end slack] [crossing $data] \
    [lmap pin $launch {get_full_name $pin}] [lmap pin $capture {get_full_name $pin}]]
}

proc path_row {copy side} {
  lassign $copy slack lane_net launch capture
  set common     ""
  foreach name $launch {
    if {$name in $capture} {
      set common $name
      break
    }
  }
  if {$common eq ""} {
    return {}
  }
  set late       [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]
  set early      [expr {$side eq "max" ? "arrival_min_rise" : "arrival_max_rise"}]
  set common_pin [get_pins [escape $common]]
  set at         [get_property $common_pin $late]
  set launch_own [expr {[get_property [get_pins [escape [lindex $launch 0]]] $late] - $at}]
  set capture_own [expr {[get_property [get_pins [escape [lindex $capture 0]]] $early] \
                     - [get_property $common_pin $early]}]
  return [format "%8.1f  %-32s %-44s %-16s %-24s %7.1f %7.1f %7.1f %+7.1f" $slack \
    [short [file dirname [lindex $launch 0]]] [short [file dirname [lindex $capture 0]]] $lane_net \
    [short [file dirname $common]] $at $launch_own $capture_own [expr {$capture_own - $launch_own}]]
}

set lane_pins    {}
foreach lane $lanes {
  foreach pin [get_pins -of_objects [get_cells [escape $lane]]] {
    if {[file tail [get_full_name $pin]] ne "clk"} {
      lappend lane_pins $pin
    }
  }
}

set header       [format "  %8s  %-32s %-44s %-16s %-24s %7s %7s %7s %7s" slack launch capture "lane net" \
                   "common point" at launch capture skew]
set sides        [dict get {slow {max} typical {max min} fast {min}} $corner]
set paths_ok     1
foreach side $sides {
  set check      [expr {$side eq "max" ? "setup" : "hold"}]
  set copies     {}
  foreach path_end [find_timing_paths -path_delay $side -through $lane_pins -group_path_count 2000 \
                      -endpoint_path_count 1 -sort_by_slack] {
    set copy     [path_copy $path_end]
    if {![llength $copy]} {
      continue
    }
    set launch_lane  [owner [lindex $copy 2 0]]
    set capture_lane [owner [lindex $copy 3 0]]
    if {($launch_lane eq "") != ($capture_lane eq "")} {
      lappend copies $copy
    }
    if {[llength $copies] == $path_count} {
      break
    }
  }
  puts ""
  puts "Worst $check paths between a lane and top registers ($corner), ps: at is the common point's arrival,"
  puts "skew the capture side's own delay less the launch side's"
  puts $header
  foreach copy $copies {
    set row      [path_row $copy $side]
    if {$row eq ""} {
      puts "FAIL: no common clock point on [short [lindex $copy 2 0]] -> [short [lindex $copy 3 0]]"
      set paths_ok 0
      continue
    }
    puts "  $row"
  }
  if {[llength $copies] < $path_count} {
    puts "FAIL: [llength $copies] $check paths between a lane and top registers, $path_count expected"
    set paths_ok 0
  }
}

# The worst setup path of the design, or the worst between registers when
# a port path is worse
if {"max" in $sides} {
  set worst      {}
  set leading    ""
  foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    if {$leading eq ""} {
      set leading [format "%.1f ps, %s -> %s" [get_property $path_end slack] \
        [short [get_full_name [get_property $path_end startpoint]]] [short [get_full_name [get_property $path_end endpoint]]]]
    }
    set worst    [path_copy $path_end]
    if {[llength $worst]} {
      break
    }
  }
  puts ""
  puts "Worst setup path overall ($corner): $leading"
  puts $header
  set row        [expr {[llength $worst] ? [path_row $worst max] : ""}]
  if {$row eq ""} {
    puts "FAIL: no setup path between registers with a common clock point"
    set paths_ok 0
  } else {
    puts "  $row"
  }
}

# ============================================================================
# Verdict
# ============================================================================
set summary      [format "%d hold cells (%d other), south band insertion %.1f ps, lane pins %.1f ps" \
  [llength $hold_cells] [llength [dict get $members other]] [expr {[llength $south] ? [mean $south] : 0}] \
  [expr {[llength $pin_times] ? [mean $pin_times] : 0}]]
if {[llength $chains_needed]} {
  append summary ", chains needed: [join $chains_needed ", "]"
}
puts ""
puts "Measured in [expr {[clock seconds] - $started}] s"
if {!$census_ok || !$insertion_ok || !$paths_ok} {
  puts "CENSUS FAIL $session: $summary"
  exit 1
}
puts "CENSUS PASS $session: $summary"
