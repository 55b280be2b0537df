// ============================================================================
// ring_port.sv -- ring chain, pending table and table request side
// ============================================================================

module ring_port
  import smu_pkg::*;
(
  input  logic                  ring_clk,
  input  logic                  ring_rst,
  input  logic [7:0]            ring_in,
  input  logic                  ring_shift,
  input  logic                  ring_update,
  output logic [7:0]            ring_out,
  output logic [TABLE_BITS-1:0] shadow,
  output logic                  table_req,
  input  logic                  table_ack,
  input  logic                  copy_req
);

  logic [TABLE_BITS-1:0] chain;
  logic [TABLE_BITS-1:0] pending;
  logic                  pending_valid;
  logic                  ack_sync;
  logic                  copy_sync;
  logic                  settling;
  logic                  idle;
  logic                  send;
  logic                  resend;

  // ==========================================================================
  // Chain
  // ==========================================================================

  // Chain byte k is held in bits 8(16-k)+7:8(16-k), so that after the 17
  // shifts of a table the register already has T<n> in bits 8n+7:8n.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      chain <= '0;
    end else if (ring_shift) begin
      chain <= {ring_in, chain[TABLE_BITS-1:8]};
    end
  end

  assign ring_out = ring_rst ? 8'h00 : chain[7:0];

  // ==========================================================================
  // Pending table
  // ==========================================================================

  always_ff @(posedge ring_clk) begin
    if (ring_update) begin
      pending <= chain;
    end
  end

  // An update at the edge that sends the pending table stays pending.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      pending_valid <= 1'b0;
    end else if (ring_update) begin
      pending_valid <= 1'b1;
    end else if (send) begin
      pending_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Handshake, request side
  // ==========================================================================

  sync_cell u_ack_sync (
    .clk (ring_clk),
    .d   (table_ack),
    .q   (ack_sync)
  );

  sync_cell u_copy_sync (
    .clk (ring_clk),
    .d   (copy_req),
    .q   (copy_sync)
  );

  // A ring reset clears the request at once, but an acknowledge that the
  // synchronizer's first stage sampled at the reset edge reaches ack_sync
  // only at the second edge after it. The ring side is therefore not idle at
  // the first edge after a reset; from the second on, ack_sync shows that
  // acknowledge until it has fallen.
  always_ff @(posedge ring_clk) begin
    settling <= ring_rst;
  end

  assign idle   = ~table_req & ~ack_sync & ~settling;
  assign send   = idle & pending_valid;
  assign resend = idle & copy_sync;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      table_req <= 1'b0;
    end else if (send | resend) begin
      table_req <= 1'b1;
    end else if (ack_sync) begin
      table_req <= 1'b0;
    end
  end

  // The shadow has no reset, so that a core reset after a ring reset still
  // gets the last table that was sent. It is held at the first reset edge,
  // where the pending flag may still be set.
  always_ff @(posedge ring_clk) begin
    if (send & ~ring_rst) begin
      shadow <= pending;
    end
  end

endmodule
