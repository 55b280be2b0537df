# ============================================================================
# scan_stitch.tcl -- scan chains stitched by placement
# ============================================================================

set block        [ord::get_db_block]
set chains       $::env(SCAN_CHAINS)
set max_length   $::env(SCAN_MAX_LENGTH)

# A level that shares its scan ports: its chains start at SCAN_PORT_OFFSET,
# SCAN_CLOCK_PORT keeps to the registers clocked from that port, and
# SCAN_NO_TAIL names registers that may not end a chain. Unset, every
# register is stitched from port 0.
set port_offset  [expr {[info exists ::env(SCAN_PORT_OFFSET)] ? $::env(SCAN_PORT_OFFSET) : 0}]
set clock_port   [expr {[info exists ::env(SCAN_CLOCK_PORT)] ? $::env(SCAN_CLOCK_PORT) : ""}]
set ::no_tail    [expr {[info exists ::env(SCAN_NO_TAIL)] ? $::env(SCAN_NO_TAIL) : ""}]

# A level whose clock is split into branches: SCAN_BRANCH_PROC names a proc
# that gives the branch of a register from its name, and SCAN_BRANCH_ORDER
# lists the branches in the order the chains take them. Unset, the chains
# follow stripes of the die alone.
set branch_proc  [expr {[info exists ::env(SCAN_BRANCH_PROC)] ? $::env(SCAN_BRANCH_PROC) : ""}]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Net that the chain starts from: the port's net, or the output of the
# buffers that the flow put behind the port
proc chain_source {block port_name} {
  set port [$block findBTerm $port_name]
  set net  [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $port connect $net
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            set net [$output getNet]
            set moved 1
          }
        }
        break
      }
    }
  }
  return $net
}

