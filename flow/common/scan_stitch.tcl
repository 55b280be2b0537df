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
# Chain ends
# ----------------------------------------------------------------------------
# The output budget of scan_out leaves little time after the clock, so each
# chain ends on the register whose output net reaches its port over the
# least wire. These are taken first, from all registers.
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set index [nearest_tail $block $flops scan_out\[[expr {$port_offset + $chain}]\]]
  lappend tails [lindex $flops $index]
  set flops [lreplace $flops $index $index]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Each chain takes a stripe of the die from west to east. It starts on the
# register of its stripe nearest to its input port, runs north through the
# west half of the stripe and back south through the east half, and ends on
# its tail. SDFH has only QN, so every register inverts the shifted data.
# A chain does not start behind a clock gate: the input's hold then needs
# more delay than its setup budget leaves at the slow corner.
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

  utl::info FLW 921 "Scan chain $port: [llength $order] registers, ending on [[lindex $tails $chain 2] getName]."
}

global_connect
