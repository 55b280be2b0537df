# ============================================================================
# check_placement.tcl -- constraints, macros and supplies of a placed level
# ============================================================================

set lib_dir      $::env(PLATFORM_DIR)/lib/NLDM
set failures     0

proc fault {text} {
  puts "FAIL: $text"
  incr ::failures
}

# ----------------------------------------------------------------------------
# Slow corner libraries and the placed design
# ----------------------------------------------------------------------------
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)

set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set sdc          $::env(CHECK_SDC)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Every object that the constraints name must exist in the placed netlist, so
# any message while they are read is a fault.
utl::redirectStringBegin
set read_error [catch {read_sdc $sdc} message]
set messages [utl::redirectStringEnd]
if {$read_error} {
  fault "$sdc cannot be read: $message"
}
foreach line [split $messages "\n"] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
    fault "$sdc: [string trim $line]"
  }
}

utl::redirectStringBegin
set clean [check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]
set report [utl::redirectStringEnd]
if {!$clean} {
  fault "timing set-up under [file tail $sdc]:\n$report"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core         [$block getCoreArea]
set grid         [[ord::get_db_tech] getManufacturingGrid]
set macros       {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    fault "macro $name is off the manufacturing grid"
  }
}

for {set first 0} {$first < [llength $macros]} {incr first} {
  set box [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set other [[lindex $macros $second] getBBox]
    if {[$box xMax] > [$other xMin] && [$other xMax] > [$box xMin] &&
        [$box yMax] > [$other yMin] && [$other yMax] > [$box yMin]} {
      fault "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
    }
  }
}

set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] && [$box xMax] > [$cell xMin] &&
        [$cell yMax] > [$box yMin] && [$box yMax] > [$cell yMin]} {
      incr intruders
    }
  }
}
if {$intruders > 0} {
  fault "$intruders cells overlap macros"
}

if {[catch {check_placement -verbose} message]} {
  fault "placement is not legal: $message"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_pins    0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      if {$open_pins == 0} {
        fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
      incr open_pins
    }
  }
}
if {$open_pins > 1} {
  fault "$open_pins supply pins in all are not on a supply net"
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      fault "supply net [$net getName] is not in one piece: $message"
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures > 0} {
  puts "FAIL: $failures faults in [file tail $::env(STAGE_ODB)] under [file tail $sdc]"
  exit 1
}
puts "PASS: [file tail $::env(STAGE_ODB)] under [file tail $sdc]: every endpoint constrained,\
every constraint matched, [llength $macros] macros legal, every supply pin on its net"
