// ============================================================================
// scan_top_tb.sv -- scan shift bench of the top netlist with its lanes
// ============================================================================

`timescale 1ps / 1ps

module scan_top_tb;

  import smu_pkg::*;

  localparam int HALF_PS = 5000;

  logic                   core_clk = 1'b0;
  logic                   ring_clk = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  int                     scan_inputs;
  int                     scan_outputs;

  // Both clocks at 10 ns and in phase, as in shift mode
  always #(HALF_PS) begin
    core_clk = ~core_clk;
    ring_clk = ~ring_clk;
  end

  // Resets released, functional inputs idle, scan enabled throughout
  string_match_unit dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .issue_valid  (1'b0),
    .issue_op     ('0),
    .issue_ready  (),
    .load_valid   (1'b0),
    .load_reg     ('0),
    .load_beat    ('0),
    .load_data    ('0),
    .result_valid (),
    .result_data  (),
    .result_ready (1'b0),
    .match_valid  (),
    .match_index  (),
    .ring_clk     (ring_clk),
    .ring_rst_n   (1'b1),
    .ring_in      ('0),
    .ring_shift   (1'b0),
    .ring_update  (1'b0),
    .ring_out     (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  initial begin
    scan_inputs  = $bits(dut.scan_in);
    scan_outputs = $bits(dut.scan_out);
  end

  scan_checker #(
    .CHAINS (SCAN_CHAINS)
  ) u_checker (
    .clk          (core_clk),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_inputs  (scan_inputs),
    .scan_outputs (scan_outputs)
  );

endmodule
