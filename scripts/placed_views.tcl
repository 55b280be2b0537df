# ============================================================================
# placed_views.tcl -- abstract and timing view of a placed partition
# ============================================================================

set lib_dir      $::env(PLATFORM_DIR)/lib/NLDM
set corner       $::env(VIEW_CORNER)
set lib_corner   [dict get {slow SS typical TT fast FF} $corner]
set view_dir     $::env(VIEW_DIR)

# ----------------------------------------------------------------------------
# One corner only, so that each view carries its own delays
# ----------------------------------------------------------------------------
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)

# The model would count the clock port's driving cell into every arc, so the
# constraints are read without their driving cells.
set source       [open $::env(VIEW_SDC)]
set constraints  [read $source]
close $source
file mkdir $view_dir
set stripped     $view_dir/[file rootname [file tail $::env(VIEW_SDC)]].no_drivers.sdc
set target       [open $stripped w]
foreach line [split $constraints "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $target $line
  }
}
close $target
read_sdc $stripped

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set design       [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_${corner} $view_dir/${design}_${corner}.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
