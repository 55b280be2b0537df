# ============================================================================
# save_image.tcl -- picture of a layout read from DEF
# ============================================================================

set lef_dir      $::env(PLATFORM_DIR)/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_IN)

# Cells and macros, and the signal wires of a routed layout: the supply
# straps would cover them
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible [expr {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES)}]
gui::set_display_controls "Instances/*" visible true

# Without a window the viewer has no size of its own: give it the die
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -resolution 0.1 \
  -area [lmap edge [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$edge / double($dbu)}}] \
  $::env(IMAGE_OUT)
