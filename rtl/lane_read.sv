// ============================================================================
// lane_read.sv -- read command and beat tag registers
// ============================================================================

module lane_read (
  input  logic       clk,
  input  logic       rst,
  input  logic       rd_en,
  input  logic [1:0] rd_bank,
  input  logic [5:0] rd_word,
  input  logic [1:0] rd_kind,
  input  logic [7:0] rd_steps,
  input  logic       rd_delimit,
  output logic       read_en2_q,
  output logic [1:0] read_bank2_q,
  output logic [5:0] read_word2_q,
  output logic       valid3_q,
  output logic [1:0] bank3_q,
  output logic [1:0] kind3_q,
  output logic [7:0] steps3_q,
  output logic       delimit3_q
);

  logic [1:0] kind2_q;
  logic [7:0] steps2_q;
  logic       delimit2_q;

  // Edge 2: read command
  always_ff @(posedge clk) begin
    if (rst) begin
      read_en2_q <= 1'b0;
    end else begin
      read_en2_q <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    read_bank2_q <= rd_bank;
    read_word2_q <= rd_word;
    kind2_q      <= rd_kind;
    steps2_q     <= rd_steps;
    delimit2_q   <= rd_delimit;
  end

  // Edge 3: bank select and beat tag
  always_ff @(posedge clk) begin
    if (rst) begin
      valid3_q <= 1'b0;
    end else begin
      valid3_q <= read_en2_q;
    end
  end

  always_ff @(posedge clk) begin
    bank3_q    <= read_bank2_q;
    kind3_q    <= kind2_q;
    steps3_q   <= steps2_q;
    delimit3_q <= delimit2_q;
  end

endmodule
