// ============================================================================
// lint.vlt -- lint waivers for the top level
// ============================================================================

`verilator_config

// Package constants used by other partitions
lint_off -rule UNUSEDPARAM -file "*rtl/smu_pkg.sv"

// Cell models carry the library cell name
lint_off -rule DECLFILENAME -file "*sim/icg_cells.sv"

// Reserved operation bits are not stored
lint_off -rule UNUSEDSIGNAL -file "*rtl/string_match_unit.sv" -match "*issue_op*"

// Scan chains are stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*rtl/string_match_unit.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/match_lane.sv" -match "*scan_in*"
