# ============================================================================
# scan_swap.tcl -- flip-flops replaced by their scan twins
# ============================================================================

set block        [ord::get_db_block]
set db           [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------------
set enable_port  [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 910 "The design has no scan_en port."
}
set scan_enable  [$enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $enable_port connect $scan_enable
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# ASAP7's scan flops (SDFH rising, SDFL falling) match DFFHQN and DFFLQN pin
# for pin and add SE and SI. dbInst swapMaster needs equal pins, so each
# register is created anew under its own name and takes over the nets.
# SI stays open until the chains are stitched after global placement.
set swapped      0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d+)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    continue
  }

  set twin [$db findMaster SDF${edge}x${drive}_${suffix}]
  if {$twin eq "NULL"} {
    utl::error FLW 911 "No scan twin for $master_name."
  }

  set name        [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch  [$inst isDoNotTouch]

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  $flop setDoNotTouch $dont_touch
  incr swapped
}

utl::info FLW 912 "Replaced $swapped flip-flops by scan flip-flops."

foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    utl::error FLW 913 "Flip-flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin."
  }
}
