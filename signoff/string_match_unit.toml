# ============================================================================
# string_match_unit.toml -- sign-off configuration of the top level
# ============================================================================

include = "signoff/string_match_unit.limits.toml"
design  = "designs/string_match_unit.json"

[files]
synth = "build/string_match_unit/synth/string_match_unit.v"
def   = "build/string_match_unit/results/asap7/string_match_unit/base/6_final.def"
gds   = "build/string_match_unit/results/asap7/string_match_unit/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/string_match_unit.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/string_match_unit.shift.sdc"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name   = "match_lane"
lef    = "build/match_lane/views/match_lane.lef"
gds    = "build/match_lane/results/asap7/match_lane/base/6_final.gds"
# The lane's run of the same grade. Without it the run takes the newest
# lane run on the same GDS, which may be the faster grade's: the --release
# run of run T43 read 268.15 mW for the unit, the lanes at 0.882 ns.
report = "build/signoff/match_lane/report.json"

# Timing views from the lane's parasitics with the vias' resistance, the
# set that the top's layout reads
[macro.lib]
slow    = "build/match_lane/views/match_lane_slow.lib"
typical = "build/match_lane/views/match_lane_typical.lib"
fast    = "build/match_lane/views/match_lane_fast.lib"

# The committed hand-off views ('make views'): the lane's abstract and
# timing views, and the top's north pin order, against the ones just built.
[[rebuilt]]
committed = "views/match_lane/*.lef"
built     = "build/match_lane/views/*.lef"

[[rebuilt]]
committed = "views/match_lane/*.lib"
built     = "build/match_lane/views/*.lib"

[[rebuilt]]
committed = "views/string_match_unit/north_pin_order.txt"
built     = "build/string_match_unit/north_pin_order.txt"

# ============================================================================
# Clock domain crossings
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "outside pins, each synchronized by two registers in its own domain and used as a synchronous reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.table_req"]
to     = ["u_table.u_req_sync.stage1_q"]
reason = "table request of the four-phase handshake, into the core domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_table.table_ack"]
to     = ["u_ring.u_ack_sync.stage1_q"]
reason = "table acknowledge of the four-phase handshake, into the ring domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_table.copy_req"]
to     = ["u_ring.u_copy_sync.stage1_q"]
reason = "copy request after a core reset, into the ring domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.shadow"]
to     = ["u_table.class_table"]
reason = "the shadow is held while the request is high, and the core captures it only under the synchronized request"

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "unread_input"
names  = [
           "issue_op[23]", "issue_op[24]", "issue_op[25]", "issue_op[26]", "issue_op[27]", "issue_op[28]",
           "issue_op[29]", "issue_op[30]", "issue_op[31]", "issue_op[32]", "issue_op[33]", "issue_op[34]",
           "issue_op[35]", "issue_op[36]", "issue_op[37]", "issue_op[38]", "issue_op[39]", "issue_op[40]",
           "issue_op[41]", "issue_op[42]", "issue_op[43]", "issue_op[44]", "issue_op[45]", "issue_op[46]",
           "issue_op[47]", "issue_op[48]", "issue_op[49]", "issue_op[50]", "issue_op[51]", "issue_op[52]",
           "issue_op[53]", "issue_op[54]", "issue_op[55]", "issue_op[56]", "issue_op[57]", "issue_op[58]",
           "issue_op[59]", "issue_op[60]", "issue_op[61]", "issue_op[62]", "issue_op[63]", "issue_op[64]",
           "issue_op[65]", "issue_op[66]", "issue_op[67]", "issue_op[68]", "issue_op[69]", "issue_op[70]",
           "issue_op[71]", "issue_op[72]", "issue_op[73]", "issue_op[74]", "issue_op[75]", "issue_op[76]",
           "issue_op[77]", "issue_op[78]", "issue_op[79]", "issue_op[80]", "issue_op[81]", "issue_op[82]",
           "issue_op[83]", "issue_op[84]", "issue_op[85]", "issue_op[86]", "issue_op[87]", "issue_op[88]",
           "issue_op[89]", "issue_op[90]", "issue_op[91]", "issue_op[92]", "issue_op[93]", "issue_op[94]",
           "issue_op[95]"
         ]
