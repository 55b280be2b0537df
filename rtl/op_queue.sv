// ============================================================================
// op_queue.sv -- four-entry queue of decoded operations
// ============================================================================

module op_queue
  import smu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    table_valid,
  input  logic                    issue_valid,
  input  logic [OP_USED_BITS-1:0] issue_op,
  output logic                    issue_ready,
  input  logic [1:0]              read_slot,
  output logic                    read_valid,
  output logic [OP_USED_BITS-1:0] read_op,
  input  logic                    release_en,
  input  logic [1:0]              release_slot
);

  localparam int ENTRIES = 4;

  logic [OP_USED_BITS-1:0] entry_q [ENTRIES];
  logic [ENTRIES-1:0]      valid_q;
  logic [ENTRIES-1:0]      valid_next;
  logic [1:0]              tail_q;
  logic                    ready_q;
  logic                    accept;

  assign accept = issue_valid & issue_ready;

  // Entries
  always_ff @(posedge clk) begin
    if (accept) begin
      entry_q[tail_q] <= issue_op;
    end
  end

  always_comb begin
    valid_next = valid_q;
    if (release_en) begin
      valid_next[release_slot] = 1'b0;
    end
    if (accept) begin
      valid_next[tail_q] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      tail_q  <= '0;
    end else begin
      valid_q <= valid_next;
      tail_q  <= tail_q + 2'(accept);
    end
  end

  // Issue ready
  // The reset acts synchronously, so the register clears one edge after the
  // domain enters reset; the port is low from that entry edge on.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= table_valid & ~&valid_next;
    end
  end

  assign issue_ready = ready_q & ~rst;

  // Read port
  assign read_valid = valid_q[read_slot];
  assign read_op    = entry_q[read_slot];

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
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) accept |-> !valid_q[tail_q]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) release_en |-> valid_q[release_slot]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    release_en |-> (&valid_q ? release_slot == tail_q : !valid_q[release_slot - 2'd1]));

endmodule
