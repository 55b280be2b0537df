// ============================================================================
// match_lane.sv -- one lane partition of the string-match unit
// ============================================================================

module match_lane
  import smu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   hold,
  input  logic [LANE_BITS-1:0]   wr_data,
  input  logic                   rd_en,
  input  logic [1:0]             rd_bank,
  input  logic [5:0]             rd_word,
  input  logic [1:0]             rd_kind,
  input  logic [7:0]             rd_steps,
  input  logic                   rd_delimit,
  input  logic                   ld_en,
  input  logic [1:0]             ld_bank,
  input  logic [5:0]             ld_word,
  input  logic                   push_en,
  input  logic                   push_slot,
  input  logic                   drain_en,
  input  logic                   drain_slot,
  input  logic [1:0]             drain_bank,
  input  logic [5:0]             drain_word,
  input  logic [TABLE_BITS-1:0]  class_table,
  input  logic [2:0]             carry_in,
  output logic [2:0]             end_state,
  output logic [LANE_BITS-1:0]   result,
  output logic                   first_found,
  output logic [4:0]             first_byte,
  input  logic                   scan_en,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out
);

  logic                  stage_enable;
  logic [9:4]            stage_clk;
  logic [TABLE_BITS-1:0] table_q;

  logic                 read_en2;
  logic [1:0]           read_bank2;
  logic [5:0]           read_word2;
  logic                 valid3;
  logic [1:0]           bank3;
  logic [1:0]           kind3;
  logic [7:0]           steps3;
  logic                 delimit3;

  logic                 load_en2;
  logic [1:0]           load_bank2;
  logic [5:0]           load_word2;
  logic [LANE_BITS-1:0] load_data;
  logic                 drain_en2;
  logic [1:0]           drain_bank2;
  logic [5:0]           drain_word2;
  logic [LANE_BITS-1:0] drain_data;

  logic [LANE_BITS-1:0] data4;
  logic                 valid4;
  logic [1:0]           kind4;
  logic [7:0]           steps4;
  logic                 delimit4;

  logic [LANE_BITS-1:0] payload5;
  logic                 valid5;
  logic                 scan5;
  logic [7:0]           steps5;
  logic                 delimit5;

  logic [LANE_BITS-1:0] payload7;
  logic                 valid7;
  logic                 scan7;

  // Hold gates for edges 4 to 9
  // Reset opens the gates as well, so that a reset during a hold still clears
  // the valid bits.
  assign stage_enable = ~hold | rst;

  for (genvar stage = 4; stage <= 9; stage++) begin : g_hold_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // Read command and beat tag
  lane_read u_read (
    .clk          (clk),
    .rst          (rst),
    .rd_en        (rd_en),
    .rd_bank      (rd_bank),
    .rd_word      (rd_word),
    .rd_kind      (rd_kind),
    .rd_steps     (rd_steps),
    .rd_delimit   (rd_delimit),
    .read_en2_q   (read_en2),
    .read_bank2_q (read_bank2),
    .read_word2_q (read_word2),
    .valid3_q     (valid3),
    .bank3_q      (bank3),
    .kind3_q      (kind3),
    .steps3_q     (steps3),
    .delimit3_q   (delimit3)
  );

  // Load path and write buffer
  lane_write u_write (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .wr_data       (wr_data),
    .ld_en         (ld_en),
    .ld_bank       (ld_bank),
    .ld_word       (ld_word),
    .push_en       (push_en),
    .push_slot     (push_slot),
    .drain_en      (drain_en),
    .drain_slot    (drain_slot),
    .drain_bank    (drain_bank),
    .drain_word    (drain_word),
    .load_en2_q    (load_en2),
    .load_bank2_q  (load_bank2),
    .load_word2_q  (load_word2),
    .load_data     (load_data),
    .drain_en2_q   (drain_en2),
    .drain_bank2_q (drain_bank2),
    .drain_word2_q (drain_word2),
    .drain_data    (drain_data)
  );

  // Banks and bank multiplexer
  lane_banks u_banks (
    .clk        (clk),
    .stage4_clk (stage_clk[4]),
    .rst        (rst),
    .read_en    (read_en2),
    .read_bank  (read_bank2),
    .read_word  (read_word2),
    .load_en    (load_en2),
    .load_bank  (load_bank2),
    .load_word  (load_word2),
    .load_data  (load_data),
    .drain_en   (drain_en2),
    .drain_bank (drain_bank2),
    .drain_word (drain_word2),
    .drain_data (drain_data),
    .valid3     (valid3),
    .bank3      (bank3),
    .kind3      (kind3),
    .steps3     (steps3),
    .delimit3   (delimit3),
    .data4_q    (data4),
    .valid4_q   (valid4),
    .kind4_q    (kind4),
    .steps4_q   (steps4),
    .delimit4_q (delimit4)
  );

  // Class table copy
  // The table changes only while no beat is in flight, so this register
  // costs no latency and takes the 450 um table wire off the compare path.
  always_ff @(posedge clk) begin
    table_q <= class_table;
  end

  // Class compare
  lane_classify u_classify (
    .stage5_clk  (stage_clk[5]),
    .rst         (rst),
    .class_table (table_q),
    .data4       (data4),
    .valid4      (valid4),
    .kind4       (kind4),
    .steps4      (steps4),
    .delimit4    (delimit4),
    .payload5_q  (payload5),
    .valid5_q    (valid5),
    .scan5_q     (scan5),
    .steps5_q    (steps5),
    .delimit5_q  (delimit5)
  );

  // Pattern scan
  lane_scan u_scan (
    .stage6_clk   (stage_clk[6]),
    .stage7_clk   (stage_clk[7]),
    .rst          (rst),
    .payload5     (payload5),
    .valid5       (valid5),
    .scan5        (scan5),
    .steps5       (steps5),
    .delimit5     (delimit5),
    .payload7_q   (payload7),
    .valid7_q     (valid7),
    .scan7_q      (scan7),
    .end_state7_q (end_state)
  );

  // Result slice
  lane_result u_result (
    .stage8_clk    (stage_clk[8]),
    .stage9_clk    (stage_clk[9]),
    .rst           (rst),
    .payload7      (payload7),
    .valid7        (valid7),
    .scan7         (scan7),
    .carry_in      (carry_in),
    .result_q      (result),
    .first_found_q (first_found),
    .first_byte_q  (first_byte)
  );

  // Scan chains are stitched after placement.
  assign scan_out = '0;

endmodule
