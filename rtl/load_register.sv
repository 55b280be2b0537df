// ============================================================================
// load_register.sv -- load beat register at the top
// ============================================================================

module load_register
  import smu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 load_valid,
  input  logic [4:0]           load_reg,
  input  logic [2:0]           load_beat,
  input  logic [BEAT_BITS-1:0] load_data,
  output logic                 tag_valid,
  output logic [4:0]           tag_reg,
  output logic [2:0]           tag_beat,
  output logic [BEAT_BITS-1:0] data
);

  // Tag
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_reg  <= load_reg;
    tag_beat <= load_beat;
  end

  // Data, one gated slice above each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_slice
    logic                 slice_clk;
    logic [LANE_BITS-1:0] slice_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load_valid),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice_q <= load_data[lane*LANE_BITS +: LANE_BITS];
    end

    assign data[lane*LANE_BITS +: LANE_BITS] = slice_q;
  end

endmodule