# Hands the output port over from its tie cell to the chain's last register.
# A port that the tie drove straight gets a buffer of its own beside it, so
# that it does not hang on the register's functional net.
proc chain_sink {block port_name chain_net} {
  set port   [$block findBTerm $port_name]
  set load   $port
  set net    [$port getNet]
  set driver [driver_of $net]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set load $iterm
        set net  [$iterm getNet]
      }
    }
    set driver [driver_of $net]
  }

  $load disconnect
  if {$load eq $port} {
    set name   [string map {[ _ ] {}} $port_name]_buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)] $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm Y] connect $output
    $port connect $output

    set pin  [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x    [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y    [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  } else {
    $load connect $chain_net
  }

  if {$driver ne "NULL" && [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
  }
}

proc port_center {block port_name} {
  set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A register behind a clock gate, whose clock comes later than the mean
proc is_gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  return [expr {$driver ne "NULL" && [regexp {^ICG} [[[$driver getInst] getMaster] getName]]}]
}

# Port that a register's clock comes from, through buffers, inverters and
# clock gates
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

proc may_end_chain {inst} {
  foreach pattern $::no_tail {
    if {[string match $pattern [$inst getName]]} {
      return 0
    }
  }
  return 1
}

# Index in the list of flops of the one nearest to a port, on the free
# clock if the list has one there
proc nearest_flop {block flops port_name} {
  lassign [port_center $block $port_name] x y
  set best 0
  set best_distance inf
  set best_gated 1
  set index 0
  foreach flop $flops {
    set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
    set gated    [is_gated [lindex $flop 2]]
    if {$gated < $best_gated || ($gated == $best_gated && $distance < $best_distance)} {
      set best $index
      set best_distance $distance
      set best_gated $gated
    }
    incr index
  }
  return $best
}

# Index in the list of flops of the one whose output net, with the port
# added, spans the least wire
proc nearest_tail {block flops port_name} {
  lassign [port_center $block $port_name] x y
  set best 0
  set best_span inf
  set index 0
  foreach flop $flops {
    if {![may_end_chain [lindex $flop 2]]} {
      incr index
      continue
    }
    set llx $x
    set lly $y
    set urx $x
    set ury $y
    foreach iterm [[[[lindex $flop 2] findITerm QN] getNet] getITerms] {
      set box [[$iterm getInst] getBBox]
      set llx [expr {min($llx, [$box xMin])}]
      set lly [expr {min($lly, [$box yMin])}]
      set urx [expr {max($urx, [$box xMax])}]
      set ury [expr {max($ury, [$box yMax])}]
    }
    set span [expr {$urx - $llx + $ury - $lly}]
    if {$span < $best_span} {
      set best $index
      set best_span $span
    }
    incr index
  }
  return $best
}

proc has_free_clock {flops} {
  foreach flop $flops {
    if {![is_gated [lindex $flop 2]]} {
      return 1
    }
  }
  return 0
}

# Connects the registers from the input port to the output port, in order
proc stitch_chain {block port order} {
  set net [chain_source $block scan_in\[$port\]]
  foreach flop $order {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $net
    }
  }
  chain_sink $block scan_out\[$port\] $net

  utl::info FLW 921 "Scan chain $port: [llength $order] registers, ending on [[lindex $order end 2] getName]."
}

# ----------------------------------------------------------------------------
# Registers by location
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  if {$clock_port ne "" && [clock_source $inst] ne $clock_port} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                      [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set length       [expr {([llength $flops] + $chains - 1) / $chains}]

if {$length > $max_length} {
  utl::error FLW 920 "[llength $flops] scan registers need chains of $length, over $max_length."
}

# ----------------------------------------------------------------------------
# Chains by stripe
# ----------------------------------------------------------------------------
# The output budget of scan_out leaves little time after the clock, so each
# chain ends on the register whose output net reaches its port over the
# least wire. These are taken first, from all registers.
#
# Each chain then takes a stripe of the die from west to east. It starts on
# the register of its stripe nearest to its input port, runs north through
# the west half of the stripe and back south through the east half, and
# ends on its tail. SDFH has only QN, so every register inverts the shifted
# data. A chain does not start behind a clock gate: the input's hold then
# needs more delay than its setup budget leaves at the slow corner.
if {$branch_proc eq ""} {
  set tails {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set index [nearest_tail $block $flops scan_out\[[expr {$port_offset + $chain}]\]]
    lappend tails [lindex $flops $index]
    set flops [lreplace $flops $index $index]
  }

  set flops        [lsort -integer -index 0 $flops]
  set stripe_size  [expr {([llength $flops] + $chains - 1) / $chains}]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set port   [expr {$port_offset + $chain}]
    set stripe [lrange $flops [expr {$chain * $stripe_size}] [expr {($chain + 1) * $stripe_size - 1}]]
    set middle [lindex $stripe [expr {[llength $stripe] / 2}] 0]
    set north_bound {}
    set south_bound {}
    foreach flop $stripe {
      if {[lindex $flop 0] < $middle} {
        lappend north_bound $flop
      } else {
        lappend south_bound $flop
      }
    }
    set order [concat \
      [lsort -integer -increasing -index 1 $north_bound] \
      [lsort -integer -decreasing -index 1 $south_bound]]

    set first [nearest_flop $block $order scan_in\[$port\]]
    set order [concat [list [lindex $order $first]] [lreplace $order $first $first] \
      [list [lindex $tails $chain]]]
    stitch_chain $block $port $order
  }
}

# ----------------------------------------------------------------------------
# Chains by clock branch
# ----------------------------------------------------------------------------
# The registers of one branch follow each other in a single run, sorted by
# x and turned to start at the end nearer to where the previous branch
# stopped. The runs, in branch order, are cut into chains of equal length,
# so that a chain changes branch only where a run ends. Within a chain each
# branch's piece is laid as a stripe is above, north through its first half
# and south through the second. The tail is taken from the last piece and
# the head from the first, so neither adds a change of branch.
if {$branch_proc ne ""} {
  set branch_order $::env(SCAN_BRANCH_ORDER)
  set members      [dict create]
  foreach flop $flops {
    set branch [$branch_proc [[lindex $flop 2] getName]]
    if {$branch ni $branch_order} {
      utl::error FLW 922 "Scan register [[lindex $flop 2] getName] is on branch $branch, which SCAN_BRANCH_ORDER does not list."
    }
    dict lappend members $branch [concat $flop [list $branch]]
  }

  set sequence {}
  foreach branch $branch_order {
    if {![dict exists $members $branch]} {
      continue
    }
    set run [lsort -integer -index 0 [dict get $members $branch]]
    if {$sequence ne {}} {
      set end_x [lindex $sequence end 0]
      if {abs([lindex $run end 0] - $end_x) < abs([lindex $run 0 0] - $end_x)} {
        set run [lreverse $run]
      }
    }
    lappend sequence {*}$run
  }

  # Chains are cut in pairs of registers, so that none inverts from end to
  # end while the total is even, and the last takes what is left.
  set pairs [expr {[llength $sequence] / 2}]
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port   [expr {$port_offset + $chain}]
    set size   [expr {2 * ($pairs / $chains + ($chain < $pairs % $chains))}]
    if {$chain == $chains - 1} {
      set size [expr {[llength $sequence] - $start}]
    }
    set pieces {}
    set piece  {}
    foreach flop [lrange $sequence $start [expr {$start + $size - 1}]] {
      if {$piece ne {} && [lindex $flop 3] ne [lindex $piece end 3]} {
        lappend pieces $piece
        set piece {}
      }
      lappend piece $flop
    }
    lappend pieces $piece
    incr start $size

    # A chain whose first piece is all behind clock gates runs the other way
    if {![has_free_clock [lindex $pieces 0]] && [has_free_clock [lindex $pieces end]]} {
      set pieces [lreverse [lmap piece $pieces {lreverse $piece}]]
    }

    set order {}
    foreach piece $pieces {
      set half [expr {[llength $piece] / 2}]
      lappend order {*}[lsort -integer -increasing -index 1 [lrange $piece 0 [expr {$half - 1}]]] \
                    {*}[lsort -integer -decreasing -index 1 [lrange $piece $half end]]
    }

    # Tail from the last piece, head from what is left of the first
    set last_start [expr {[llength $order] - [llength [lindex $pieces end]]}]
    set tail       [expr {$last_start + [nearest_tail $block [lrange $order $last_start end] scan_out\[$port\]]}]
    set tail_flop  [lindex $order $tail]
    if {![may_end_chain [lindex $tail_flop 2]]} {
      utl::error FLW 923 "Scan chain $port: no register of its last branch, [lindex $tail_flop 3], may end it."
    }
    set order      [lreplace $order $tail $tail]

    set head_count [expr {min([llength [lindex $pieces 0]], [llength $order])}]
    if {$head_count > 0} {
      set head  [nearest_flop $block [lrange $order 0 [expr {$head_count - 1}]] scan_in\[$port\]]
      set order [concat [list [lindex $order $head]] [lreplace $order $head $head]]
    }
    lappend order $tail_flop
    if {[is_gated [lindex $order 0 2]]} {
      utl::warn FLW 924 "Scan chain $port starts behind a clock gate, on [[lindex $order 0 2] getName]."
    }
    stitch_chain $block $port $order
  }
}

global_connect
