// ============================================================================
// lane_scan.sv -- step bits, partial byte states and lane end state
// ============================================================================

module lane_scan
  import smu_pkg::*;
(
  input  logic                 stage6_clk,
  input  logic                 stage7_clk,
  input  logic                 rst,
  input  logic [LANE_BITS-1:0] payload5,
  input  logic                 valid5,
  input  logic                 scan5,
  input  logic [7:0]           steps5,
  input  logic                 delimit5,
  output logic [LANE_BITS-1:0] payload7_q,
  output logic                 valid7_q,
  output logic                 scan7_q,
  output logic [2:0]           end_state7_q
);

  localparam int STEPS = 4;

  logic [LANE_BITS-1:0]  payload6;
  logic [LANE_BITS-1:0]  payload6_q;
  logic                  valid6_q;
  logic                  scan6_q;
  logic [LANE_BYTES-1:0] state1;
  logic [LANE_BYTES-1:0] state2;
  logic [LANE_BYTES-1:0] state3;
  logic [LANE_BYTES-1:0] prior1;
  logic [LANE_BYTES-1:0] prior2;
  logic [LANE_BYTES-1:0] prior3;
  logic [LANE_BITS-1:0]  payload7;
  logic [2:0]            end_state7;

  // Step bits
  for (genvar byte_index = 0; byte_index < LANE_BYTES; byte_index++) begin : g_step
    logic [3:0]       class_bits;
    logic             delimiter_hit;
    logic [STEPS-1:0] step_bits;

    assign class_bits    = payload5[8 * byte_index +: 4];
    assign delimiter_hit = payload5[8 * byte_index + 4] & delimit5;

    for (genvar step = 0; step < STEPS; step++) begin : g_select
      assign step_bits[step] = class_bits[steps5[2 * step +: 2]];
    end

    assign payload6[8 * byte_index +: 8] = scan5 ? {3'b000, delimiter_hit, step_bits} : payload5[8 * byte_index +: 8];
  end

  // Edge 6: step bits
  always_ff @(posedge stage6_clk) begin
    if (rst) begin
      valid6_q <= 1'b0;
    end else begin
      valid6_q <= valid5;
    end
  end

  always_ff @(posedge stage6_clk) begin
    payload6_q <= payload6;
    scan6_q    <= scan5;
  end

  // Partial byte states
  // Byte 0 takes q1 to q3 as all active; the carry-in masks bytes 0 to 2 at
  // edge 9, since every state term is a plain conjunction.
  assign prior1 = {state1[LANE_BYTES-2:0], 1'b1};
  assign prior2 = {state2[LANE_BYTES-2:0], 1'b1};
  assign prior3 = {state3[LANE_BYTES-2:0], 1'b1};

  for (genvar byte_index = 0; byte_index < LANE_BYTES; byte_index++) begin : g_state
    logic [STEPS-1:0] step_bits;
    logic             open;
    logic             full_match;

    assign step_bits = payload6_q[8 * byte_index +: STEPS];
    assign open      = ~payload6_q[8 * byte_index + 4];

    assign state1[byte_index] = open & step_bits[0];
    assign state2[byte_index] = open & step_bits[1] & prior1[byte_index];
    assign state3[byte_index] = open & step_bits[2] & prior2[byte_index];
    assign full_match         = open & step_bits[3] & prior3[byte_index];

    assign payload7[8 * byte_index +: 8] = scan6_q ? {3'b000, full_match, state3[byte_index], state2[byte_index], state1[byte_index], 1'b1}
                                                   : payload6_q[8 * byte_index +: 8];
  end

  assign end_state7 = {3{valid6_q & scan6_q}} & {state3[LANE_BYTES-1], state2[LANE_BYTES-1], state1[LANE_BYTES-1]};

  // Edge 7: lane end state and partial byte states
  always_ff @(posedge stage7_clk) begin
    if (rst) begin
      valid7_q <= 1'b0;
    end else begin
      valid7_q <= valid6_q;
    end
  end

  always_ff @(posedge stage7_clk) begin
    payload7_q   <= payload7;
    scan7_q      <= scan6_q;
    end_state7_q <= end_state7;
  end

endmodule
