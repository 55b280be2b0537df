// ============================================================================
// reset_sync.sv -- reset pin synchronizer for one clock domain
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic rst_n_sync;

  sync_cell u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  assign rst = ~rst_n_sync;

endmodule
