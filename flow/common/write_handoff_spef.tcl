# ============================================================================
# write_handoff_spef.tcl -- parasitics of a routed block with via resistance
# ============================================================================

# The technology LEF gives the cut layers no resistance, so the flow's own
# extraction leaves every via at zero ohms. Take them from the platform's
# estimate settings (kilo-ohms a cut) before extracting. The layout comes
# in as DEF, with the LEFs that the flow read.
set via_ohms     {}
set stream       [open $::env(PLATFORM_DIR)/setRC.tcl]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilo_ohms]} {
    dict set via_ohms $layer [expr {$kilo_ohms * 1000.0}]
  }
}
close $stream
if {[dict size $via_ohms] < 8} {
  puts "Error: [dict size $via_ohms] via resistances found in $::env(PLATFORM_DIR)/setRC.tcl, 8 expected"
  exit 1
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
set lef_dir      $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
set tech         [ord::get_db_tech]
dict for {layer ohms} $via_ohms {
  [$tech findLayer $layer] setResistance $ohms
  puts "cut layer $layer: [format %.1f $ohms] ohm"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
