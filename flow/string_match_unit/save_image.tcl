# ============================================================================
# save_image.tcl -- full-die picture of the top
# ============================================================================

set lef_dir      $::env(PLATFORM_DIR)/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(LANE_LEF)
read_def $::env(DEF_IN)

# Cells, lanes and signal wires; the supply straps would cover them
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible $::env(IMAGE_WIRES)
gui::set_display_controls "Instances/*" visible true

# The viewer has no window to size the picture by, and draws no image over
# 7,200 pixels a side: at the lane's 0.1 um a pixel the 992 um die is 9,920.
# It leaves out cells under a pixel, so IMAGE_RESOLUTION stays under the
# 0.27 um row height.
set die          [[ord::get_db_block] getDieArea]
set dbu          [[ord::get_db_block] getDbUnitsPerMicron]
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -area [lmap edge [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$edge / double($dbu)}}] \
  $::env(IMAGE_OUT)
