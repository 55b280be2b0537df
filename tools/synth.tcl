# ============================================================================
# synth.tcl -- synthesis of one level at the slow corner
# ============================================================================

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

set level        [lindex $argv 0]
set out_dir      $::env(SYNTH_OUT)
set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef
set macros       [env_list SYNTH_MACROS]

file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries: WC corner, LVT first for its units, macros last
# ----------------------------------------------------------------------------
# Registers in LVT only; DFFHQx4 has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
              DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

foreach vt {LVT RVT SLVT} {
  read_liberty -dont_use $dont_use [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
}

foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
foreach view [env_list SYNTH_MACRO_LIBS] {
  read_liberty $view
}

# ----------------------------------------------------------------------------
# Layout views for the wire estimate
# ----------------------------------------------------------------------------
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef -library $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef -library $lef_dir/$macro.lef
}
foreach view [env_list SYNTH_MACRO_LEFS] {
  read_lef -library $view
}
flow_source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_rtl -top $level {*}$::env(SYNTH_FILES)

set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}
set_port_buffer BUFx2_ASAP7_75t_L

# Registers stay one for one with the RTL, with their stored polarity, so
# that the equivalence check pairs them and the scan swap finds a QN flop
# behind every register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates come through the clock_gate wrapper; keep even those that a
# constant enable leaves always open.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -effort high -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist $out_dir/$level.v
write_register_record $out_dir/$level.registers.tsv

report_results                  > $out_dir/results.rpt
report_cell_usage -flat         > $out_dir/cells.rpt
report_design_area              > $out_dir/area.rpt
report_estimate -path_count 4   > $out_dir/estimate.rpt
report_checks -path_count 10    > $out_dir/paths.rpt
report_check_types -violators   > $out_dir/electrical.rpt
