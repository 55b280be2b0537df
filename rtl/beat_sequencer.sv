// ============================================================================
// beat_sequencer.sv -- beat walk, bank plan and beat tags
// ============================================================================

module beat_sequencer
  import smu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // Operation queue
  output logic [1:0]              op_slot,
  input  logic                    op_valid,
  input  logic [OP_USED_BITS-1:0] op,
  output logic                    release_en,
  output logic [1:0]              release_slot,

  // Current load
  input  logic                    load_valid,
  input  logic [4:0]              load_reg,
  input  logic [2:0]              load_beat,

  // Hold copies
  input  logic                    hold_issue,
  input  logic                    hold_pipe,

  // Table update
  input  logic                    table_waiting,
  output logic                    table_take,

  // Lane commands
  output logic                    rd_en,
  output logic [1:0]              rd_bank,
  output logic [5:0]              rd_word,
  output logic [1:0]              rd_kind,
  output logic [7:0]              rd_steps,
  output logic                    rd_delimit,
  output logic                    ld_en,
  output logic [1:0]              ld_bank,
  output logic [5:0]              ld_word,
  output logic                    push_en,
  output logic                    push_slot,
  output logic                    drain_en,
  output logic                    drain_slot,
  output logic [1:0]              drain_bank,
  output logic [5:0]              drain_word,

  // Beat tags at edges 7 and 9
  output logic                    tag7_valid,
  output logic [1:0]              tag7_kind,
  output logic                    tag7_first,
  output logic                    tag7_continue,
  output logic                    tag9_valid,
  output logic [1:0]              tag9_kind,
  output logic                    tag9_first,
  output logic                    tag9_last,
  output logic [2:0]              tag9_beat
);

  localparam int SLOTS = 2;

  // ==========================================================================
  // Operation fields
  // ==========================================================================

  logic [1:0] op_kind;
  logic [4:0] op_reg;
  logic [2:0] op_first;
  logic [2:0] op_count;
  logic       op_continue;
  logic [7:0] op_steps;
  logic       op_delimit;

  assign op_kind     = op[OP_KIND_LSB +: 2];
  assign op_reg      = op[OP_REG_LSB +: 5];
  assign op_first    = op[OP_FIRST_LSB +: 3];
  assign op_count    = op[OP_COUNT_LSB +: 3];
  assign op_continue = op[OP_CONTINUE];
  assign op_steps    = op[OP_STEPS_LSB +: 8];
  assign op_delimit  = op[OP_DELIMIT];

  // ==========================================================================
  // Read candidate
  // ==========================================================================

  logic [1:0] walk_slot_q;
  logic [2:0] walk_index_q;
  logic [2:0] read_beat;
  logic [1:0] read_bank;
  logic       read_first;
  logic       read_last;
  logic       read_wanted;

  assign op_slot = walk_slot_q;

  assign read_beat   = op_first + walk_index_q;
  assign read_bank   = read_beat[1:0] + op_reg[1:0];
  assign read_first  = walk_index_q == 3'd0;
  assign read_last   = walk_index_q == op_count;
  assign read_wanted = op_valid & ~hold_issue & ~(read_first & table_waiting);

  // ==========================================================================
  // Bank plan for the macro edge two edges ahead
  // ==========================================================================

  logic [SLOTS-1:0] slot_valid_q;
  logic [4:0]       slot_reg_q [SLOTS];
  logic [2:0]       slot_beat_q [SLOTS];
  logic             slot_older_q;
  logic [1:0]       slot_bank [SLOTS];
  logic [SLOTS-1:0] slot_hit;
  logic [SLOTS-1:0] slot_stale;
  logic [SLOTS-1:0] drainable;

  logic [1:0]       load_bank;
  logic             load_hit;
  logic             collide;
  logic             buffer_full;
  logic             issue;
  logic             push;
  logic             push_to;
  logic             load_write;
  logic             drain;
  logic             drain_from;

  assign load_bank = load_beat[1:0] + load_reg[1:0];
  assign load_hit  = load_valid & (load_reg == op_reg) & (load_beat == read_beat);

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_check
    assign slot_bank[slot]  = slot_beat_q[slot][1:0] + slot_reg_q[slot][1:0];
    assign slot_hit[slot]   = slot_valid_q[slot] & (slot_reg_q[slot] == op_reg) & (slot_beat_q[slot] == read_beat);
    assign slot_stale[slot] = slot_valid_q[slot] & load_valid & (slot_reg_q[slot] == load_reg) & (slot_beat_q[slot] == load_beat);
  end

  assign collide     = load_valid & (load_bank == read_bank);
  assign buffer_full = &slot_valid_q;

  // Read, then the current load: a load on the read's bank goes to a free slot
  assign issue      = read_wanted & ~load_hit & ~|slot_hit & ~(collide & buffer_full);
  assign push       = issue & collide;
  assign push_to    = slot_valid_q[0];
  assign load_write = load_valid & ~push;

  // Drain the oldest slot whose bank is idle at that edge
  // A stale slot shares the load's bank, so it is never drained as it drops.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_drain
    assign drainable[slot] = slot_valid_q[slot]
                           & ~(issue & (slot_bank[slot] == read_bank))
                           & ~(load_write & (slot_bank[slot] == load_bank));
  end

  assign drain      = |drainable;
  assign drain_from = drainable[slot_older_q] ? slot_older_q : ~slot_older_q;

  // Buffer tags
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid_q <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (push && push_to == 1'(slot)) begin
          slot_valid_q[slot] <= 1'b1;
        end else if (slot_stale[slot] || (drain && drain_from == 1'(slot))) begin
          slot_valid_q[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      slot_reg_q[push_to]  <= load_reg;
      slot_beat_q[push_to] <= load_beat;
      slot_older_q         <= ~push_to;
    end
  end

  // ==========================================================================
  // Lane command registers (edge 1)
  // ==========================================================================

  logic [1:0] slot1_q;
  logic [2:0] index1_q;
  logic       last1_q;
  logic       continue1_q;
  logic [1:0] beat_low1_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en    <= 1'b0;
      ld_en    <= 1'b0;
      push_en  <= 1'b0;
      drain_en <= 1'b0;
    end else begin
      rd_en    <= issue;
      ld_en    <= load_write;
      push_en  <= push;
      drain_en <= drain;
    end
  end

  always_ff @(posedge clk) begin
    rd_bank     <= read_bank;
    rd_word     <= {op_reg, read_beat[2]};
    rd_kind     <= op_kind;
    rd_steps    <= op_steps;
    rd_delimit  <= op_delimit;
    ld_bank     <= load_bank;
    ld_word     <= {load_reg, load_beat[2]};
    push_slot   <= push_to;
    drain_slot  <= drain_from;
    drain_bank  <= slot_bank[drain_from];
    drain_word  <= {slot_reg_q[drain_from], slot_beat_q[drain_from][2]};
    slot1_q     <= walk_slot_q;
    index1_q    <= walk_index_q;
    last1_q     <= read_last;
    continue1_q <= op_continue;
    beat_low1_q <= read_beat[1:0];
  end

  // ==========================================================================
  // Walk, cancel and re-issue
  // ==========================================================================

  // A beat is cancelled when the hold is high while the beat is at edge 1 or
  // edge 2, since its edge-4 capture in the lanes is then blocked. The hold
  // lasts at least two cycles, so the cancelled beats are always the newest
  // ones and the walk can go back to the oldest of them.
  logic       open2_q;
  logic [1:0] slot2_q;
  logic [2:0] index2_q;
  logic       rewind;

  assign rewind = hold_issue & (rd_en | open2_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      open2_q <= 1'b0;
    end else begin
      open2_q <= rd_en & ~hold_issue;
    end
  end

  always_ff @(posedge clk) begin
    slot2_q  <= slot1_q;
    index2_q <= index1_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_slot_q  <= '0;
      walk_index_q <= '0;
    end else if (rewind) begin
      walk_slot_q  <= open2_q ? slot2_q : slot1_q;
      walk_index_q <= open2_q ? index2_q : index1_q;
    end else if (issue) begin
      if (read_last) begin
        walk_slot_q  <= walk_slot_q + 2'd1;
        walk_index_q <= '0;
      end else begin
        walk_index_q <= walk_index_q + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Beat tags (edges 2 to 9)
  // ==========================================================================

  // Edges 2 and 3 run on like the lane command and array stages; edges 4 to
  // 9 freeze with the lanes.
  logic [9:2]      tag_valid_q;
  logic [9:2]      tag_first_q;
  logic [9:2]      tag_last_q;
  logic [7:2]      tag_continue_q;
  logic [9:2][1:0] tag_kind_q;
  logic [9:2][2:0] tag_beat_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid_q[3:2] <= '0;
    end else begin
      tag_valid_q[3:2] <= {tag_valid_q[2], rd_en};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid_q[9:4] <= '0;
    end else if (!hold_pipe) begin
      tag_valid_q[9:4] <= tag_valid_q[8:3];
    end
  end

  always_ff @(posedge clk) begin
    tag_first_q[3:2]    <= {tag_first_q[2], index1_q == 3'd0};
    tag_last_q[3:2]     <= {tag_last_q[2], last1_q};
    tag_continue_q[3:2] <= {tag_continue_q[2], continue1_q};
    tag_kind_q[3:2]     <= {tag_kind_q[2], rd_kind};
    tag_beat_q[3:2]     <= {tag_beat_q[2], rd_word[0], beat_low1_q};
  end

  always_ff @(posedge clk) begin
    if (!hold_pipe) begin
      tag_first_q[9:4]    <= tag_first_q[8:3];
      tag_last_q[9:4]     <= tag_last_q[8:3];
      tag_continue_q[7:4] <= tag_continue_q[6:3];
      tag_kind_q[9:4]     <= tag_kind_q[8:3];
      tag_beat_q[9:4]     <= tag_beat_q[8:3];
    end
  end

  assign tag7_valid    = tag_valid_q[7];
  assign tag7_kind     = tag_kind_q[7];
  assign tag7_first    = tag_first_q[7];
  assign tag7_continue = tag_continue_q[7];
  assign tag9_valid    = tag_valid_q[9];
  assign tag9_kind     = tag_kind_q[9];
  assign tag9_first    = tag_first_q[9];
  assign tag9_last     = tag_last_q[9];
  assign tag9_beat     = tag_beat_q[9];

  // ==========================================================================
  // Operation release and table update
  // ==========================================================================

  logic quiet;

  assign release_en   = open2_q & tag_last_q[2] & ~hold_issue;
  assign release_slot = slot2_q;

  // The table is taken between operations once no beat is left before edge 10
  assign quiet = ~rd_en & ~|tag_valid_q & (walk_index_q == 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      table_take <= 1'b0;
    end else begin
      table_take <= table_waiting & quiet & ~table_take;
    end
  end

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

  // ==========================================================================
  // Assertions
  // ==========================================================================

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) rd_en && ld_en |-> rd_bank != ld_bank);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) rd_en && drain_en |-> rd_bank != drain_bank);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) ld_en && drain_en |-> ld_bank != drain_bank);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) push |-> !slot_valid_q[push_to]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) drain |-> slot_valid_q[drain_from]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) issue |-> !load_hit && slot_hit == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) hold_issue |-> !issue);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) hold_issue && !hold_pipe |=> hold_issue);

endmodule
