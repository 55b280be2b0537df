// ============================================================================
// sram_bank.sv -- one 64-word by 256-bit register file bank
// ============================================================================

module sram_bank
  import smu_pkg::*;
(
  input  logic                 clk,
  input  logic                 enable,
  input  logic                 write,
  input  logic [5:0]           address,
  input  logic [LANE_BITS-1:0] write_data,
  output logic [LANE_BITS-1:0] read_data
);

  fakeram7_64x256 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
