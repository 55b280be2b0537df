# ============================================================================
# scan_order.tcl -- scan chains reordered along the built clock tree
# ============================================================================

set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set chains       $::env(SCAN_CHAINS)
set max_length   $::env(SCAN_MAX_LENGTH)
set port_offset  [expr {[info exists ::env(SCAN_PORT_OFFSET)] ? $::env(SCAN_PORT_OFFSET) : 0}]
set ::no_tail    [expr {[info exists ::env(SCAN_NO_TAIL)] ? $::env(SCAN_NO_TAIL) : ""}]

# A change of leaf costs this much wire (um) for every tree level up to the
# buffer that the two registers share.
set ::level_cost [expr {$::env(SCAN_ORDER_LEVEL_COST) * $dbu}]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc output_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_scan_register {inst} {
  return [regexp {^SDF} [[$inst getMaster] getName]]
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Net one level up the tree, through buffers, inverters and clock gates
proc clock_parent {net} {
  set driver [output_of $net]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst   [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^ICG} $master]} {
    return [[$inst findITerm CLK] getNet]
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    return [[$inst findITerm A] getNet]
  }
  return NULL
}

proc may_end_chain {inst} {
  foreach pattern $::no_tail {
    if {[string match $pattern [$inst getName]]} {
      return 0
    }
  }
  return 1
}

proc port_center {block port_name} {
  set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc span {a b} {
  return [expr {abs([lindex $::register_xy($a) 0] - [lindex $::register_xy($b) 0]) +
                abs([lindex $::register_xy($a) 1] - [lindex $::register_xy($b) 1])}]
}

proc span_to {inst x y} {
  return [expr {abs([lindex $::register_xy($inst) 0] - $x) + abs([lindex $::register_xy($inst) 1] - $y)}]
}

# Levels from a register's leaf up to the net that two registers share
proc link_level {from to} {
  set above $::tree_path([[$to findITerm CLK] getNet])
  set level 0
  foreach net $::tree_path([[$from findITerm CLK] getNet]) {
    if {$net in $above} {
      return $level
    }
    incr level
  }
  return $level
}

proc link_cost {from to} {
  return [expr {[link_level $from $to] * $::level_cost + [span $from $to]}]
}

# Registers of a chain from its scan output back to its scan input, with
# the pin that takes the last register's output toward the port
proc trace_chain {block port limit} {
  set load      [$block findBTerm scan_out\[$port\]]
  if {$load eq "NULL" || [$block findBTerm scan_in\[$port\]] eq "NULL"} {
    utl::error FLW 935 "Scan chain $port has no scan_in or scan_out port."
  }
  set net       [$load getNet]
  set registers {}
  set sink      NULL
  while {"scan_in\[$port\]" ni [lmap bterm [$net getBTerms] {$bterm getName}]} {
    set driver [output_of $net]
    if {$driver eq "NULL"} {
      utl::error FLW 935 "Scan chain $port is broken: net [$net getName] has no driver."
    }
    set inst [$driver getInst]
    if {[is_scan_register $inst] && [[$driver getMTerm] getName] eq "QN"} {
      if {$sink eq "NULL"} {
        set sink $load
      }
      lappend registers $inst
      set load [$inst findITerm SI]
    } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      if {$sink eq "NULL" && [load_count $net] > 1} {
        set sink $load
      }
      set load [$inst findITerm A]
    } else {
      utl::error FLW 935 "Scan chain $port is broken: net [$net getName] is driven by [$inst getName]."
    }
    set net [$load getNet]
    if {$net eq "NULL" || [llength $registers] > $limit} {
      utl::error FLW 935 "Scan chain $port is broken after [llength $registers] registers from its output."
    }
  }
  return [list [lreverse $registers] $sink]
}

