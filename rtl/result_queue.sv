// ============================================================================
// result_queue.sv -- result output queue and pipeline hold
// ============================================================================

module result_queue
  import smu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 write_en,
  input  logic [BEAT_BITS-1:0] write_data,
  output logic                 hold_issue,
  output logic                 hold_pipe,
  output logic                 result_valid,
  output logic [BEAT_BITS-1:0] result_data,
  input  logic                 result_ready
);

  // The hold register is set from the fill level after an edge; the beats at
  // edges 9 and 8 then still enter the queue before the lanes freeze. Two
  // more entries keep one beat per cycle with result_ready high: one is shown
  // on the port while the next is written into an entry free at the edge
  // before.
  localparam int ARRIVALS = 2;
  localparam int DEPTH    = ARRIVALS + 2;

  logic [DEPTH-1:0]     write_sel_q;
  logic [DEPTH-1:0]     slice_read_sel_q [LANES];
  logic [2:0]           fill_q;
  logic [2:0]           fill_next;
  logic                 valid_q;
  logic                 write;
  logic                 take;
  logic [BEAT_BITS-1:0] entry_data [DEPTH];

  assign write     = write_en & ~hold_pipe;
  assign take      = result_valid & result_ready;
  assign fill_next = fill_q + 3'(write) - 3'(take);

  // ==========================================================================
  // Pointers and fill level
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      write_sel_q  <= DEPTH'(1);
      fill_q       <= '0;
      valid_q      <= 1'b0;
    end else begin
      if (write) begin
        write_sel_q <= {write_sel_q[DEPTH-2:0], write_sel_q[DEPTH-1]};
      end
      fill_q       <= fill_next;
      valid_q      <= fill_next != 3'd0;
    end
  end

  // The reset acts synchronously, so the valid register clears one edge
  // after the domain enters reset; the port is low from that entry edge on.
  assign result_valid = valid_q & ~rst;

  // Read pointer copies
  // Each lane slice selects its 256 output bits with a copy of its own, placed
  // above the lane, because one pointer driving 2,048 bits across the die
  // misses the result output budget.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_read_copy
    always_ff @(posedge clk) begin
      if (rst) begin
        slice_read_sel_q[lane] <= DEPTH'(1);
      end else if (take) begin
        slice_read_sel_q[lane] <= {slice_read_sel_q[lane][DEPTH-2:0], slice_read_sel_q[lane][DEPTH-1]};
      end
    end
  end

  // ==========================================================================
  // Hold
  // ==========================================================================

  // A hold lasts at least two cycles, so that the beats it cancels are
  // always the newest ones.
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_issue <= 1'b0;
      hold_pipe  <= 1'b0;
    end else begin
      hold_issue <= (fill_q >= 3'(DEPTH - ARRIVALS)) | (hold_issue & ~hold_pipe);
      hold_pipe  <= hold_issue;
    end
  end

  // ==========================================================================
  // Entries, one gated slice above each lane
  // ==========================================================================

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_write;

    assign entry_write = write & write_sel_q[entry];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_slice
      logic                 slice_clk;
      logic [LANE_BITS-1:0] slice_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (scan_en),
        .gated_clk   (slice_clk)
      );

      always_ff @(posedge slice_clk) begin
        slice_q <= write_data[lane*LANE_BITS +: LANE_BITS];
      end

      assign entry_data[entry][lane*LANE_BITS +: LANE_BITS] = slice_q;
    end
  end

  // Output select
  always_comb begin
    result_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        result_data[lane*LANE_BITS +: LANE_BITS] = result_data[lane*LANE_BITS +: LANE_BITS]
                                                 | (entry_data[entry][lane*LANE_BITS +: LANE_BITS]
                                                    & {LANE_BITS{slice_read_sel_q[lane][entry]}});
      end
    end
  end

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

  // ==========================================================================
  // Assertions
  // ==========================================================================

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) write |-> fill_q < 3'(DEPTH));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) take |-> fill_q != 3'd0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    result_valid && !result_ready |=> rst || (result_valid && $stable(result_data)));

endmodule
