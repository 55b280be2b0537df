# ============================================================================
# write_netlist.tcl -- netlist of a saved stage for the equivalence check
# ============================================================================

read_db $::env(STAGE_ODB)

# Taps have no logic and no model in the cell libraries.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(NETLIST_OUT)
