// ============================================================================
// table_port.sv -- core class table and table acknowledge side
// ============================================================================

module table_port
  import smu_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst,
  input  logic                  table_req,
  input  logic [TABLE_BITS-1:0] shadow,
  output logic                  table_ack,
  output logic                  copy_req,
  output logic                  table_waiting,
  input  logic                  table_take,
  output logic                  table_valid,
  output logic [TABLE_BITS-1:0] class_table
);

  logic req_sync;
  logic take;
  logic loaded;

  // ==========================================================================
  // Handshake, acknowledge side
  // ==========================================================================

  sync_cell u_req_sync (
    .clk (core_clk),
    .d   (table_req),
    .q   (req_sync)
  );

  // A table is taken in a core reset too, so that the handshake runs on to
  // the ring side's newest table while the core is held; the table counts
  // as loaded only once the copy request after the reset has brought it
  // again.
  assign table_waiting = req_sync & ~table_ack;
  assign take          = table_waiting & (core_rst | table_take);

  // The acknowledge has no reset and falls only once the request is seen
  // low. Clearing it in a core reset would let a second capture of the same
  // request acknowledge the ring side's next one, and that table could be
  // lost.
  always_ff @(posedge core_clk) begin
    if (take) begin
      table_ack <= 1'b1;
    end else if (~req_sync) begin
      table_ack <= 1'b0;
    end
  end

  // The copy request rises once the core is out of reset, when the
  // handshakes of the reset have brought the ring side's newest table into
  // the shadow, so that the first operation after the reset uses it.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      copy_req <= 1'b0;
    end else if (take) begin
      copy_req <= 1'b0;
    end else if (~loaded) begin
      copy_req <= 1'b1;
    end
  end

  // ==========================================================================
  // Class table
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (take) begin
      class_table <= shadow;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      loaded <= 1'b0;
    end else if (take) begin
      loaded <= 1'b1;
    end
  end

  assign table_valid = loaded & ~core_rst;

endmodule
