# ============================================================================
# eco_hold.tcl -- hold at the fast corner after the Vt stage
# ============================================================================

# The Vt stage times the slow corner alone. A swap to SLVT shortens a path,
# so hold is checked here at the fast corner, under both grades'
# constraints, and the stage fails if it falls below zero.
set lib_dir      $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]] 0]
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $::env(LANE_VIEW_DIR)/match_lane_fast.lib

# The Vt stage keeps every wire, so the hand-off parasitics of its input
# hold
read_db $::env(ECO_ODB)
read_spef $::env(ECO_SPEF)

set worst        {}
foreach sdc $::env(HOLD_SDCS) {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set hold [worst_slack -min]
  lappend worst $hold
  utl::info FLW 989 [format "Hold at the fast corner under %s: %.1f ps." [file tail $sdc] $hold]
}
if {[tcl::mathfunc::min {*}$worst] < 0} {
  utl::error FLW 988 "Hold below zero at the fast corner after the Vt stage."
}
