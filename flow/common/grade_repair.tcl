# ============================================================================
# grade_repair.tcl -- setup repair at the other speed grades' constraints
# ============================================================================
# A level is built to one grade's constraints, but the port budgets differ
# between the grades in both directions (constraints/grades.toml): at 1.133
# GHz the lane's first-match outputs keep 182 ps inside the lane against
# 367 ps at 1.067 GHz. After the repair at the build grade, each other
# grade's functional constraints are read over them, which sets the period
# and every port budget again, setup is repaired to them, and the build
# grade's constraints are read back. Hold constraints are the same in every
# grade.

proc read_grade_constraints {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  # Shift paths are timed too; sign-off's shift mode holds the enable at 1
  unset_case_analysis [get_ports scan_en]
}

proc repair_setup_other_grades {build_sdc other_sdcs} {
  foreach sdc $other_sdcs {
    read_grade_constraints $sdc
    utl::info FLW 1000 "Setup repair at [file tail $sdc]: worst slack [format %.1f [worst_slack -max]] ps before"
    repair_timing_helper -setup
    utl::info FLW 1001 "Setup repair at [file tail $sdc]: worst slack [format %.1f [worst_slack -max]] ps after"
  }
  read_grade_constraints $build_sdc
}
