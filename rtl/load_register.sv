// ============================================================================
// load_register.sv -- load beat register at the top
// ============================================================================

module load_register
  import smu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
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

  // Data
  // The register takes load_data at every edge, with no clock gate: an
  // enable from load_valid had to reach eight slices across the die within
  // the load budget, and the lanes' write registers take every edge anyway.
  always_ff @(posedge clk) begin
    data <= load_data;
  end

endmodule
