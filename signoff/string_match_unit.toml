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
name = "match_lane"
lef  = "build/match_lane/views/match_lane.lef"
gds  = "build/match_lane/results/asap7/match_lane/base/6_final.gds"

[macro.lib]
slow    = "build/match_lane/views/match_lane_slow.lib"
typical = "build/match_lane/views/match_lane_typical.lib"
fast    = "build/match_lane/views/match_lane_fast.lib"

# ============================================================================
# Clock domain crossings
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "outside pins, each synchronized by two registers in its own domain and used as a synchronous reset"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "in scan shift the synchronizer stages take their scan inputs, so the reset pins reach no register"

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
