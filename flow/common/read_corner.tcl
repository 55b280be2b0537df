# ============================================================================
# read_corner.tcl -- cell and macro libraries of one corner
# ============================================================================

set lib_dir      $::env(PLATFORM_DIR)/lib/NLDM

# The kit's clock-gate cells stop the clock while the test enable is held at
# 1, so in mode shift every register behind a gate goes unclocked. STA_LIB_DIR
# holds run-time copies of the libraries without that condition.
if {[info exists ::env(STA_LIB_DIR)]} {
  set lib_dir    $::env(STA_LIB_DIR)
}
set lib_corner   [dict get {slow SS typical TT fast FF} $::env(REPORT_CORNER)]

# The platform's own dates: the kit also ships a newer SIMPLE RVT FF view,
# which the flow does not read.
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_*.lib*]] 0]
  }
}

foreach lib [glob -nocomplain $lib_dir/fakeram7_64x256.lib] {
  read_liberty $lib
}
