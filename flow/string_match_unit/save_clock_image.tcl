# ============================================================================
# save_clock_image.tcl -- core_clk distribution over the top's floorplan
# ============================================================================

set lef_dir      $::env(PLATFORM_DIR)/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(LANE_LEF)
read_def $::env(DEF_IN)

# Distribution levels by driving cell
# The viewer's highlight groups have fixed colours. Group 1 (yellow) is the
# trunk, 0 (green) the taps and risers, 2 (cyan) the north strip drivers,
# 4 (red) every driver cell and 3 (magenta) the branch heads and balance cells.
set net_groups {
  1 {cdist_root cdist_trunk* cdist_centre_split}
  0 {cdist_tap* cdist_riser* cdist_centre_riser}
  2 {cdist_strip*_driver cdist_centrestrip_driver}
}
foreach {group patterns} $net_groups {
  set net_count($group) 0
}

# Highlight cells and the nets they drive
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match cdist_* $name]} {
    continue
  }
  if {[string match *_head $name] || [string match *_balance* $name]} {
    gui::highlight_inst $name 3
    continue
  }

  set level ""
  foreach {group patterns} $net_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set level $group
      }
    }
  }
  # An unknown cell would drop its net from the picture unseen, so stop here.
  if {$level eq ""} {
    error "$name is not a known clock distribution cell"
  }

  gui::highlight_inst $name 4
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      gui::highlight_net [$net getName] $level
      incr net_count($level)
    }
  }
}

# Every level present
foreach {group patterns} $net_groups {
  if {$net_count($group) == 0} {
    error "no net driven by $patterns in $::env(DEF_IN)"
  }
  puts "highlight group $group: $net_count($group) nets"
}

# Lane outlines and highlights only
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

set die          [[ord::get_db_block] getDieArea]
set dbu          [[ord::get_db_block] getDbUnitsPerMicron]
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -area [lmap edge [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$edge / double($dbu)}}] \
  $::env(IMAGE_OUT)