# Open tour from a point: nearest neighbour, then 2-opt with the point fixed
proc tour {registers x y} {
  set ::register_xy(entry) [list $x $y]
  set points   [list entry]
  while {[llength $registers] > 0} {
    set best 0
    set best_span inf
    set index 0
    foreach inst $registers {
      set distance [span_to $inst $x $y]
      if {$distance < $best_span} {
        set best $index
        set best_span $distance
      }
      incr index
    }
    set inst [lindex $registers $best]
    lappend points $inst
    set registers [lreplace $registers $best $best]
    lassign $::register_xy($inst) x y
  }

  set count    [llength $points]
  set improved 1
  set passes   0
  while {$improved && $passes < 20} {
    set improved 0
    incr passes
    for {set first 1} {$first < $count - 1} {incr first} {
      for {set last [expr {$first + 1}]} {$last < $count} {incr last} {
        set before [lindex $points [expr {$first - 1}]]
        set head   [lindex $points $first]
        set tail   [lindex $points $last]
        set gain   [expr {[span $before $head] - [span $before $tail]}]
        if {$last < $count - 1} {
          set after [lindex $points [expr {$last + 1}]]
          set gain  [expr {$gain + [span $tail $after] - [span $head $after]}]
        }
        if {$gain > 0} {
          set points [lreplace $points $first $last {*}[lreverse [lrange $points $first $last]]]
          set improved 1
        }
      }
    }
  }
  return [lrange $points 1 end]
}

