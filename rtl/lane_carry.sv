// ============================================================================
// lane_carry.sv -- running pattern state and lane carry-ins
// ============================================================================

module lane_carry
  import smu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  hold,
  input  logic                  tag7_valid,
  input  logic [1:0]            tag7_kind,
  input  logic                  tag7_first,
  input  logic                  tag7_continue,
  input  logic [LANES-1:0][2:0] end_state,
  output logic [LANES-1:0][2:0] carry_in
);

  logic [2:0] running_q;
  logic       scan_beat;

  assign scan_beat = (tag7_kind == KIND_MATCH) | (tag7_kind == KIND_FIND);

  // Running state, after the last MATCH or FIND beat
  always_ff @(posedge clk) begin
    if (rst) begin
      running_q <= '0;
    end else if (tag7_valid && scan_beat && !hold) begin
      running_q <= end_state[LANES-1];
    end
  end

  // Carry-ins of the beat at edge 7
  assign carry_in[0] = (tag7_first & ~tag7_continue) ? 3'd0 : running_q;

  for (genvar lane = 1; lane < LANES; lane++) begin : g_carry
    assign carry_in[lane] = end_state[lane-1];
  end

endmodule
