// ============================================================================
// scan_lane_tb.sv -- scan shift bench of the lane netlist
// ============================================================================

`timescale 1ps / 1ps

module scan_lane_tb;

  import smu_pkg::*;

  localparam int HALF_PS = 5000;

  logic                   clk = 1'b0;
  logic [LANE_CHAINS-1:0] scan_in;
  logic [LANE_CHAINS-1:0] scan_out;
  int                     scan_inputs;
  int                     scan_outputs;

  always #(HALF_PS) clk = ~clk;

  // Functional inputs idle, scan enabled throughout
  match_lane dut (
    .clk         (clk),
    .rst         (1'b0),
    .hold        (1'b0),
    .wr_data     ('0),
    .rd_en       (1'b0),
    .rd_bank     ('0),
    .rd_word     ('0),
    .rd_kind     ('0),
    .rd_steps    ('0),
    .rd_delimit  (1'b0),
    .ld_en       (1'b0),
    .ld_bank     ('0),
    .ld_word     ('0),
    .push_en     (1'b0),
    .push_slot   (1'b0),
    .drain_en    (1'b0),
    .drain_slot  (1'b0),
    .drain_bank  ('0),
    .drain_word  ('0),
    .class_table ('0),
    .carry_in    ('0),
    .end_state   (),
    .result      (),
    .first_found (),
    .first_byte  (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    scan_inputs  = $bits(dut.scan_in);
    scan_outputs = $bits(dut.scan_out);
  end

  scan_checker #(
    .CHAINS (LANE_CHAINS)
  ) u_checker (
    .clk          (clk),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_inputs  (scan_inputs),
    .scan_outputs (scan_outputs)
  );

endmodule