# Registers of a tree net in order: its own, then each net below, nearest
# first from where the order stands
proc tree_order {node} {
  set items {}
  if {[info exists ::leaf_members($node)]} {
    lappend items [list own $::leaf_members($node)]
  }
  if {[info exists ::tree_children($node)]} {
    foreach child $::tree_children($node) {
      lappend items [list net $child]
    }
  }

  set order {}
  while {[llength $items] > 0} {
    lassign $::order_cursor x y
    set best 0
    set best_span inf
    set index 0
    foreach item $items {
      set registers [expr {[lindex $item 0] eq "own" ? [lindex $item 1] : $::tree_below([lindex $item 1])}]
      foreach inst $registers {
        set distance [span_to $inst $x $y]
        if {$distance < $best_span} {
          set best $index
          set best_span $distance
        }
      }
      incr index
    }
    lassign [lindex $items $best] kind value
    set items [lreplace $items $best $best]
    if {$kind eq "own"} {
      set piece [tour $value $x $y]
      lappend order {*}$piece
      set ::order_cursor $::register_xy([lindex $piece end])
    } else {
      lappend order {*}[tree_order $value]
    }
  }
  return $order
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------
set registers    {}
foreach inst [$block getInsts] {
  if {[is_scan_register $inst]} {
    lappend registers $inst
    set box [$inst getBBox]
    set ::register_xy($inst) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set total        [llength $registers]

set sources      {}
set sinks        {}
set stitched     {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [trace_chain $block [expr {$port_offset + $chain}] $total] chain_registers sink
  lappend sources [[[lindex $chain_registers 0] findITerm SI] getNet]
  lappend sinks   $sink
  lappend stitched {*}$chain_registers
}
if {[llength $stitched] != $total || [llength [lsort -unique $stitched]] != $total} {
  utl::error FLW 935 "The chains hold [llength [lsort -unique $stitched]] distinct of $total scan registers."
}

# ----------------------------------------------------------------------------
# Clock tree above the registers
# ----------------------------------------------------------------------------
# Each leaf keeps its path of nets to the root. A clock gate counts as a
# level of the tree, and a register below one is gated.
set roots        {}
foreach inst $registers {
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf eq "NULL"} {
    utl::error FLW 935 "Scan register [$inst getName] has no clock."
  }
  lappend ::leaf_members($leaf) $inst
  if {[info exists ::tree_path($leaf)]} {
    continue
  }
  set path  [list $leaf]
  set gated 0
  set net   $leaf
  while {[set parent [clock_parent $net]] ne "NULL"} {
    if {[regexp {^ICG} [[[[output_of $net] getInst] getMaster] getName]]} {
      set gated 1
    }
    lappend path $parent
    set net $parent
  }
  set ::tree_path($leaf)  $path
  set ::tree_gated($leaf) $gated
  if {$net ni $roots} {
    lappend roots $net
  }
}

foreach leaf [array names ::leaf_members] {
  set child {}
  foreach net $::tree_path($leaf) {
    lappend ::tree_below($net) {*}$::leaf_members($leaf)
    if {$child ne {} && ![info exists tree_linked($net,$child)]} {
      lappend ::tree_children($net) $child
      set tree_linked($net,$child) 1
    }
    set child $net
  }
}
set ::tree_children(top) $roots
set ::tree_below(top)    $registers

proc is_gated {inst} {
  return $::tree_gated([[$inst findITerm CLK] getNet])
}

# ----------------------------------------------------------------------------
# Tails and heads
# ----------------------------------------------------------------------------
# The output budget of scan_out leaves little time after the clock, so each
# chain ends, as stitched, on the register whose output net reaches its port
# over the least wire. Each starts on the register nearest to its input
# port that no clock gate drives, because the input's hold would otherwise
# need more delay than its setup budget leaves.
set pool         $registers
set tails        {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [port_center $block scan_out\[[expr {$port_offset + $chain}]\]] x y
  set best_span inf
  foreach inst $pool {
    if {![may_end_chain $inst]} {
      continue
    }
    set llx $x
    set lly $y
    set urx $x
    set ury $y
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      if {[lsearch -exact $sinks $iterm] >= 0} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      set llx [expr {min($llx, [$box xMin])}]
      set lly [expr {min($lly, [$box yMin])}]
      set urx [expr {max($urx, [$box xMax])}]
      set ury [expr {max($ury, [$box yMax])}]
    }
    set net_span [expr {$urx - $llx + $ury - $lly}]
    if {$net_span < $best_span} {
      set best $inst
      set best_span $net_span
    }
  }
  if {$best_span == inf} {
    utl::error FLW 935 "Scan chain [expr {$port_offset + $chain}]: no register may end it."
  }
  lappend tails $best
  set pool [lsearch -all -inline -exact -not $pool $best]
}

set heads        {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [port_center $block scan_in\[[expr {$port_offset + $chain}]\]] x y
  set best_key {2 inf}
  foreach inst $pool {
    set key [list [is_gated $inst] [span_to $inst $x $y]]
    if {[lindex $key 0] < [lindex $best_key 0] ||
        ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
      set best $inst
      set best_key $key
    }
  }
  lappend heads $best
  set pool [lsearch -all -inline -exact -not $pool $best]
}

# ----------------------------------------------------------------------------
# Registers in tree order
# ----------------------------------------------------------------------------
# The registers between heads and tails follow the tree depth first, each
# leaf in a short tour, so that a change of leaf goes to a sibling where the
# tree has one. The order starts at the scan ports.
foreach inst $pool {
  set in_pool($inst) 1
}
foreach net [array names ::tree_below] {
  set ::tree_below($net) [lmap inst $::tree_below($net) {expr {[info exists in_pool($inst)] ? $inst : [continue]}}]
}
foreach leaf [array names ::leaf_members] {
  set ::leaf_members($leaf) [lmap inst $::leaf_members($leaf) {expr {[info exists in_pool($inst)] ? $inst : [continue]}}]
  if {$::leaf_members($leaf) eq {}} {
    unset ::leaf_members($leaf)
  }
}
foreach net [array names ::tree_children] {
  set ::tree_children($net) [lmap child $::tree_children($net) {expr {$::tree_below($child) ne {} ? $child : [continue]}}]
}

set ::order_cursor [port_center $block scan_in\[$port_offset\]]
set sequence     [tree_order top]

# ----------------------------------------------------------------------------
# Chains cut from the order
# ----------------------------------------------------------------------------
# The order is cut in pairs of registers, so that no chain inverts from end
# to end while the total is even. Each piece then goes to the chain, and in
# the direction, whose head and tail it joins at the least cost.
set pairs        [expr {$total / 2}]
set pieces       {}
set start        0
for {set slot 0} {$slot < $chains} {incr slot} {
  set size [expr {2 * ($pairs / $chains + ($slot < $pairs % $chains)) - 2}]
  if {$slot == $chains - 1} {
    set size [expr {[llength $sequence] - $start}]
  }
  if {$size + 2 > $max_length} {
    utl::error FLW 935 "$total scan registers need chains of [expr {$size + 2}], over $max_length."
  }
  lappend pieces [lrange $sequence $start [expr {$start + $size - 1}]]
  incr start $size
}

for {set slot 0} {$slot < $chains} {incr slot} {
  set piece [lindex $pieces $slot]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set head    [lindex $heads $chain]
    set tail    [lindex $tails $chain]
    set forward [expr {[link_cost $head [lindex $piece 0]] + [link_cost [lindex $piece end] $tail]}]
    set reverse [expr {[link_cost $head [lindex $piece end]] + [link_cost [lindex $piece 0] $tail]}]
    set ::join_cost($slot,$chain) [expr {min($forward, $reverse)}]
    set ::join_flip($slot,$chain) [expr {$reverse < $forward}]
  }
}

