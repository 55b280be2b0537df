# ============================================================================
# match_lane_1133.toml -- sign-off configuration of the match lane, 1133 grade
# ============================================================================

include = ["signoff/match_lane_1133.limits.toml", "signoff/match_lane_1133.ports.toml"]
design  = "designs/match_lane_1133.json"

[files]
synth = "build/match_lane/synth/match_lane.v"
def   = "build/match_lane/results/asap7/match_lane/base/6_final.def"
gds   = "build/match_lane/results/asap7/match_lane/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/match_lane_1133.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/match_lane_1133.shift.sdc"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# ============================================================================
# Benches
# ============================================================================
# The lane bench is built here without LANE_INTERNAL_CHECKS, because the
# mutant check flattens the lane and the reset check's register names are gone.
# make lane-unit defines it and keeps those reads.
[[extra_bench]]
top       = "tb_match_lane"
files     = ["tests/lane/tb_match_lane.sv"]
timescale = "1ns/1ps"

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps in the scan flops and stitches the chains; the RTL ties the scan outputs low"

# ============================================================================
# Faults of the project's own checks
# ============================================================================
[[fault]]
name    = "sram_turned"
build   = "python3 tests/faults/turn_sram.py build/match_lane/results/asap7/match_lane/base/6_final.def"
command = "python3 scripts/check_floorplan.py match_lane build/match_lane/results/asap7/match_lane/base/6_final.def flow/match_lane/config.mk --only sram_orientation"
says    = "FAIL sram_orientation"
needs   = ["build/match_lane/results/asap7/match_lane/base/6_final.def"]

[[fault]]
name    = "scan_input_open"
build   = "python3 tests/faults/cut_chain.py build/match_lane/results/asap7/match_lane/base/6_final.def"
command = "python3 scripts/check_floorplan.py match_lane build/match_lane/results/asap7/match_lane/base/6_final.def flow/match_lane/config.mk --only scan_chains"
says    = "FAIL scan_chains"
needs   = ["build/match_lane/results/asap7/match_lane/base/6_final.def"]

[[fault]]
name    = "slvt_over_limit"
build   = "python3 tests/faults/slvt_cells.py build/match_lane/results/asap7/match_lane/base/6_final.def"
command = "python3 scripts/check_vt_share.py build/match_lane/results/asap7/match_lane/base/6_final.def"
says    = "FAIL: SLVT share"
needs   = ["build/match_lane/results/asap7/match_lane/base/6_final.def"]

[[fault]]
name    = "constraint_on_nothing"
build   = "cat tests/faults/unmatched_constraint.sdc >> constraints/match_lane_1133.func.sdc"
command = "make --no-print-directory GRADE=1133 lane-check-placement"
says    = "FAIL: constraints/match_lane_1133.func.sdc"
needs   = ["build/match_lane/results/asap7/match_lane/base/3_place.odb",
           "build/platform/asap7/lib/NLDM/*_SS_*"]
