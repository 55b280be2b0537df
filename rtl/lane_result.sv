// ============================================================================
// lane_result.sv -- carry application, result slice and first match
// ============================================================================

module lane_result
  import smu_pkg::*;
(
  input  logic                 stage8_clk,
  input  logic                 stage9_clk,
  input  logic                 rst,
  input  logic [LANE_BITS-1:0] payload7,
  input  logic                 valid7,
  input  logic                 scan7,
  input  logic [2:0]           carry_in,
  output logic [LANE_BITS-1:0] result_q,
  output logic                 first_found_q,
  output logic [4:0]           first_byte_q
);

  logic [LANE_BITS-1:0]  payload8_q;
  logic                  valid8_q;
  logic                  scan8_q;
  logic [2:0]            carry8_q;
  logic [LANE_BITS-1:0]  result;
  logic [LANE_BYTES-1:0] full_match;
  logic                  match_found;
  logic [4:0]            match_byte;

  // Edge 8: carry-in
  always_ff @(posedge stage8_clk) begin
    if (rst) begin
      valid8_q <= 1'b0;
    end else begin
      valid8_q <= valid7;
    end
  end

  always_ff @(posedge stage8_clk) begin
    payload8_q <= payload7;
    scan8_q    <= scan7;
    carry8_q   <= carry_in;
  end

  // Carry application
  // Only q2 and q3 of byte 0, q3 of byte 1 and the full match flags of bytes
  // 0 to 2 reach back to the state before byte 0.
  always_comb begin
    result = payload8_q;
    if (scan8_q) begin
      result[8 * 0 + 2] = payload8_q[8 * 0 + 2] & carry8_q[0];
      result[8 * 0 + 3] = payload8_q[8 * 0 + 3] & carry8_q[1];
      result[8 * 0 + 4] = payload8_q[8 * 0 + 4] & carry8_q[2];
      result[8 * 1 + 3] = payload8_q[8 * 1 + 3] & carry8_q[0];
      result[8 * 1 + 4] = payload8_q[8 * 1 + 4] & carry8_q[1];
      result[8 * 2 + 4] = payload8_q[8 * 2 + 4] & carry8_q[0];
    end
  end

  // First match in the lane
  for (genvar byte_index = 0; byte_index < LANE_BYTES; byte_index++) begin : g_match
    assign full_match[byte_index] = result[8 * byte_index + 4];
  end

  lane_priority #(
    .WIDTH      (LANE_BYTES),
    .INDEX_BITS (5)
  ) u_priority (
    .flags (full_match),
    .found (match_found),
    .index (match_byte)
  );

  // Edge 9: result slice and first match
  always_ff @(posedge stage9_clk) begin
    result_q      <= result;
    first_found_q <= valid8_q & scan8_q & match_found;
    first_byte_q  <= match_byte;
  end

endmodule