reason = "reserved operation bits, which the unit ignores"

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps in the scan flops and stitches the chains; the RTL ties the scan outputs low"

# ============================================================================
# Power
# ============================================================================
# Each rail has a bump every 50 um both ways, the VSS grid half a pitch off the
# VDD grid; a bump feeds every M9 strap of its rail under its 16 um pad, at
# the pad's centre line (make top-power-sources).
[power]
sources.VDD = [
  ["M9", 31.080, 25.000], ["M9", 24.680, 25.000], ["M9", 18.280, 25.000], ["M9", 82.280, 25.000],
  ["M9", 75.880, 25.000], ["M9", 69.480, 25.000], ["M9", 127.080, 25.000], ["M9", 120.680, 25.000],
  ["M9", 178.280, 25.000], ["M9", 171.880, 25.000], ["M9", 229.480, 25.000], ["M9", 223.080, 25.000],
  ["M9", 280.680, 25.000], ["M9", 274.280, 25.000], ["M9", 267.880, 25.000], ["M9", 331.880, 25.000],
  ["M9", 325.480, 25.000], ["M9", 319.080, 25.000], ["M9", 376.680, 25.000], ["M9", 370.280, 25.000],
  ["M9", 427.880, 25.000], ["M9", 421.480, 25.000], ["M9", 479.080, 25.000], ["M9", 472.680, 25.000],
  ["M9", 530.280, 25.000], ["M9", 523.880, 25.000], ["M9", 517.480, 25.000], ["M9", 581.480, 25.000],
  ["M9", 575.080, 25.000], ["M9", 568.680, 25.000], ["M9", 632.680, 25.000], ["M9", 626.280, 25.000],
  ["M9", 619.880, 25.000], ["M9", 677.480, 25.000], ["M9", 671.080, 25.000], ["M9", 728.680, 25.000],
  ["M9", 722.280, 25.000], ["M9", 779.880, 25.000], ["M9", 773.480, 25.000], ["M9", 767.080, 25.000],
  ["M9", 831.080, 25.000], ["M9", 824.680, 25.000], ["M9", 818.280, 25.000], ["M9", 882.280, 25.000],
  ["M9", 875.880, 25.000], ["M9", 869.480, 25.000], ["M9", 927.080, 25.000], ["M9", 920.680, 25.000],
  ["M9", 978.280, 25.000], ["M9", 971.880, 25.000], ["M9", 31.080, 75.000], ["M9", 24.680, 75.000],
  ["M9", 18.280, 75.000], ["M9", 82.280, 75.000], ["M9", 75.880, 75.000], ["M9", 69.480, 75.000],
  ["M9", 127.080, 75.000], ["M9", 120.680, 75.000], ["M9", 178.280, 75.000], ["M9", 171.880, 75.000],
  ["M9", 229.480, 75.000], ["M9", 223.080, 75.000], ["M9", 280.680, 75.000], ["M9", 274.280, 75.000],
  ["M9", 267.880, 75.000], ["M9", 331.880, 75.000], ["M9", 325.480, 75.000], ["M9", 319.080, 75.000],
  ["M9", 376.680, 75.000], ["M9", 370.280, 75.000], ["M9", 427.880, 75.000], ["M9", 421.480, 75.000],
  ["M9", 479.080, 75.000], ["M9", 472.680, 75.000], ["M9", 530.280, 75.000], ["M9", 523.880, 75.000],
  ["M9", 517.480, 75.000], ["M9", 581.480, 75.000], ["M9", 575.080, 75.000], ["M9", 568.680, 75.000],
  ["M9", 632.680, 75.000], ["M9", 626.280, 75.000], ["M9", 619.880, 75.000], ["M9", 677.480, 75.000],
  ["M9", 671.080, 75.000], ["M9", 728.680, 75.000], ["M9", 722.280, 75.000], ["M9", 779.880, 75.000],
  ["M9", 773.480, 75.000], ["M9", 767.080, 75.000], ["M9", 831.080, 75.000], ["M9", 824.680, 75.000],
  ["M9", 818.280, 75.000], ["M9", 882.280, 75.000], ["M9", 875.880, 75.000], ["M9", 869.480, 75.000],
  ["M9", 927.080, 75.000], ["M9", 920.680, 75.000], ["M9", 978.280, 75.000], ["M9", 971.880, 75.000],
  ["M9", 31.080, 125.000], ["M9", 24.680, 125.000], ["M9", 18.280, 125.000], ["M9", 82.280, 125.000],
  ["M9", 75.880, 125.000], ["M9", 69.480, 125.000], ["M9", 127.080, 125.000], ["M9", 120.680, 125.000],
  ["M9", 178.280, 125.000], ["M9", 171.880, 125.000], ["M9", 229.480, 125.000], ["M9", 223.080, 125.000],
  ["M9", 280.680, 125.000], ["M9", 274.280, 125.000], ["M9", 267.880, 125.000], ["M9", 331.880, 125.000],
  ["M9", 325.480, 125.000], ["M9", 319.080, 125.000], ["M9", 376.680, 125.000], ["M9", 370.280, 125.000],
  ["M9", 427.880, 125.000], ["M9", 421.480, 125.000], ["M9", 479.080, 125.000], ["M9", 472.680, 125.000],
  ["M9", 530.280, 125.000], ["M9", 523.880, 125.000], ["M9", 517.480, 125.000], ["M9", 581.480, 125.000],
  ["M9", 575.080, 125.000], ["M9", 568.680, 125.000], ["M9", 632.680, 125.000], ["M9", 626.280, 125.000],
  ["M9", 619.880, 125.000], ["M9", 677.480, 125.000], ["M9", 671.080, 125.000], ["M9", 728.680, 125.000],
  ["M9", 722.280, 125.000], ["M9", 779.880, 125.000], ["M9", 773.480, 125.000], ["M9", 767.080, 125.000],
  ["M9", 831.080, 125.000], ["M9", 824.680, 125.000], ["M9", 818.280, 125.000], ["M9", 882.280, 125.000],
  ["M9", 875.880, 125.000], ["M9", 869.480, 125.000], ["M9", 927.080, 125.000], ["M9", 920.680, 125.000],
  ["M9", 978.280, 125.000], ["M9", 971.880, 125.000], ["M9", 31.080, 175.000], ["M9", 24.680, 175.000],
  ["M9", 18.280, 175.000], ["M9", 82.280, 175.000], ["M9", 75.880, 175.000], ["M9", 69.480, 175.000],
  ["M9", 127.080, 175.000], ["M9", 120.680, 175.000], ["M9", 178.280, 175.000], ["M9", 171.880, 175.000],
  ["M9", 229.480, 175.000], ["M9", 223.080, 175.000], ["M9", 280.680, 175.000], ["M9", 274.280, 175.000],
  ["M9", 267.880, 175.000], ["M9", 331.880, 175.000], ["M9", 325.480, 175.000], ["M9", 319.080, 175.000],
  ["M9", 376.680, 175.000], ["M9", 370.280, 175.000], ["M9", 427.880, 175.000], ["M9", 421.480, 175.000],
  ["M9", 479.080, 175.000], ["M9", 472.680, 175.000], ["M9", 530.280, 175.000], ["M9", 523.880, 175.000],
  ["M9", 517.480, 175.000], ["M9", 581.480, 175.000], ["M9", 575.080, 175.000], ["M9", 568.680, 175.000],
  ["M9", 632.680, 175.000], ["M9", 626.280, 175.000], ["M9", 619.880, 175.000], ["M9", 677.480, 175.000],
  ["M9", 671.080, 175.000], ["M9", 728.680, 175.000], ["M9", 722.280, 175.000], ["M9", 779.880, 175.000],
  ["M9", 773.480, 175.000], ["M9", 767.080, 175.000], ["M9", 831.080, 175.000], ["M9", 824.680, 175.000],
  ["M9", 818.280, 175.000], ["M9", 882.280, 175.000], ["M9", 875.880, 175.000], ["M9", 869.480, 175.000],
  ["M9", 927.080, 175.000], ["M9", 920.680, 175.000], ["M9", 978.280, 175.000], ["M9", 971.880, 175.000],
]
sources.VSS = [
  ["M9", 53.480, 50.000], ["M9", 47.080, 50.000], ["M9", 104.680, 50.000], ["M9", 98.280, 50.000],
  ["M9", 155.880, 50.000], ["M9", 149.480, 50.000], ["M9", 143.080, 50.000], ["M9", 207.080, 50.000],
  ["M9", 200.680, 50.000], ["M9", 194.280, 50.000], ["M9", 251.880, 50.000], ["M9", 245.480, 50.000],
  ["M9", 303.080, 50.000], ["M9", 296.680, 50.000], ["M9", 354.280, 50.000], ["M9", 347.880, 50.000],
  ["M9", 405.480, 50.000], ["M9", 399.080, 50.000], ["M9", 392.680, 50.000], ["M9", 456.680, 50.000],
  ["M9", 450.280, 50.000], ["M9", 443.880, 50.000], ["M9", 507.880, 50.000], ["M9", 501.480, 50.000],
  ["M9", 495.080, 50.000], ["M9", 552.680, 50.000], ["M9", 546.280, 50.000], ["M9", 603.880, 50.000],
  ["M9", 597.480, 50.000], ["M9", 655.080, 50.000], ["M9", 648.680, 50.000], ["M9", 642.280, 50.000],
  ["M9", 706.280, 50.000], ["M9", 699.880, 50.000], ["M9", 693.480, 50.000], ["M9", 757.480, 50.000],
  ["M9", 751.080, 50.000], ["M9", 744.680, 50.000], ["M9", 802.280, 50.000], ["M9", 795.880, 50.000],
  ["M9", 853.480, 50.000], ["M9", 847.080, 50.000], ["M9", 904.680, 50.000], ["M9", 898.280, 50.000],
  ["M9", 955.880, 50.000], ["M9", 949.480, 50.000], ["M9", 943.080, 50.000], ["M9", 53.480, 100.000],
  ["M9", 47.080, 100.000], ["M9", 104.680, 100.000], ["M9", 98.280, 100.000], ["M9", 155.880, 100.000],
  ["M9", 149.480, 100.000], ["M9", 143.080, 100.000], ["M9", 207.080, 100.000], ["M9", 200.680, 100.000],
  ["M9", 194.280, 100.000], ["M9", 251.880, 100.000], ["M9", 245.480, 100.000], ["M9", 303.080, 100.000],
  ["M9", 296.680, 100.000], ["M9", 354.280, 100.000], ["M9", 347.880, 100.000], ["M9", 405.480, 100.000],
  ["M9", 399.080, 100.000], ["M9", 392.680, 100.000], ["M9", 456.680, 100.000], ["M9", 450.280, 100.000],
  ["M9", 443.880, 100.000], ["M9", 507.880, 100.000], ["M9", 501.480, 100.000], ["M9", 495.080, 100.000],
  ["M9", 552.680, 100.000], ["M9", 546.280, 100.000], ["M9", 603.880, 100.000], ["M9", 597.480, 100.000],
  ["M9", 655.080, 100.000], ["M9", 648.680, 100.000], ["M9", 642.280, 100.000], ["M9", 706.280, 100.000],
  ["M9", 699.880, 100.000], ["M9", 693.480, 100.000], ["M9", 757.480, 100.000], ["M9", 751.080, 100.000],
  ["M9", 744.680, 100.000], ["M9", 802.280, 100.000], ["M9", 795.880, 100.000], ["M9", 853.480, 100.000],
  ["M9", 847.080, 100.000], ["M9", 904.680, 100.000], ["M9", 898.280, 100.000], ["M9", 955.880, 100.000],
  ["M9", 949.480, 100.000], ["M9", 943.080, 100.000], ["M9", 53.480, 150.000], ["M9", 47.080, 150.000],
  ["M9", 104.680, 150.000], ["M9", 98.280, 150.000], ["M9", 155.880, 150.000], ["M9", 149.480, 150.000],
  ["M9", 143.080, 150.000], ["M9", 207.080, 150.000], ["M9", 200.680, 150.000], ["M9", 194.280, 150.000],
  ["M9", 251.880, 150.000], ["M9", 245.480, 150.000], ["M9", 303.080, 150.000], ["M9", 296.680, 150.000],
  ["M9", 354.280, 150.000], ["M9", 347.880, 150.000], ["M9", 405.480, 150.000], ["M9", 399.080, 150.000],
  ["M9", 392.680, 150.000], ["M9", 456.680, 150.000], ["M9", 450.280, 150.000], ["M9", 443.880, 150.000],
  ["M9", 507.880, 150.000], ["M9", 501.480, 150.000], ["M9", 495.080, 150.000], ["M9", 552.680, 150.000],
  ["M9", 546.280, 150.000], ["M9", 603.880, 150.000], ["M9", 597.480, 150.000], ["M9", 655.080, 150.000],
  ["M9", 648.680, 150.000], ["M9", 642.280, 150.000], ["M9", 706.280, 150.000], ["M9", 699.880, 150.000],
  ["M9", 693.480, 150.000], ["M9", 757.480, 150.000], ["M9", 751.080, 150.000], ["M9", 744.680, 150.000],
  ["M9", 802.280, 150.000], ["M9", 795.880, 150.000], ["M9", 853.480, 150.000], ["M9", 847.080, 150.000],
  ["M9", 904.680, 150.000], ["M9", 898.280, 150.000], ["M9", 955.880, 150.000], ["M9", 949.480, 150.000],
  ["M9", 943.080, 150.000], ["M9", 53.480, 200.000], ["M9", 47.080, 200.000], ["M9", 104.680, 200.000],
  ["M9", 98.280, 200.000], ["M9", 155.880, 200.000], ["M9", 149.480, 200.000], ["M9", 143.080, 200.000],
  ["M9", 207.080, 200.000], ["M9", 200.680, 200.000], ["M9", 194.280, 200.000], ["M9", 251.880, 200.000],
  ["M9", 245.480, 200.000], ["M9", 303.080, 200.000], ["M9", 296.680, 200.000], ["M9", 354.280, 200.000],
  ["M9", 347.880, 200.000], ["M9", 405.480, 200.000], ["M9", 399.080, 200.000], ["M9", 392.680, 200.000],
  ["M9", 456.680, 200.000], ["M9", 450.280, 200.000], ["M9", 443.880, 200.000], ["M9", 507.880, 200.000],
  ["M9", 501.480, 200.000], ["M9", 495.080, 200.000], ["M9", 552.680, 200.000], ["M9", 546.280, 200.000],
  ["M9", 603.880, 200.000], ["M9", 597.480, 200.000], ["M9", 655.080, 200.000], ["M9", 648.680, 200.000],
  ["M9", 642.280, 200.000], ["M9", 706.280, 200.000], ["M9", 699.880, 200.000], ["M9", 693.480, 200.000],
  ["M9", 757.480, 200.000], ["M9", 751.080, 200.000], ["M9", 744.680, 200.000], ["M9", 802.280, 200.000],
  ["M9", 795.880, 200.000], ["M9", 853.480, 200.000], ["M9", 847.080, 200.000], ["M9", 904.680, 200.000],
  ["M9", 898.280, 200.000], ["M9", 955.880, 200.000], ["M9", 949.480, 200.000], ["M9", 943.080, 200.000],
]

# ============================================================================
# Faults of the project's own checks
# ============================================================================
[[fault]]
name    = "channel_too_wide"
build   = "python3 tests/faults/widen_channel.py build/string_match_unit/results/asap7/string_match_unit/base/6_final.def"
command = "python3 scripts/check_channels.py build/string_match_unit/results/asap7/string_match_unit/base/6_final.def"
says    = "is over 12 um"
needs   = ["build/string_match_unit/results/asap7/string_match_unit/base/6_final.def"]

[[fault]]
name    = "constraints_edited"
build   = "sed -i 's/-period 937/-period 940/' constraints/string_match_unit.func.sdc"
command = "python3 scripts/gen_constraints.py --check"
says    = "CONSTRAINTS FAIL"
needs   = ["constraints/grades.toml"]
