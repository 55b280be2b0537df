# ============================================================================
# pnr_hooks.tcl -- the router's own commands for the layout hooks
# ============================================================================

# Cells that only the hold repair may choose; setup repair and sizing leave
# them alone
proc reserve_for_hold {cells} {
  set_hold_only $cells
}

# Options of a hold repair that adds cells only at ends that miss the margin
proc hold_missed_only {} {
  return -hold_missed_only
}

# Setup and hold repair on the extraction of the detailed routes, with the
# changed nets routed again. A delay cell goes in only where setup keeps
# HOLD_SETUP_MARGIN. With every_gain set, a round is routed for any gain.
proc repair_on_extraction {setup_margin hold_margin {every_gain 0}} {
  set options [list -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -hold_args [list -hold_missed_only -setup_margin $::env(HOLD_SETUP_MARGIN)]]
  if {$every_gain} {
    lappend options -all_gains
  }
  repair_routed_timing {*}$options
}

# Nets kept to a range of routing layers, such as M6-M7
proc route_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}
