# ============================================================================
# scan_chains.tcl -- ring and core scan chains of the top
# ============================================================================

set flow_dir     [file dirname [file normalize [info script]]]
set stitch       [file join $flow_dir .. common scan_stitch.tcl]
set first_port   $::env(SCAN_PORT_OFFSET)
set top_chains   $::env(SCAN_CHAINS)

source [file join $flow_dir clock_groups.tcl]

# ----------------------------------------------------------------------------
# Ring chain, on the first of the top's ports
# ----------------------------------------------------------------------------
# The ring domain's registers take a chain of their own, so that no chain
# mixes the two clocks.
set ::env(SCAN_CLOCK_PORT)  ring_clk
set ::env(SCAN_PORT_OFFSET) $first_port
set ::env(SCAN_CHAINS)      1
source $stitch

# ----------------------------------------------------------------------------
# Core chains, on the rest
# ----------------------------------------------------------------------------
# Registers on two clock branches share only the top of the tree, so a scan
# step between them carries hold pessimism from every level they do not
# share. The core chains take the branches one after the other and change
# branch only where one ends.
set ::env(SCAN_CLOCK_PORT)   core_clk
set ::env(SCAN_PORT_OFFSET)  [expr {$first_port + 1}]
set ::env(SCAN_CHAINS)       [expr {$top_chains - 1}]
set ::env(SCAN_BRANCH_PROC)  clock_scan_group
set ::env(SCAN_BRANCH_ORDER) [clock_scan_group_order]
source $stitch

# ----------------------------------------------------------------------------
# Core chains by branch
# ----------------------------------------------------------------------------
# Each chain is traced back from its output port through buffers and scan
# registers to its input port.
proc chain_registers {block port limit} {
  set net       [[$block findBTerm scan_out\[$port\]] getNet]
  set registers {}
  while {"scan_in\[$port\]" ni [lmap bterm [$net getBTerms] {$bterm getName}]} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      utl::error FLW 925 "Scan chain $port is broken: net [$net getName] has no driver."
    }
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^SDF} [[$inst getMaster] getName]] && [[$driver getMTerm] getName] eq "QN"} {
      lappend registers $inst
      set net [[$inst findITerm SI] getNet]
    } else {
      utl::error FLW 925 "Scan chain $port is broken: net [$net getName] is driven by [$inst getName]."
    }
    if {$net eq "NULL" || [llength $registers] > $limit} {
      utl::error FLW 925 "Scan chain $port is broken after [llength $registers] registers from its output."
    }
  }
  return [lreverse $registers]
}

# A chain may change branch once at each boundary it spans, and a boundary
# is crossed by one scan step of all chains at most. Chains hold an even
# number of registers and differ by two at most.
set block        [ord::get_db_block]
set scan_count   [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^SDF}]]
set steps        [dict create]
set lengths      {}
for {set port [expr {$first_port + 1}]} {$port < $first_port + $top_chains} {incr port} {
  set registers [chain_registers $block $port $scan_count]
  set length    [llength $registers]
  set branches  [lmap inst $registers {clock_branch [$inst getName]}]
  set crossings 0
  foreach from [lrange $branches 0 end-1] to [lrange $branches 1 end] {
    if {$from ne $to} {
      incr crossings
      dict incr steps [lsort [list $from $to]]
    }
  }
  set boundaries [expr {[llength [lsort -unique $branches]] - 1}]
  lappend lengths $length

  utl::info FLW 927 "Scan chain $port: $length registers, [lindex $branches 0] to [lindex $branches end], crossings $crossings, boundaries $boundaries."
  if {$length == 0 || $length % 2 || $length > $::env(SCAN_MAX_LENGTH)} {
    utl::error FLW 932 "Scan chain $port holds $length registers, where an even count up to $::env(SCAN_MAX_LENGTH) is needed."
  }
  if {![may_end_chain [lindex $registers end]]} {
    utl::error FLW 926 "Scan chain $port ends on [[lindex $registers end] getName]."
  }
  if {$crossings > $boundaries} {
    utl::error FLW 928 "Scan chain $port changes branch more often than it spans boundaries (crossings $crossings, boundaries $boundaries)."
  }
}

dict for {boundary count} $steps {
  if {$count > 1} {
    utl::error FLW 929 "Branch boundary [join $boundary { and }] is crossed by $count scan steps."
  }
}
set lengths      [lsort -integer $lengths]
if {[lindex $lengths end] - [lindex $lengths 0] > 2} {
  utl::error FLW 932 "Core chains run from [lindex $lengths 0] to [lindex $lengths end] registers."
}
utl::info FLW 933 "Core chains: [llength $lengths] of [lindex $lengths 0] to [lindex $lengths end] registers, [dict size $steps] branch boundaries crossed once each."

# ----------------------------------------------------------------------------
# Every scan register on a chain
# ----------------------------------------------------------------------------
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    utl::error FLW 970 "Scan register [$inst getName] is on no chain."
  }
}
