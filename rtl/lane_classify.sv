// ============================================================================
// lane_classify.sv -- class and delimiter compare of each byte
// ============================================================================

module lane_classify
  import smu_pkg::*;
(
  input  logic                  stage5_clk,
  input  logic                  rst,
  input  logic [TABLE_BITS-1:0] class_table,
  input  logic [LANE_BITS-1:0]  data4,
  input  logic                  valid4,
  input  logic [1:0]            kind4,
  input  logic [7:0]            steps4,
  input  logic                  delimit4,
  output logic [LANE_BITS-1:0]  payload5_q,
  output logic                  valid5_q,
  output logic                  scan5_q,
  output logic [7:0]            steps5_q,
  output logic                  delimit5_q
);

  localparam int CLASSES = 4;
  localparam int RANGES  = 2;

  logic [7:0]           range_low  [CLASSES][RANGES];
  logic [7:0]           range_high [CLASSES][RANGES];
  logic [7:0]           delimiter;
  logic                 store4;
  logic [LANE_BITS-1:0] payload5;

  // Table fields
  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_table
    for (genvar range_index = 0; range_index < RANGES; range_index++) begin : g_range
      assign range_low[class_index][range_index]  = class_table[8 * (4 * class_index + 2 * range_index)     +: 8];
      assign range_high[class_index][range_index] = class_table[8 * (4 * class_index + 2 * range_index + 1) +: 8];
    end
  end

  assign delimiter = class_table[8 * (TABLE_BYTES - 1) +: 8];

  // Class and delimiter compare
  assign store4 = kind4 == KIND_STORE;

  for (genvar byte_index = 0; byte_index < LANE_BYTES; byte_index++) begin : g_byte
    logic [7:0]         value;
    logic [CLASSES-1:0] in_class;
    logic               is_delimiter;

    assign value = data4[8 * byte_index +: 8];

    for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_class
      logic [RANGES-1:0] in_range;

      for (genvar range_index = 0; range_index < RANGES; range_index++) begin : g_range
        assign in_range[range_index] = value >= range_low[class_index][range_index]
                                     & value <= range_high[class_index][range_index];
      end

      assign in_class[class_index] = |in_range;
    end

    assign is_delimiter = value == delimiter;

    assign payload5[8 * byte_index +: 8] = store4 ? value : {3'b000, is_delimiter, in_class};
  end

  // Edge 5: class bits
  always_ff @(posedge stage5_clk) begin
    if (rst) begin
      valid5_q <= 1'b0;
    end else begin
      valid5_q <= valid4;
    end
  end

  always_ff @(posedge stage5_clk) begin
    payload5_q <= payload5;
    scan5_q    <= kind4 == KIND_MATCH || kind4 == KIND_FIND;
    steps5_q   <= steps4;
    delimit5_q <= delimit4;
  end

endmodule
