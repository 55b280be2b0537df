# ============================================================================
# write_handoff_sdc.tcl -- constraints with every reference written out
# ============================================================================

# The committed constraints place the port budgets at the register nearest
# the mean clock arrival, found by a helper of the sign-off command. The
# hand-off copy is the same text with the helper's call replaced by the
# register it finds with all three corners loaded, so that it reads in any
# STA on its own. The helper also made the clocks propagated, which the copy
# states in its place.
set lib_dir      $::env(PLATFORM_DIR)/lib/NLDM
set corners      {slow SS typical TT fast FF}

define_corners {*}[dict keys $corners]

# ----------------------------------------------------------------------------
# Libraries of each corner
# ----------------------------------------------------------------------------
dict for {corner process} $corners {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
  if {[info exists ::env(VIEW_MACRO_DIR)]} {
    foreach lib [glob $::env(VIEW_MACRO_DIR)/*_$corner.lib] {
      read_liberty -corner $corner $lib
    }
  }
}

# ----------------------------------------------------------------------------
# Routed database, its parasitics and the committed constraints
# ----------------------------------------------------------------------------
read_db $::env(STAGE_ODB)
foreach corner [dict keys $corners] {
  read_spef -corner $corner $::env(STAGE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)

# ----------------------------------------------------------------------------
# Text with the references written out
# ----------------------------------------------------------------------------
set stream       [open $::env(STAGE_SDC)]
set lines        [split [read -nonewline $stream] "\n"]
close $stream

set text         {}
set references   0
foreach line $lines {
  if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
    lappend text "set_propagated_clock \[all_clocks\]"
    continue
  }
  while {[regexp {\[at_mean_arrival\s+(\w+)\]} $line call clock]} {
    set found [at_mean_arrival $clock]
    if {[lsearch -exact $found -reference_pin] < 0} {
      puts "Error: no register found for $clock"
      exit 1
    }
    set pin [get_full_name [lindex $found [expr {[lsearch -exact $found -reference_pin] + 1}]]]
    set written "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    set line [string map [list $call $written] $line]
    puts "$clock: $pin"
    incr references
  }
  if {[regexp {(^|[^#]*\s)(source|at_mean_arrival|mean_clock_arrival)\s} $line]} {
    puts "Error: left in the hand-off copy: $line"
    exit 1
  }
  lappend text $line
}

if {$references == 0} {
  puts "Error: no reference found in $::env(STAGE_SDC)"
  exit 1
}

set stream       [open $::env(SDC_OUT) w]
puts $stream "# Written by flow/common/write_handoff_sdc.tcl from [file tail $::env(STAGE_SDC)]"
puts $stream "# and the routed layout; each port budget's reference register is named."
puts $stream [join $text "\n"]
close $stream
