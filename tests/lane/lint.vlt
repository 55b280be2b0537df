// ============================================================================
// lint.vlt -- lint waivers for the lane partition
// ============================================================================

`verilator_config

// Package constants used by other partitions
lint_off -rule UNUSEDPARAM -file "*rtl/smu_pkg.sv"

// Cell models carry the library cell name
lint_off -rule DECLFILENAME -file "*sim/icg_cells.sv"

// Scan chains are stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*rtl/match_lane.sv" -match "*scan_in*"

// Assertion enable, set to 0 at power-up and to 1 by the first reset; only
// the assertions read it
lint_off -rule PROCASSINIT -file "*rtl/lane_banks.sv" -match "*checks_on*"
