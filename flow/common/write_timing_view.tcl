# ============================================================================
# write_timing_view.tcl -- Liberty view of a block at one corner
# ============================================================================

# With several corners loaded, every view takes the slow corner's clock to
# output, which hides hold misses at the top: one corner a session.
source [file join [file dirname [info script]] read_corner.tcl]

# A top's view reads its hardened blocks' views of the same corner
if {[info exists ::env(VIEW_MACRO_LIBS)]} {
  foreach lib $::env(VIEW_MACRO_LIBS) {
    read_liberty $lib
  }
}

read_db $::env(STAGE_ODB)
read_spef $::env(STAGE_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The view carries the block's own tree; the top adds the source latency.
set_clock_latency -source 0 [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(VIEW_CELL) $::env(LIB_OUT)
