# ============================================================================
# post_cts.tcl -- constraints behind the built tree and timing repair
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints behind the built tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# The functional constraints hold scan_en at 0. Freed here, the shift paths
# between neighbours on a chain get their hold repair too; sign-off's shift
# mode holds the enable at 1 by its own constraints.
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Ports without a buffer
# ----------------------------------------------------------------------------
# The port buffering before placement passes over some ports (issue_valid,
# ring_rst_n). Each gets a buffer here, kept out of the repairs, which would
# take it out again. Where a repair's buffer stands alone on an input's net
# in place of the port buffer, it is kept out of the repairs too: on runs
# T35 and T36 the setup repair rebuilt issue_valid's buffer and its load
# into one gate on the port. The clocks and scan_en, which case analysis
# holds in both modes, need none, nor do the reserved operation bits,
# which reach nothing.
set block        [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {core_clk ring_clk scan_en}} {
    continue
  }
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set buffered [expr {[llength $buffers] == 1 && [llength [$net getITerms]] == 1}]
    set buffer   [lindex $buffers 0]
    if {$buffered && ![string match input* [$buffer getName]]} {
      set_dont_touch [get_cells [$buffer getName]]
      utl::info FLW 973 "Port [$bterm getName] keeps [$buffer getName] as its buffer."
    }
  } else {
    set buffered [expr {[llength $buffers] > 0}]
  }
  if {!$buffered} {
    set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_buffer_net]
    set_dont_touch $buffer
    utl::info FLW 971 "Port [$bterm getName] buffered by [get_full_name $buffer]."
  }
}

# ----------------------------------------------------------------------------
# load_valid on the upper layers
# ----------------------------------------------------------------------------
# load_valid runs 430 um from the middle of the north edge to the clock
# gates of the outer load slices, which are clocked 100 ps and more ahead
# of their registers; it missed by a few ps on M4. Its nets, and those of
# the buffers that repairs put on them, keep to M6 and M7, which have about
# half of M4's resistance.
set enable_nets  {}
set frontier     [list [[$block findBTerm load_valid] getNet]]
while {[llength $frontier] > 0} {
  set net      [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  lappend enable_nets [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend frontier [[$inst getFirstOutput] getNet]
    }
  }
}
source $::env(PNR_HOOKS)
route_on_layers M6-M7 $enable_nets
utl::info FLW 972 "load_valid: [llength $enable_nets] nets kept to M6 and M7."

# ----------------------------------------------------------------------------
# Branch heads against the lanes
# ----------------------------------------------------------------------------
source [file join [file dirname [file normalize [info script]]] clock_heads.tcl]
balance_heads placement
if {$::env(CTS_SNAPSHOTS)} {
  orfs_write_db $::env(RESULTS_DIR)/4_1_balanced.odb
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Every input port and every link of a chain needs hold cells against the
# derates on a tree of about 580 ps, more than the default share of buffers.
# Hold cells go only where hold is missed: the repair otherwise pads ends
# that meet it, and the outputs then missed setup.
source [file join [file dirname [file dirname [file normalize [info script]]]] common hold_repair.tcl]

estimate_parasitics -placement
repair_setup_then_hold {} [list -max_buffer_percent 60 {*}[hold_missed_only]]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
