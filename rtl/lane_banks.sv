// ============================================================================
// lane_banks.sv -- register file banks and read data multiplexer
// ============================================================================

module lane_banks
  import smu_pkg::*;
(
  input  logic                 clk,
  input  logic                 stage4_clk,
  input  logic                 rst,
  input  logic                 read_en,
  input  logic [1:0]           read_bank,
  input  logic [5:0]           read_word,
  input  logic                 load_en,
  input  logic [1:0]           load_bank,
  input  logic [5:0]           load_word,
  input  logic [LANE_BITS-1:0] load_data,
  input  logic                 drain_en,
  input  logic [1:0]           drain_bank,
  input  logic [5:0]           drain_word,
  input  logic [LANE_BITS-1:0] drain_data,
  input  logic                 valid3,
  input  logic [1:0]           bank3,
  input  logic [1:0]           kind3,
  input  logic [7:0]           steps3,
  input  logic                 delimit3,
  output logic [LANE_BITS-1:0] data4_q,
  output logic                 valid4_q,
  output logic [1:0]           kind4_q,
  output logic [7:0]           steps4_q,
  output logic                 delimit4_q
);

  logic [LANE_BITS-1:0] read_data [BANKS];
  logic [LANE_BITS-1:0] selected_data;

  // Macro inputs per bank
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic                 bank_read;
    logic                 bank_load;
    logic                 bank_drain;
    logic [5:0]           address;
    logic [LANE_BITS-1:0] write_data;

    assign bank_read  = read_en  & (read_bank  == 2'(bank));
    assign bank_load  = load_en  & (load_bank  == 2'(bank));
    assign bank_drain = drain_en & (drain_bank == 2'(bank));

    always_comb begin
      if (bank_read) begin
        address = read_word;
      end else if (bank_load) begin
        address = load_word;
      end else begin
        address = drain_word;
      end
    end

    assign write_data = bank_load ? load_data : drain_data;

    sram_bank u_bank (
      .clk        (clk),
      .enable     (bank_read | bank_load | bank_drain),
      .write      (bank_load | bank_drain),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data[bank])
    );

    // One access per bank and edge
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

    read_alone_check : assert property (
      @(posedge clk) disable iff (rst !== 1'b0 || !checks_on) !(bank_read && (bank_load || bank_drain))
    );

    write_alone_check : assert property (
      @(posedge clk) disable iff (rst !== 1'b0 || !checks_on) !(bank_load && bank_drain)
    );
  end

  // Bank multiplexer
  // An idle edge selects no bank, so the register takes zero rather than the
  // undefined macro output.
  always_comb begin
    selected_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (valid3 && bank3 == 2'(bank)) begin
        selected_data = selected_data | read_data[bank];
      end
    end
  end

  // Edge 4: read data
  always_ff @(posedge stage4_clk) begin
    if (rst) begin
      valid4_q <= 1'b0;
    end else begin
      valid4_q <= valid3;
    end
  end

  always_ff @(posedge stage4_clk) begin
    data4_q    <= selected_data;
    kind4_q    <= kind3;
    steps4_q   <= steps3;
    delimit4_q <= delimit3;
  end

endmodule
