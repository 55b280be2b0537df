// ============================================================================
// match_tracker.sv -- first-match index of each operation
// ============================================================================

module match_tracker
  import smu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  hold,
  input  logic                  tag9_valid,
  input  logic [1:0]            tag9_kind,
  input  logic                  tag9_first,
  input  logic                  tag9_last,
  input  logic [2:0]            tag9_beat,
  input  logic [LANES-1:0]      first_found,
  input  logic [LANES-1:0][4:0] first_byte,
  output logic                  match_valid,
  output logic [15:0]           match_index
);

  logic [2:0]  hit_lane;
  logic        beat_found;
  logic [10:0] beat_index;
  logic        scan_beat;
  logic        advance;
  logic        earlier_found;
  logic        op_found_q;
  logic [10:0] op_index_q;
  logic        none_q;
  logic [10:0] index_q;
  logic        valid_q;

  // Lowest lane with a match in this beat
  always_comb begin
    hit_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (first_found[lane]) begin
        hit_lane = 3'(lane);
      end
    end
  end

  assign beat_found = |first_found;
  assign beat_index = {tag9_beat, hit_lane, first_byte[hit_lane]};

  // First match so far in the operation
  assign scan_beat     = (tag9_kind == KIND_MATCH) | (tag9_kind == KIND_FIND);
  assign advance       = tag9_valid & scan_beat & ~hold;
  assign earlier_found = op_found_q & ~tag9_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_found_q <= 1'b0;
    end else if (advance) begin
      op_found_q <= earlier_found | beat_found;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && !earlier_found) begin
      op_index_q <= beat_index;
    end
  end

  // Index output, at the last beat
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= advance & tag9_last;
    end
  end

  // The reset acts synchronously, so the valid register clears one edge
  // after the domain enters reset; the port is low from that entry edge on.
  assign match_valid = valid_q & ~rst;

  always_ff @(posedge clk) begin
    if (advance && tag9_last) begin
      none_q  <= ~earlier_found & ~beat_found;
      index_q <= earlier_found ? op_index_q : beat_index;
    end
  end

  assign match_index = none_q ? 16'hFFFF : {5'd0, index_q};

  // Assertion enable
  // The checks start once a reset has acted: the power-up state is arbitrary,
  // and the reset synchronizer needs two edges to flush it. Synthesis drops
  // this register, since only the assertions read it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst === 1'b1) begin
      checks_on <= 1'b1;
    end
  end

  // Assertions
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) hold |=> !match_valid);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) tag9_valid && !scan_beat |-> first_found == '0);

endmodule
