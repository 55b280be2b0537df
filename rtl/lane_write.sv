// ============================================================================
// lane_write.sv -- load write registers and two-slot write buffer
// ============================================================================

module lane_write
  import smu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [LANE_BITS-1:0] wr_data,
  input  logic                 ld_en,
  input  logic [1:0]           ld_bank,
  input  logic [5:0]           ld_word,
  input  logic                 push_en,
  input  logic                 push_slot,
  input  logic                 drain_en,
  input  logic                 drain_slot,
  input  logic [1:0]           drain_bank,
  input  logic [5:0]           drain_word,
  output logic                 load_en2_q,
  output logic [1:0]           load_bank2_q,
  output logic [5:0]           load_word2_q,
  output logic [LANE_BITS-1:0] load_data,
  output logic                 drain_en2_q,
  output logic [1:0]           drain_bank2_q,
  output logic [5:0]           drain_word2_q,
  output logic [LANE_BITS-1:0] drain_data
);

  localparam int SLOTS = 2;

  logic [LANE_BITS-1:0] write_data1_q;
  logic [LANE_BITS-1:0] write_data2_q;
  logic                 push_en2_q;
  logic                 push_slot2_q;
  logic                 drain_slot2_q;
  logic [LANE_BITS-1:0] slot_data [SLOTS];

  // Write registers 1 and 2
  always_ff @(posedge clk) begin
    write_data1_q <= wr_data;
    write_data2_q <= write_data1_q;
  end

  assign load_data = write_data2_q;

  // Edge 2: write commands
  always_ff @(posedge clk) begin
    if (rst) begin
      load_en2_q  <= 1'b0;
      push_en2_q  <= 1'b0;
      drain_en2_q <= 1'b0;
    end else begin
      load_en2_q  <= ld_en;
      push_en2_q  <= push_en;
      drain_en2_q <= drain_en;
    end
  end

  always_ff @(posedge clk) begin
    load_bank2_q  <= ld_bank;
    load_word2_q  <= ld_word;
    push_slot2_q  <= push_slot;
    drain_slot2_q <= drain_slot;
    drain_bank2_q <= drain_bank;
    drain_word2_q <= drain_word;
  end

  // Buffer slots, each loaded through its own clock gate
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic                 slot_push;
    logic                 slot_clk;
    logic [LANE_BITS-1:0] data_q;

    assign slot_push = push_en2_q & (push_slot2_q == 1'(slot));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_push),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= write_data2_q;
    end

    assign slot_data[slot] = data_q;
  end

  assign drain_data = slot_data[drain_slot2_q];

endmodule
