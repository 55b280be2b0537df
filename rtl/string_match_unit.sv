// ============================================================================
// string_match_unit.sv -- top level of the string-match unit
// ============================================================================

module string_match_unit
  import smu_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   issue_valid,
  input  logic [OP_BITS-1:0]     issue_op,
  output logic                   issue_ready,
  input  logic                   load_valid,
  input  logic [4:0]             load_reg,
  input  logic [2:0]             load_beat,
  input  logic [BEAT_BITS-1:0]   load_data,
  output logic                   result_valid,
  output logic [BEAT_BITS-1:0]   result_data,
  input  logic                   result_ready,
  output logic                   match_valid,
  output logic [15:0]            match_index,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic [7:0]             ring_in,
  input  logic                   ring_shift,
  input  logic                   ring_update,
  output logic [7:0]             ring_out,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst;
  logic ring_rst;

  reset_sync u_core_reset (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  reset_sync u_ring_reset (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst)
  );

  // ==========================================================================
  // Ring and class table
  // ==========================================================================

  logic [TABLE_BITS-1:0] shadow;
  logic                  table_req;
  logic                  table_ack;
  logic                  copy_req;
  logic                  table_waiting;
  logic                  table_take;
  logic                  table_valid;
  logic [TABLE_BITS-1:0] class_table;

  ring_port u_ring (
    .ring_clk    (ring_clk),
    .ring_rst    (ring_rst),
    .ring_in     (ring_in),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_out    (ring_out),
    .shadow      (shadow),
    .table_req   (table_req),
    .table_ack   (table_ack),
    .copy_req    (copy_req)
  );

  table_port u_table (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .table_req     (table_req),
    .shadow        (shadow),
    .table_ack     (table_ack),
    .copy_req      (copy_req),
    .table_waiting (table_waiting),
    .table_take    (table_take),
    .table_valid   (table_valid),
    .class_table   (class_table)
  );

  // ==========================================================================
  // Operation queue
  // ==========================================================================

  logic [1:0]              op_slot;
  logic                    op_valid;
  logic [OP_USED_BITS-1:0] op;
  logic                    release_en;
  logic [1:0]              release_slot;

  op_queue u_op_queue (
    .clk          (core_clk),
    .rst          (core_rst),
    .table_valid  (table_valid),
    .issue_valid  (issue_valid),
    .issue_op     (issue_op[OP_USED_BITS-1:0]),
    .issue_ready  (issue_ready),
    .read_slot    (op_slot),
    .read_valid   (op_valid),
    .read_op      (op),
    .release_en   (release_en),
    .release_slot (release_slot)
  );

  // ==========================================================================
  // Load register
  // ==========================================================================

  logic                 load_tag_valid;
  logic [4:0]           load_tag_reg;
  logic [2:0]           load_tag_beat;
  logic [BEAT_BITS-1:0] wr_data;

  load_register u_load (
    .clk        (core_clk),
    .rst        (core_rst),
    .load_valid (load_valid),
    .load_reg   (load_reg),
    .load_beat  (load_beat),
    .load_data  (load_data),
    .tag_valid  (load_tag_valid),
    .tag_reg    (load_tag_reg),
    .tag_beat   (load_tag_beat),
    .data       (wr_data)
  );

  // ==========================================================================
  // Beat sequencer
  // ==========================================================================

  logic       hold_issue;
  logic       hold_pipe;
  logic       rd_en;
  logic [1:0] rd_bank;
  logic [5:0] rd_word;
  logic [1:0] rd_kind;
  logic [7:0] rd_steps;
  logic       rd_delimit;
  logic       ld_en;
  logic [1:0] ld_bank;
  logic [5:0] ld_word;
  logic       push_en;
  logic       push_slot;
  logic       drain_en;
  logic       drain_slot;
  logic [1:0] drain_bank;
  logic [5:0] drain_word;
  logic       tag7_valid;
  logic [1:0] tag7_kind;
  logic       tag7_first;
  logic       tag7_continue;
  logic       tag9_valid;
  logic [1:0] tag9_kind;
  logic       tag9_first;
  logic       tag9_last;
  logic [2:0] tag9_beat;

  beat_sequencer u_sequencer (
    .clk           (core_clk),
    .rst           (core_rst),
    .op_slot       (op_slot),
    .op_valid      (op_valid),
    .op            (op),
    .release_en    (release_en),
    .release_slot  (release_slot),
    .load_valid    (load_tag_valid),
    .load_reg      (load_tag_reg),
    .load_beat     (load_tag_beat),
    .hold_issue    (hold_issue),
    .hold_pipe     (hold_pipe),
    .table_waiting (table_waiting),
    .table_take    (table_take),
    .rd_en         (rd_en),
    .rd_bank       (rd_bank),
    .rd_word       (rd_word),
    .rd_kind       (rd_kind),
    .rd_steps      (rd_steps),
    .rd_delimit    (rd_delimit),
    .ld_en         (ld_en),
    .ld_bank       (ld_bank),
    .ld_word       (ld_word),
    .push_en       (push_en),
    .push_slot     (push_slot),
    .drain_en      (drain_en),
    .drain_slot    (drain_slot),
    .drain_bank    (drain_bank),
    .drain_word    (drain_word),
    .tag7_valid    (tag7_valid),
    .tag7_kind     (tag7_kind),
    .tag7_first    (tag7_first),
    .tag7_continue (tag7_continue),
    .tag9_valid    (tag9_valid),
    .tag9_kind     (tag9_kind),
    .tag9_first    (tag9_first),
    .tag9_last     (tag9_last),
    .tag9_beat     (tag9_beat)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [LANES-1:0][2:0] carry_in;
  logic [LANES-1:0][2:0] end_state;
  logic [BEAT_BITS-1:0]  lane_result;
  logic [LANES-1:0]      first_found;
  logic [LANES-1:0][4:0] first_byte;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    match_lane u_lane (
      .clk         (core_clk),
      .rst         (core_rst),
      .hold        (hold_pipe),
      .wr_data     (wr_data[lane*LANE_BITS +: LANE_BITS]),
      .rd_en       (rd_en),
      .rd_bank     (rd_bank),
      .rd_word     (rd_word),
      .rd_kind     (rd_kind),
      .rd_steps    (rd_steps),
      .rd_delimit  (rd_delimit),
      .ld_en       (ld_en),
      .ld_bank     (ld_bank),
      .ld_word     (ld_word),
      .push_en     (push_en),
      .push_slot   (push_slot),
      .drain_en    (drain_en),
      .drain_slot  (drain_slot),
      .drain_bank  (drain_bank),
      .drain_word  (drain_word),
      .class_table (class_table),
      .carry_in    (carry_in[lane]),
      .end_state   (end_state[lane]),
      .result      (lane_result[lane*LANE_BITS +: LANE_BITS]),
      .first_found (first_found[lane]),
      .first_byte  (first_byte[lane]),
      .scan_en     (scan_en),
      .scan_in     (scan_in[lane*LANE_CHAINS +: LANE_CHAINS]),
      .scan_out    (scan_out[lane*LANE_CHAINS +: LANE_CHAINS])
    );
  end

  // ==========================================================================
  // Carry-ins and running state
  // ==========================================================================

  lane_carry u_carry (
    .clk           (core_clk),
    .rst           (core_rst),
    .hold          (hold_pipe),
    .tag7_valid    (tag7_valid),
    .tag7_kind     (tag7_kind),
    .tag7_first    (tag7_first),
    .tag7_continue (tag7_continue),
    .end_state     (end_state),
    .carry_in      (carry_in)
  );

  // ==========================================================================
  // First-match index
  // ==========================================================================

  match_tracker u_tracker (
    .clk         (core_clk),
    .rst         (core_rst),
    .hold        (hold_pipe),
    .tag9_valid  (tag9_valid),
    .tag9_kind   (tag9_kind),
    .tag9_first  (tag9_first),
    .tag9_last   (tag9_last),
    .tag9_beat   (tag9_beat),
    .first_found (first_found),
    .first_byte  (first_byte),
    .match_valid (match_valid),
    .match_index (match_index)
  );

  // ==========================================================================
  // Result output queue
  // ==========================================================================

  logic result_write;

  assign result_write = tag9_valid & (tag9_kind != KIND_FIND);

  result_queue u_results (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .write_en     (result_write),
    .write_data   (lane_result),
    .hold_issue   (hold_issue),
    .hold_pipe    (hold_pipe),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_ready (result_ready)
  );

  // Top chains are stitched after placement
  assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = '0;

endmodule