proc best_assignment {slot free} {
  if {$free eq {}} {
    return [list 0 {}]
  }
  set best [list inf {}]
  foreach chain $free {
    lassign [best_assignment [expr {$slot + 1}] [lsearch -all -inline -exact -not $free $chain]] rest chosen
    set total [expr {$::join_cost($slot,$chain) + $rest}]
    if {$total < [lindex $best 0]} {
      set best [list $total [linsert $chosen 0 $chain]]
    }
  }
  return $best
}
set all_chains   {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend all_chains $chain
}
lassign [best_assignment 0 $all_chains] assignment_cost assignment

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Every SI is freed first, then each chain is joined from its input net to
# the pin that its tail drove toward the port.
set old_nets     {}
foreach inst $registers {
  set iterm [$inst findITerm SI]
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [$iterm getNet]
    $iterm disconnect
  }
}
foreach sink $sinks {
  $sink disconnect
}

for {set slot 0} {$slot < $chains} {incr slot} {
  set chain [lindex $assignment $slot]
  set piece [lindex $pieces $slot]
  if {$::join_flip($slot,$chain)} {
    set piece [lreverse $piece]
  }
  set order [list [lindex $heads $chain] {*}$piece [lindex $tails $chain]]
  set net   [lindex $sources $chain]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net    [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $net
    }
  }
  [lindex $sinks $chain] connect $net
}

# Buffers that drove nothing but a scan input
foreach net [lsort -unique $old_nets] {
  while {[load_count $net] == 0} {
    set driver [output_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set input [[[$driver getInst] findITerm A] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    set net $input
  }
}

# ----------------------------------------------------------------------------
# Chains as reordered
# ----------------------------------------------------------------------------
set lengths      {}
set links        [dict create leaf 0 branch 0 other 0]
set seen         {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port      [expr {$port_offset + $chain}]
  set order     [lindex [trace_chain $block $port $total] 0]
  set length    [llength $order]
  lappend lengths $length
  lappend seen {*}$order
  if {$length == 0 || $length % 2 || $length > $max_length} {
    utl::error FLW 935 "Scan chain $port holds $length registers, where an even count up to $max_length is needed."
  }
  if {![may_end_chain [lindex $order end]]} {
    utl::error FLW 935 "Scan chain $port ends on [[lindex $order end] getName]."
  }
  if {[is_gated [lindex $order 0]]} {
    utl::warn FLW 936 "Scan chain $port starts behind a clock gate, on [[lindex $order 0] getName]."
  }
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    set level [link_level $from $to]
    dict incr links [expr {$level == 0 ? "leaf" : ($level == 1 ? "branch" : "other")}]
  }
}
if {[llength [lsort -unique $seen]] != $total} {
  utl::error FLW 935 "The reordered chains hold [llength [lsort -unique $seen]] distinct of $total scan registers."
}

utl::info FLW 934 "Scan chains by clock tree: $chains chains of [join $lengths /] registers,\
  links [dict get $links leaf] within a leaf, [dict get $links branch] within a branch,\
  [dict get $links other] other."
