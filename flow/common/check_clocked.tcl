# ============================================================================
# check_clocked.tcl -- registers that the current mode leaves untimed
# ============================================================================

# Edge-triggered registers none of whose data inputs has a setup slack. A
# register that no clock reaches is one of them, and so is a register behind
# a clock gate whose clock arc a library condition turns off.
proc untimed_registers {} {
  set timed [dict create]
  foreach pin [all_registers -edge_triggered -data_pins] {
    set name [get_full_name $pin]
    set cell [string range $name 0 [expr {[string last / $name] - 1}]]
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < 1e20} {
      dict set timed $cell 1
    } elseif {![dict exists $timed $cell]} {
      dict set timed $cell 0
    }
  }
  return [dict keys [dict filter $timed value 0]]
}
