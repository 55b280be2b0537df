// ============================================================================
// smu_tb.sv -- self-checking top-level testbench of the string-match unit
// ============================================================================

`timescale 1ns / 1ps

module smu_tb;

  import smu_tb_pkg::*;

  // ==========================================================================
  // Bench sizes
  // ==========================================================================

  localparam int  SLOTS            = 32;
  localparam int  ALTERNATIVES     = 8;
  localparam int  REG_ALTERNATIVES = 4;
  localparam int  WORLDS           = 16;
  localparam int  VERSIONS         = 64;
  localparam int  HISTORY          = 12;
  localparam int  RESET_WINDOW     = 9;
  localparam int  MAX_ERRORS       = 4;
  localparam real RING_PERIOD      = 10.0;
  localparam real RING_PHASE       = 3.31;

  localparam int WORKLOAD_LOADS   = 1024;
  localparam int WORKLOAD_OPS     = 128;
  localparam int WORKLOAD_RESULTS = 1024;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                  core_clk;
  logic                  core_rst_n   = 1'b0;
  logic                  issue_valid  = 1'b0;
  op_t                   issue_op     = '0;
  logic                  issue_ready;
  logic                  load_valid   = 1'b0;
  logic [4:0]            load_reg     = '0;
  logic [2:0]            load_beat    = '0;
  beat_t                 load_data    = '0;
  logic                  result_valid;
  beat_t                 result_data;
  logic                  result_ready = 1'b1;
  logic                  match_valid;
  logic [15:0]           match_index;
  logic                  ring_clk;
  logic                  ring_rst_n   = 1'b0;
  logic [7:0]            ring_in      = 8'h00;
  logic                  ring_shift   = 1'b0;
  logic                  ring_update  = 1'b0;
  logic [7:0]            ring_out;
  logic                  scan_en      = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in      = '0;
  logic [SCAN_PORTS-1:0] scan_out;

  string_match_unit dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .issue_valid  (issue_valid),
    .issue_op     (issue_op),
    .issue_ready  (issue_ready),
    .load_valid   (load_valid),
    .load_reg     (load_reg),
    .load_beat    (load_beat),
    .load_data    (load_data),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_ready (result_ready),
    .match_valid  (match_valid),
    .match_index  (match_index),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_out     (ring_out),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string       test_name    = "workload";
  int unsigned seed         = 1;
  int          errors       = 0;
  logic [63:0] random_state;

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endtask

  // Draws stay out of the operands of ?: and && and out of the arguments of a
  // call in an if or an else. Without line coverage the simulator merges an
  // if and an else that call the same function and then makes the draws of
  // both branches, so the stream would depend on the build.
  function automatic int unsigned random32();
    random_state = xorshift(random_state);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real core_period = 0.937;
  real core_high;
  real update_window;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_high     = $floor(core_period * 500.0 + 0.5) / 1000.0;
    update_window = 40.0 * core_period + 6.0 * RING_PERIOD;
    core_clk      = 1'b0;
    forever begin
      #(core_period - core_high) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  end

  // The ring clock starts at an odd phase, so its edges drift across the core's
  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE);
    forever begin
      #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end
  end

  int unsigned core_edges = 0;

  always @(posedge core_clk) core_edges <= core_edges + 1;

  // Number of the core edge that samples what is driven now
  function automatic int unsigned next_edge();
    return core_edges + 1;
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_ring_cycles(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // ==========================================================================
  // Stimulus queues
  // ==========================================================================

  typedef struct packed {
    logic [31:0] not_before;
    logic [31:0] tag;
    op_t         op;
  } issue_item_t;

  typedef struct packed {
    logic [31:0] cycle;
    logic [4:0]  target;
    logic [2:0]  beat;
    beat_t       data;
  } load_item_t;

  typedef struct packed {
    logic       shift;
    logic       update;
    logic [7:0] value;
  } ring_item_t;

  issue_item_t issue_queue [$];
  load_item_t  load_queue [$];
  ring_item_t  ring_queue [$];

  int unsigned next_tag           = 1;
  logic        issue_taken        = 1'b0;
  logic [31:0] issue_tag          = 0;
  logic        ready_next         = 1'b1;
  logic        core_reset_request = 1'b0;
  logic        ring_reset_request = 1'b0;
  logic        junk_inputs        = 1'b0;
  logic        random_reserved    = 1'b0;

  int unsigned accept_edge_of [int unsigned];
  int          latency_of [int unsigned];

  task automatic push_op(op_t op, int unsigned not_before = 0);
    issue_item_t item;
    logic [31:0] reserved_high;
    logic [31:0] reserved_middle;
    logic [31:0] reserved_low;
    if (random_reserved) begin
      reserved_high   = random32();
      reserved_middle = random32();
      reserved_low    = random32();
      op[95:23]       = {reserved_high, reserved_middle, reserved_low[8:0]};
    end
    item.not_before = not_before;
    item.tag        = next_tag;
    item.op         = op;
    next_tag++;
    issue_queue.push_back(item);
  endtask

  task automatic push_load(int target, int beat, beat_t data,
                           int unsigned cycle = 0);
    load_item_t item;
    item.cycle  = cycle;
    item.target = 5'(target);
    item.beat   = 3'(beat);
    item.data   = data;
    load_queue.push_back(item);
  endtask

  task automatic push_ring(logic shift, logic update, logic [7:0] value);
    ring_item_t item;
    item.shift  = shift;
    item.update = update;
    item.value  = value;
    ring_queue.push_back(item);
  endtask

  function automatic beat_t random_beat(int mode);
    beat_t      data;
    logic [7:0] value;
    for (int j = 0; j < BEAT_BYTES; j++) begin
      value = 8'(random32());
      // Bytes from a short alphabet, so patterns and delimiters are common
      if (mode == 1) begin
        case (value[2:0])
          3'd0:    value = 8'h0A;
          3'd1:    value = 8'h2E;
          3'd2:    value = 8'h41 + 8'(value[5:3]);
          3'd3:    value = 8'h61 + 8'(value[5:3]);
          3'd4:    value = 8'h30 + 8'(value[5:3]);
          default: ;
        endcase
      end
      data[8*j +: 8] = value;
    end
    return data;
  endfunction

  // ==========================================================================
  // Core driver
  // ==========================================================================

  // Inputs change just after the falling edge, half a cycle from sampling.
  // The background generators run in this one process, in a fixed order and
  // after the test's own steps, so that the random stream and the load guard
  // do not depend on the order in which processes wake.
  always @(negedge core_clk) begin
    #0.001;
    ready_step();
    op_stream_step();
    collide_load_step();
    background_load_step();
    core_drive();
  end

  task automatic core_drive();
    int unsigned edge_number;
    edge_number = next_edge();

    if (issue_taken) begin
      void'(issue_queue.pop_front());
      issue_taken = 1'b0;
    end

    core_rst_n = core_reset_request;

    if (issue_queue.size() > 0 && issue_queue[0].not_before <= edge_number) begin
      issue_valid = 1'b1;
      issue_op    = issue_queue[0].op;
      issue_tag   = issue_queue[0].tag;
    end else begin
      issue_valid = 1'b0;
      issue_op    = '0;
      if (junk_inputs) begin
        issue_op[95:64] = random32();
        issue_op[63:32] = random32();
        issue_op[31:0]  = random32();
      end
    end

    if (load_queue.size() > 0 && load_queue[0].cycle <= edge_number) begin
      load_valid = 1'b1;
      load_reg   = load_queue[0].target;
      load_beat  = load_queue[0].beat;
      load_data  = load_queue[0].data;
      void'(load_queue.pop_front());
    end else begin
      load_valid = 1'b0;
      if (junk_inputs) begin
        load_reg  = 5'(random32());
        load_beat = 3'(random32());
        load_data = random_beat(0);
      end
    end

    result_ready = ready_next;
  endtask

  // ==========================================================================
  // Ring driver
  // ==========================================================================

  always @(negedge ring_clk) begin
    #0.001;
    ring_rst_n = ring_reset_request;
    if (ring_queue.size() > 0) begin
      ring_shift  = ring_queue[0].shift;
      ring_update = ring_queue[0].update;
      ring_in     = ring_queue[0].value;
      void'(ring_queue.pop_front());
    end else begin
      ring_shift  = 1'b0;
      ring_update = 1'b0;
      ring_in     = 8'h00;
      if (junk_inputs) begin
        ring_in = 8'(random32());
      end
    end
  end

  // ==========================================================================
  // Register file model
  // ==========================================================================

  beat_t reg_data [REGISTERS][BEATS]        = '{default: '{default: '0}};
  bit    reg_known [REGISTERS][BEATS]       = '{default: '{default: 1'b0}};
  int    reg_other_count [REGISTERS][BEATS] = '{default: '{default: 0}};
  beat_t reg_other [REGISTERS][BEATS][REG_ALTERNATIVES];

  int unsigned history_edge [HISTORY] = '{default: 0};
  int          history_next           = 0;
  int          history_reg [HISTORY];
  int          history_beat [HISTORY];
  beat_t       history_old [HISTORY];
  bit          history_old_certain [HISTORY];

  function automatic bit beat_certain(int target, int beat);
    return reg_known[target][beat] && reg_other_count[target][beat] == 0;
  endfunction

  function automatic bit range_certain(int target, int first, int beats);
    for (int p = 0; p < beats; p++) begin
      if (!beat_certain(target, (first + p) % BEATS)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic add_reg_other(int target, int beat, beat_t value);
    if (!reg_known[target][beat] || value == reg_data[target][beat]) begin
      return;
    end
    for (int a = 0; a < reg_other_count[target][beat]; a++) begin
      if (reg_other[target][beat][a] == value) begin
        return;
      end
    end
    if (reg_other_count[target][beat] == REG_ALTERNATIVES) begin
      reg_known[target][beat] = 1'b0;
      return;
    end
    reg_other[target][beat][reg_other_count[target][beat]] = value;
    reg_other_count[target][beat]++;
  endtask

  // Loads just before a core reset may be lost: the beat holds old or new data
  task automatic mark_lost_loads(int unsigned edge_number);
    for (int h = 0; h < HISTORY; h++) begin
      if (history_edge[h] != 0 && history_edge[h] + RESET_WINDOW >= edge_number) begin
        if (history_old_certain[h]) begin
          add_reg_other(history_reg[h], history_beat[h], history_old[h]);
        end else begin
          reg_known[history_reg[h]][history_beat[h]] = 1'b0;
        end
      end
    end
  endtask

  // ==========================================================================
  // Class table versions
  // ==========================================================================

  // Version 0 is the undefined table after power-up
  table_t  version_table [VERSIONS]   = '{default: '0};
  realtime version_time [VERSIONS]    = '{default: 0.0};
  bit      version_dropped [VERSIONS] = '{default: 1'b0};
  bit      version_settled [VERSIONS] = '{default: 1'b0};
  int      version_count              = 1;

  // Newest version that an operation accepted at this time must use at least
  function automatic int version_floor(realtime now);
    int floor_version;
    floor_version = 0;
    for (int v = 1; v < version_count; v++) begin
      if (!version_dropped[v] && version_time[v] + update_window < now) begin
        floor_version = v;
      end
    end
    return floor_version;
  endfunction

  // A table about to be taken may hold the next operation back
  function automatic bit table_recent(realtime now);
    return version_count > 1 &&
           version_time[version_count - 1] + update_window + 40.0 * core_period > now;
  endfunction

  // An operation accepted after the window into a unit with nothing
  // outstanding uses the new table, so the table is then surely taken
  task automatic settle_versions(realtime now);
    for (int v = 1; v < version_count; v++) begin
      if (version_time[v] + update_window < now) begin
        version_settled[v] = 1'b1;
      end
    end
  endtask

  task automatic add_version(table_t table_bytes, realtime now, bit dropped);
    if (version_count == VERSIONS) begin
      fail("bench: too many table versions");
      return;
    end
    version_table[version_count]   = table_bytes;
    version_time[version_count]    = now;
    version_dropped[version_count] = dropped;
    version_count++;
  endtask

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  op_t         slot_op [SLOTS];
  int unsigned slot_tag [SLOTS];
  int unsigned slot_accept_edge [SLOTS];
  realtime     slot_accept_time [SLOTS];
  beat_t       slot_choice [SLOTS][BEATS][ALTERNATIVES];
  int          slot_choice_count [SLOTS][BEATS];
  bit          slot_wild [SLOTS][BEATS];
  bit          slot_collision [SLOTS];
  beat_t       slot_result [SLOTS][BEATS];
  int          slot_result_count [SLOTS];
  bit          slot_matched [SLOTS];
  logic [15:0] slot_index [SLOTS];
  int          slot_first_valid [SLOTS];
  bit          slot_idle [SLOTS];

  int          fifo_head  = 0;
  int          fifo_count = 0;

  // Each world is one table version and running state still consistent
  int          world_version [WORLDS] = '{default: 0};
  logic [3:0]  world_state [WORLDS]   = '{default: STATE_Q0};
  int          world_count            = 1;

  int unsigned operations_checked = 0;
  int unsigned beats_checked      = 0;
  int unsigned matches_checked    = 0;

  function automatic int slot_at(int position);
    return (fifo_head + position) % SLOTS;
  endfunction

  function automatic bit window_open(int slot, int position);
    logic [1:0] kind;
    kind = op_kind(slot_op[slot]);
    if (kind == FIND) begin
      return !slot_matched[slot];
    end
    if (kind == MATCH && slot_matched[slot]) begin
      return 1'b0;
    end
    return slot_result_count[slot] <= position;
  endfunction

  function automatic bit slot_complete(int slot);
    logic [1:0] kind;
    kind = op_kind(slot_op[slot]);
    if (kind == FIND) begin
      return slot_matched[slot];
    end
    if (slot_result_count[slot] < op_beats(slot_op[slot])) begin
      return 1'b0;
    end
    return kind != MATCH || slot_matched[slot];
  endfunction

  // Operation that the next result beat belongs to, or -1
  function automatic int result_slot();
    int slot;
    for (int i = 0; i < fifo_count; i++) begin
      slot = slot_at(i);
      if (op_kind(slot_op[slot]) != FIND &&
          slot_result_count[slot] < op_beats(slot_op[slot])) begin
        return slot;
      end
    end
    return -1;
  endfunction

  // Operation that the next match_valid cycle belongs to, or -1
  function automatic int match_slot();
    int slot;
    for (int i = 0; i < fifo_count; i++) begin
      slot = slot_at(i);
      if (op_kind(slot_op[slot]) inside {MATCH, FIND} && !slot_matched[slot]) begin
        return slot;
      end
    end
    return -1;
  endfunction

  // Register of a MATCH or FIND in flight or offered: loads must keep off it
  function automatic bit register_guarded(int target);
    int slot;
    for (int i = 0; i < fifo_count; i++) begin
      slot = slot_at(i);
      if (op_register(slot_op[slot]) == 5'(target) &&
          op_kind(slot_op[slot]) inside {MATCH, FIND}) begin
        return 1'b1;
      end
    end
    for (int i = 0; i < issue_queue.size() && i < 2; i++) begin
      if (op_register(issue_queue[i].op) == 5'(target) &&
          op_kind(issue_queue[i].op) inside {MATCH, FIND}) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit scoreboard_idle();
    return fifo_count == 0 && issue_queue.size() == 0 && load_queue.size() == 0;
  endfunction

  // ==========================================================================
  // Workload files
  // ==========================================================================

  bit                 workload_mode                       = 1'b0;
  logic [31:0]        workload_counts [4];
  logic [2055:0]      workload_loads [WORKLOAD_LOADS];
  logic [127:0]       workload_ops [WORKLOAD_OPS];
  beat_t              workload_results [WORKLOAD_RESULTS];
  logic [15:0]        workload_matches [WORKLOAD_OPS];
  logic [7:0]         workload_table [TABLE_BYTES];
  int                 workload_result_next;
  int                 workload_match_next;

  // ==========================================================================
  // Figures
  // ==========================================================================

  bit          measuring          = 1'b0;
  int unsigned measure_first_tag;
  int          measure_first_edge;
  int          measure_last_edge;
  int          measure_transfers;
  int          measure_latency;

  task automatic start_measure();
    measuring          = 1'b1;
    measure_first_tag  = next_tag;
    measure_first_edge = -1;
    measure_last_edge  = -1;
    measure_transfers  = 0;
    measure_latency    = 0;
  endtask

  function automatic real measured_rate(int beats);
    if (measure_first_edge < 0) begin
      return 0.0;
    end
    return real'(beats) / real'(measure_last_edge - measure_first_edge + 1);
  endfunction

  // ==========================================================================
  // Operation evaluation
  // ==========================================================================

  function automatic string byte_difference(beat_t got, beat_t want);
    for (int j = 0; j < BEAT_BYTES; j++) begin
      if (got[8*j +: 8] !== want[8*j +: 8]) begin
        return $sformatf("byte %0d is %02h, expected %02h", j, got[8*j +: 8],
                         want[8*j +: 8]);
      end
    end
    return "no byte differs";
  endfunction

  function automatic bit class_beat_fits(int slot, int position, beat_t got,
                                         table_t table_bytes);
    if (slot_wild[slot][position]) begin
      return 1'b1;
    end
    for (int a = 0; a < slot_choice_count[slot][position]; a++) begin
      if (classify_beat(slot_choice[slot][position][a], table_bytes) == got) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit store_beat_fits(int slot, int position, beat_t got);
    if (slot_wild[slot][position]) begin
      return 1'b1;
    end
    for (int a = 0; a < slot_choice_count[slot][position]; a++) begin
      if (slot_choice[slot][position][a] == got) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Scans the operation with one table and start state; returns whether the
  // observed beats and index agree, and the state after the last byte
  function automatic bit scan_fits(int slot, table_t table_bytes,
                                   logic [3:0] start, output logic [3:0] after,
                                   output string difference);
    op_t        op;
    logic [3:0] state;
    logic       found;
    logic [7:0] first_byte;
    logic [15:0] index;
    beat_t      want;
    bit         fits;
    op         = slot_op[slot];
    state      = start;
    index      = NO_MATCH;
    fits       = 1'b1;
    difference = "";
    for (int p = 0; p < op_beats(op); p++) begin
      want = scan_beat(slot_choice[slot][p][0], table_bytes, op_steps(op),
                       op_delimit(op), state, found, first_byte);
      if (found && index == NO_MATCH) begin
        index = {5'b0, op_beat(op, p), first_byte};
      end
      if (op_kind(op) == MATCH && p < slot_result_count[slot] &&
          slot_result[slot][p] !== want && fits) begin
        fits       = 1'b0;
        difference = $sformatf("result beat %0d (register beat %0d): %s", p,
                               op_beat(op, p),
                               byte_difference(slot_result[slot][p], want));
      end
    end
    if (slot_matched[slot] && slot_index[slot] !== index && fits) begin
      fits       = 1'b0;
      difference = $sformatf("match_index %04h, expected %04h",
                             slot_index[slot], index);
    end
    after = state;
    return fits;
  endfunction

  task automatic evaluate(int slot);
    op_t        op;
    logic [1:0] kind;
    int         next_version [WORLDS];
    logic [3:0] next_state [WORLDS];
    int         next_count;
    int         floor_version;
    int         lowest;
    int         newest;
    bit         fits;
    bit         known;
    logic [3:0] after;
    string      difference;
    string      first_difference;

    op               = slot_op[slot];
    kind             = op_kind(op);
    next_count       = 0;
    first_difference = "";
    newest           = version_count - 1;
    operations_checked++;
    beats_checked += slot_result_count[slot];
    if (slot_matched[slot]) begin
      matches_checked++;
    end

    if (kind == STORE) begin
      for (int p = 0; p < slot_result_count[slot]; p++) begin
        if (!store_beat_fits(slot, p, slot_result[slot][p])) begin
          fail($sformatf("%s (tag %0d): result beat %0d (register beat %0d): %s",
                         op_text(op), slot_tag[slot], p, op_beat(op, p),
                         byte_difference(slot_result[slot][p],
                                         slot_choice[slot][p][0])));
          return;
        end
      end
      return;
    end

    if (kind inside {MATCH, FIND}) begin
      if (slot_collision[slot]) begin
        fail($sformatf("bench: a load met %s (tag %0d) in its read window",
                       op_text(op), slot_tag[slot]));
        return;
      end
      for (int p = 0; p < op_beats(op); p++) begin
        if (slot_wild[slot][p] || slot_choice_count[slot][p] != 1) begin
          fail($sformatf("bench: %s (tag %0d) read a beat of uncertain content",
                         op_text(op), slot_tag[slot]));
          return;
        end
      end
    end

    // The floor is taken now, since a ring reset after the acceptance may
    // have dropped a table that was still waiting
    floor_version = version_floor(slot_accept_time[slot]);
    for (int w = 0; w < world_count; w++) begin
      lowest = world_version[w] > floor_version ? world_version[w]
                                                : floor_version;
      for (int v = lowest; v <= newest; v++) begin
        if (v == 0) begin
          continue;
        end
        fits  = 1'b1;
        after = world_state[w];
        if (kind == CLASSIFY) begin
          for (int p = 0; p < slot_result_count[slot] && fits; p++) begin
            if (!class_beat_fits(slot, p, slot_result[slot][p],
                                 version_table[v])) begin
              fits       = 1'b0;
              difference = $sformatf("result beat %0d (register beat %0d): %s",
                                     p, op_beat(op, p),
                                     byte_difference(slot_result[slot][p],
                                       classify_beat(slot_choice[slot][p][0],
                                                     version_table[v])));
            end
          end
        end else begin
          fits = scan_fits(slot, version_table[v],
                           op_continue(op) ? world_state[w] : STATE_Q0,
                           after, difference);
        end
        if (!fits) begin
          if (first_difference == "") begin
            first_difference = $sformatf("with table version %0d: %s", v,
                                         difference);
          end
          continue;
        end
        known = 1'b0;
        for (int n = 0; n < next_count; n++) begin
          if (next_version[n] == v && next_state[n] == after) begin
            known = 1'b1;
          end
        end
        if (!known && next_count < WORLDS) begin
          next_version[next_count] = v;
          next_state[next_count]   = after;
          next_count++;
        end
      end
    end

    if (next_count == 0) begin
      if (first_difference == "") begin
        first_difference = "no class table is defined for it";
      end
      fail($sformatf("%s (tag %0d, accepted at edge %0d): %s", op_text(op),
                     slot_tag[slot], slot_accept_edge[slot], first_difference));
      return;
    end

    world_count = next_count;
    for (int n = 0; n < next_count; n++) begin
      world_version[n] = next_version[n];
      world_state[n]   = next_state[n];
    end
  endtask

  task automatic retire_complete();
    while (fifo_count > 0 && slot_complete(fifo_head)) begin
      evaluate(fifo_head);
      fifo_head = (fifo_head + 1) % SLOTS;
      fifo_count--;
    end
  endtask

  // A core reset loses every operation in flight; what has left is still checked
  task automatic flush_operations();
    int         version_seen [WORLDS];
    int         count;
    bit         known;
    while (fifo_count > 0) begin
      evaluate(fifo_head);
      fifo_head = (fifo_head + 1) % SLOTS;
      fifo_count--;
    end
    count = 0;
    for (int w = 0; w < world_count; w++) begin
      known = 1'b0;
      for (int n = 0; n < count; n++) begin
        if (version_seen[n] == world_version[w]) begin
          known = 1'b1;
        end
      end
      if (!known) begin
        version_seen[count] = world_version[w];
        count++;
      end
    end
    world_count = count;
    for (int n = 0; n < count; n++) begin
      world_version[n] = version_seen[n];
      world_state[n]   = STATE_Q0;
    end
  endtask

  // ==========================================================================
  // Scoreboard events
  // ==========================================================================

  task automatic accept_op(op_t op, int unsigned tag, int unsigned edge_number,
                           realtime now);
    int slot;
    int target;
    int beat;
    if (fifo_count == SLOTS) begin
      fail("bench: too many operations in flight");
      return;
    end
    if (fifo_count == 0) begin
      settle_versions(now);
    end
    slot = slot_at(fifo_count);
    fifo_count++;
    target = op_register(op);
    slot_op[slot]          = op;
    slot_tag[slot]         = tag;
    slot_accept_edge[slot] = edge_number;
    slot_accept_time[slot] = now;
    slot_collision[slot]   = 1'b0;
    slot_result_count[slot]     = 0;
    slot_matched[slot]     = 1'b0;
    slot_first_valid[slot] = -1;
    slot_idle[slot]        = fifo_count == 1 && !table_recent(now);
    for (int p = 0; p < op_beats(op); p++) begin
      beat = op_beat(op, p);
      slot_wild[slot][p]    = !reg_known[target][beat];
      slot_choice[slot][p][0] = reg_data[target][beat];
      slot_choice_count[slot][p]   = 1 + reg_other_count[target][beat];
      for (int a = 0; a < reg_other_count[target][beat]; a++) begin
        slot_choice[slot][p][a + 1] = reg_other[target][beat][a];
      end
    end
    accept_edge_of[tag] = edge_number;
  endtask

  task automatic add_slot_choice(int slot, int position, beat_t data);
    for (int a = 0; a < slot_choice_count[slot][position]; a++) begin
      if (slot_choice[slot][position][a] == data) begin
        return;
      end
    end
    if (slot_choice_count[slot][position] == ALTERNATIVES) begin
      fail("bench: too many loads met one read");
      return;
    end
    slot_choice[slot][position][slot_choice_count[slot][position]] = data;
    slot_choice_count[slot][position]++;
  endtask

  task automatic accept_load(int target, int beat, beat_t data,
                             int unsigned edge_number);
    int slot;
    op_t op;

    // Order-free window: the read may return the old or the new data
    for (int i = 0; i < fifo_count; i++) begin
      slot = slot_at(i);
      op   = slot_op[slot];
      if (op_register(op) != 5'(target)) begin
        continue;
      end
      for (int p = 0; p < op_beats(op); p++) begin
        if (op_beat(op, p) == 3'(beat) && window_open(slot, p)) begin
          if (op_kind(op) inside {MATCH, FIND}) begin
            slot_collision[slot] = 1'b1;
          end else begin
            add_slot_choice(slot, p, data);
          end
        end
      end
    end

    history_edge[history_next]        = edge_number;
    history_reg[history_next]         = target;
    history_beat[history_next]        = beat;
    history_old[history_next]         = reg_data[target][beat];
    history_old_certain[history_next] = beat_certain(target, beat);
    history_next                      = (history_next + 1) % HISTORY;

    reg_data[target][beat]   = data;
    reg_known[target][beat]  = 1'b1;
    reg_other_count[target][beat] = 0;
  endtask

  task automatic accept_result(beat_t data, int unsigned edge_number);
    int slot;
    slot = result_slot();
    if (slot < 0) begin
      fail("result beat with no operation outstanding");
      return;
    end
    slot_result[slot][slot_result_count[slot]] = data;
    slot_result_count[slot]++;

    if (workload_mode) begin
      if (workload_result_next >= int'(workload_counts[2])) begin
        fail("result beat beyond the workload's expected results");
      end else if (data !== workload_results[workload_result_next]) begin
        fail($sformatf("workload result beat %0d differs from the case file: %s",
                       workload_result_next,
                       byte_difference(data,
                                       workload_results[workload_result_next])));
      end
      workload_result_next++;
    end

    if (measuring && slot_tag[slot] >= measure_first_tag) begin
      if (measure_first_edge < 0) begin
        measure_first_edge = edge_number;
      end
      measure_last_edge = edge_number;
      measure_transfers++;
    end
  endtask

  task automatic accept_match(logic [15:0] index);
    int slot;
    slot = match_slot();
    if (slot < 0) begin
      fail($sformatf("match_valid with no MATCH or FIND outstanding (index %04h)",
                     index));
      return;
    end
    slot_matched[slot] = 1'b1;
    slot_index[slot]   = index;

    if (workload_mode) begin
      if (workload_match_next >= int'(workload_counts[3])) begin
        fail("match_valid beyond the workload's expected matches");
      end else if (index !== workload_matches[workload_match_next]) begin
        fail($sformatf("workload match %0d is %04h, the case file has %04h",
                       workload_match_next, index,
                       workload_matches[workload_match_next]));
      end
      workload_match_next++;
    end
  endtask

  // ==========================================================================
  // Core monitor
  // ==========================================================================

  logic [1:0]  core_sync        = 2'b11;
  bit          core_checking    = 1'b0;
  bit          core_reset_acted = 1'b0;
  bit          last_valid       = 1'b0;
  bit          last_ready       = 1'b1;
  beat_t       last_data        = '0;
  logic [15:0] last_index       = '0;
  bit          index_tracked    = 1'b0;

  // Samples a quarter period before the rising edge, once inputs have settled
  always @(negedge core_clk) begin
    #(core_period / 4.0);
    core_sample();
  end

  // Core outputs come from registers: they must not move between edges
  logic        held_ready;
  logic        held_valid;
  logic        held_match;
  logic [15:0] held_index;
  beat_t       held_data;

  always @(negedge core_clk) begin
    held_ready = issue_ready;
    held_valid = result_valid;
    held_match = match_valid;
    held_index = match_index;
    held_data  = result_data;
  end

  task automatic core_sample();
    int unsigned edge_number;
    bit          reset_acts;
    int          slot;
    realtime     edge_time;

    edge_number = next_edge();
    edge_time   = $realtime + core_period / 4.0;
    reset_acts  = !core_sync[1];

    // Outputs
    if (core_checking) begin
      if ($isunknown({issue_ready, result_valid, match_valid})) begin
        fail("issue_ready, result_valid or match_valid is unknown");
      end
      // Low from the edge at which the domain enters reset, the second edge
      // at which core_rst_n is sampled low
      if (core_reset_acted || reset_acts) begin
        if (issue_ready || result_valid || match_valid) begin
          fail($sformatf("in core reset: issue_ready %b, result_valid %b, match_valid %b",
                         issue_ready, result_valid, match_valid));
        end
      end else if (last_valid && !last_ready) begin
        if (!result_valid) begin
          fail("result_valid fell while result_ready was low");
        end else if (result_data !== last_data) begin
          fail($sformatf("result_data changed while result_ready was low: %s",
                         byte_difference(result_data, last_data)));
        end
      end
      if (!match_valid && !core_reset_acted && !reset_acts && index_tracked &&
          match_index !== last_index) begin
        fail($sformatf("match_index changed from %04h to %04h without match_valid",
                       last_index, match_index));
      end
    end

    if (core_checking && ({issue_ready, result_valid, match_valid, match_index} !==
                          {held_ready, held_valid, held_match, held_index} ||
                          (result_valid && result_data !== held_data))) begin
      fail("a core output changed between clock edges");
    end

    // Handshakes at the coming edge
    // None is judged before the first reset has acted, since the unit's
    // power-up state is arbitrary until then.
    if (core_checking && issue_valid && issue_ready) begin
      issue_taken = 1'b1;
      if (!reset_acts) begin
        accept_op(issue_op, issue_tag, edge_number, edge_time);
      end
    end

    if (core_checking && load_valid && !reset_acts) begin
      accept_load(load_reg, load_beat, load_data, edge_number);
    end

    if (core_checking && result_valid) begin
      slot = result_slot();
      if (slot >= 0 && slot_result_count[slot] == 0 && slot_first_valid[slot] < 0) begin
        slot_first_valid[slot] = edge_number - 1;
        latency_of[slot_tag[slot]] = edge_number - 1 - slot_accept_edge[slot];
        if (slot_idle[slot] && latency_of[slot_tag[slot]] > 12) begin
          fail($sformatf("%s (tag %0d) accepted into an empty unit showed its first result beat after %0d cycles",
                         op_text(slot_op[slot]), slot_tag[slot],
                         latency_of[slot_tag[slot]]));
        end
        if (measuring && slot_tag[slot] >= measure_first_tag &&
            int'(edge_number - 1 - slot_accept_edge[slot]) > measure_latency) begin
          measure_latency = edge_number - 1 - slot_accept_edge[slot];
        end
      end
    end

    if (core_checking && result_valid && result_ready) begin
      accept_result(result_data, edge_number);
    end

    if (core_checking && match_valid && !core_reset_acted) begin
      accept_match(match_index);
    end

    if (reset_acts) begin
      if (!core_reset_acted) begin
        mark_lost_loads(edge_number);
      end
      flush_operations();
      core_checking = 1'b1;
    end else begin
      retire_complete();
    end

    core_sync        = {core_sync[0], core_rst_n};
    core_reset_acted = reset_acts;
    last_valid       = result_valid;
    last_ready       = result_ready;
    last_data        = result_data;
    last_index       = match_index;
    index_tracked    = !reset_acts;
  endtask

  // ==========================================================================
  // Ring monitor
  // ==========================================================================

  logic [7:0] chain [TABLE_BYTES] = '{default: 8'h00};
  logic [1:0] ring_sync           = 2'b11;
  bit         ring_checking       = 1'b0;

  always @(negedge ring_clk) begin
    #(RING_PERIOD / 4.0);
    ring_sample();
  end

  // Taken for certain: shown by a checked operation, or settled
  function automatic bit version_in_use(int v);
    for (int w = 0; w < world_count; w++) begin
      if (world_version[w] < v) begin
        return version_settled[v];
      end
    end
    return 1'b1;
  endfunction

  task automatic ring_sample();
    bit      reset_acts;
    realtime edge_time;

    edge_time  = $realtime + RING_PERIOD / 4.0;
    reset_acts = !ring_sync[1];

    // ring_out is zero in reset; on the first cycle the chain may still show
    if (ring_checking) begin
      if (ring_out !== chain[16] && !(ring_sync[1] == 1'b0 && ring_out === 8'h00)) begin
        fail($sformatf("ring_out is %02h, the chain ends in %02h", ring_out,
                       chain[16]));
      end
    end

    if (reset_acts) begin
      for (int n = 0; n < TABLE_BYTES; n++) begin
        chain[n] = 8'h00;
      end
      // Beats held in flight can keep a table waiting past its window, and
      // the reset then drops it
      for (int v = 1; v < version_count; v++) begin
        if (!version_in_use(v)) begin
          version_dropped[v] = 1'b1;
        end
      end
      ring_checking = 1'b1;
    end else begin
      if (ring_update) begin
        add_version(table_from_chain(chain), edge_time,
                    !ring_rst_n || !ring_sync[0]);
      end
      if (ring_shift) begin
        for (int n = TABLE_BYTES - 1; n > 0; n--) begin
          chain[n] = chain[n - 1];
        end
        chain[0] = ring_in;
      end
    end

    ring_sync = {ring_sync[0], ring_rst_n};
  endtask

  // ==========================================================================
  // Ready patterns
  // ==========================================================================

  typedef enum int {READY_HIGH, READY_RANDOM, READY_DROP} ready_mode_t;

  ready_mode_t ready_mode    = READY_HIGH;
  int          ready_percent = 100;
  int unsigned drop_tag;
  int          drop_position;
  bit          drop_done     = 1'b1;

  // Decided after the falling edge, from outputs that settled at the rising one
  task automatic ready_step();
    int slot;
    ready_next = 1'b1;
    if (ready_mode == READY_RANDOM) begin
      ready_next = chance(ready_percent);
    end else if (ready_mode == READY_DROP) begin
      slot = result_slot();
      if (!drop_done && result_valid && slot >= 0 && slot_tag[slot] == drop_tag &&
          slot_result_count[slot] == drop_position) begin
        ready_next = 1'b0;
        drop_done  = 1'b1;
      end
    end
  endtask

  // ==========================================================================
  // Background load stream
  // ==========================================================================

  bit          loads_running  = 1'b0;
  bit [31:0]   loads_excluded = '0;
  int          loads_percent  = 100;
  int          loads_mode     = 0;

  task automatic background_load_step();
    int    target;
    int    beat;
    beat_t data;
    if (!loads_running || load_queue.size() > 0) begin
      return;
    end
    if (!chance(loads_percent)) begin
      return;
    end
    for (int attempt = 0; attempt < 8; attempt++) begin
      target = random_below(REGISTERS);
      beat   = random_below(BEATS);
      if (!loads_excluded[target] && !register_guarded(target)) begin
        data = random_beat(loads_mode);
        push_load(target, beat, data, next_edge());
        break;
      end
    end
  endtask

  // ==========================================================================
  // Common sequences
  // ==========================================================================

  function automatic table_t tern_table();
    table_t t;
    t = '0;
    t = set_range(t, 0, 0, "T", "T");
    t = set_range(t, 0, 1, "t", "t");
    t = set_range(t, 1, 0, "E", "E");
    t = set_range(t, 1, 1, "e", "e");
    t = set_range(t, 2, 0, "R", "R");
    t = set_range(t, 2, 1, "r", "r");
    t = set_range(t, 3, 0, "N", "N");
    t = set_range(t, 3, 1, "n", "n");
    return set_delimiter(t, 8'h0A);
  endfunction

  // Wide classes, so that almost every beat tells two tables apart
  function automatic table_t random_table();
    table_t     t;
    logic [7:0] low;
    logic [7:0] high;
    logic [7:0] delimiter;
    bit         empty;
    int         span;
    t = '0;
    for (int k = 0; k < 4; k++) begin
      for (int r = 0; r < 2; r++) begin
        low   = 8'(random32());
        empty = chance(10);
        if (empty) begin
          high = low & 8'hFE;
          low  = low | 8'h01;
        end else begin
          span = random_below(96);
          high = (int'(low) + span > 255) ? 8'hFF : 8'(int'(low) + span);
        end
        t = set_range(t, k, r, low, high);
      end
    end
    delimiter = 8'h0A;
    if (!chance(70)) begin
      delimiter = 8'(random32());
    end
    return set_delimiter(t, delimiter);
  endfunction

  function automatic logic [7:0] random_steps();
    return 8'(random32());
  endfunction

  task automatic send_table(table_t table_bytes, bit update = 1'b1);
    for (int n = 0; n < TABLE_BYTES; n++) begin
      push_ring(1'b1, 1'b0, table_byte(table_bytes, n));
    end
    if (update) begin
      push_ring(1'b0, 1'b1, 8'h00);
    end
  endtask

  task automatic wait_ring_idle();
    while (ring_queue.size() > 0) begin
      @(negedge ring_clk);
    end
    wait_ring_cycles(2);
  endtask

  task automatic wait_loads();
    while (load_queue.size() > 0) begin
      @(negedge core_clk);
    end
    wait_cycles(1);
  endtask

  task automatic wait_drained(int limit = 4000);
    int waited;
    waited = 0;
    while (!scoreboard_idle()) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("not drained after %0d cycles: %0d operations in flight, %0d to issue, %0d loads waiting",
                       limit, fifo_count, issue_queue.size(), load_queue.size()));
        return;
      end
    end
    wait_cycles(2);
  endtask

  task automatic wait_issue_ready(int limit = 2000);
    int waited;
    waited = 0;
    while (issue_ready !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("issue_ready did not rise after reset");
        return;
      end
    end
  endtask

  // Both domains in reset, a table through the ring, then the core out of reset
  task automatic initialize(table_t table_bytes);
    core_reset_request = 1'b0;
    ring_reset_request = 1'b0;
    wait_ring_cycles(4);
    ring_reset_request = 1'b1;
    wait_ring_cycles(3);
    send_table(table_bytes);
    wait_ring_idle();
    wait_ring_cycles(2);
    core_reset_request = 1'b1;
    wait_issue_ready();
    while (version_floor($realtime) == 0) begin
      @(negedge core_clk);
    end
  endtask

  task automatic preload(int mode);
    for (int i = 0; i < REGISTERS * BEATS; i++) begin
      push_load(i / BEATS, i % BEATS, random_beat(mode));
    end
    wait_drained();
  endtask

  task automatic push_register(int target, beat_t data [BEATS],
                               int unsigned cycle = 0);
    for (int b = 0; b < BEATS; b++) begin
      push_load(target, b, data[b], cycle == 0 ? 0 : cycle + b);
    end
  endtask

  function automatic op_t random_op(int target, bit full);
    logic [1:0] kind;
    int         first;
    int         beats;
    logic       continue_scan;
    logic [7:0] steps;
    logic       delimit;
    kind  = 2'(random32());
    first = random_below(BEATS);
    beats = BEATS;
    if (!full) begin
      beats = 1 + random_below(BEATS);
    end
    if (kind inside {MATCH, FIND} && !range_certain(target, first, beats)) begin
      kind = STORE;
    end
    continue_scan = chance(40);
    steps         = random_steps();
    delimit       = chance(50);
    return make_op(kind, target, first, beats, continue_scan, steps, delimit);
  endfunction

  task automatic push_random_op();
    int  target;
    op_t op;
    target = random_below(REGISTERS);
    op     = random_op(target, 1'b0);
    push_op(op);
  endtask

  // ==========================================================================
  // Test: sustained workload
  // ==========================================================================

  task automatic test_workload();
    int unsigned base;
    int          beats;
    table_t      table_bytes;
    logic [7:0]  address;

    $readmemh("tests/cases/workload_counts.hex", workload_counts);
    $readmemh("tests/cases/workload_table.hex", workload_table);
    $readmemh("tests/cases/workload_loads.hex", workload_loads);
    $readmemh("tests/cases/workload_ops.hex", workload_ops);
    $readmemh("tests/cases/workload_results.hex", workload_results);
    $readmemh("tests/cases/workload_matches.hex", workload_matches);
    if ($isunknown(workload_counts[0]) || workload_counts[0] == 0 ||
        workload_counts[0] > WORKLOAD_LOADS || workload_counts[1] > WORKLOAD_OPS ||
        workload_counts[2] > WORKLOAD_RESULTS || workload_counts[3] > WORKLOAD_OPS) begin
      fail("workload case files are missing or too large");
      return;
    end
    for (int n = 0; n < TABLE_BYTES; n++) begin
      table_bytes[8*n +: 8] = workload_table[n];
    end

    initialize(table_bytes);

    workload_mode        = 1'b1;
    workload_result_next = 0;
    workload_match_next  = 0;
    start_measure();
    base  = next_edge() + 4;
    beats = 0;
    for (int i = 0; i < int'(workload_counts[0]); i++) begin
      address = workload_loads[i][2055:2048];
      push_load(address[7:3], address[2:0], workload_loads[i][2047:0], base + i);
    end
    for (int i = 0; i < int'(workload_counts[1]); i++) begin
      push_op(workload_ops[i][95:0], base + workload_ops[i][127:96]);
      beats += op_beats(workload_ops[i][95:0]);
    end
    wait_drained(int'(workload_counts[0]) + 200);

    if (workload_result_next != int'(workload_counts[2]) ||
        workload_match_next != int'(workload_counts[3])) begin
      fail($sformatf("workload gave %0d result beats and %0d matches, the case files have %0d and %0d",
                     workload_result_next, workload_match_next,
                     workload_counts[2], workload_counts[3]));
    end
    workload_mode = 1'b0;

    // FIND beats pass the lanes in their own slots but leave no result beat
    $display("FIGURE beats_per_cycle %0.3f", measured_rate(beats));
    $display("FIGURE latency_cycles %0d", measure_latency);
    if (measured_rate(beats) < 1.0) begin
      fail($sformatf("sustained workload read %0d beats in %0d cycles", beats,
                     measure_last_edge - measure_first_edge + 1));
    end
    if (measure_latency > 12) begin
      fail($sformatf("issue to first result beat took %0d cycles", measure_latency));
    end
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  task automatic class_traffic(int operations, int first_register);
    logic [1:0] kind;
    logic       continue_scan;
    logic [7:0] steps;
    logic       delimit;
    for (int i = 0; i < operations; i++) begin
      kind          = i % 3 == 2 ? MATCH : CLASSIFY;
      continue_scan = chance(50);
      steps         = random_steps();
      delimit       = chance(50);
      push_op(make_op(kind, first_register + i % 10, i, BEATS, continue_scan,
                      steps, delimit));
    end
  endtask

  task automatic store_registers(int first_register, int registers);
    for (int r = first_register; r < first_register + registers; r++) begin
      push_op(make_op(STORE, r, 0, BEATS, 1'b0, 8'h00, 1'b0));
    end
  endtask

  task automatic test_resets();
    table_t table_a;
    table_t table_b;
    int unsigned start;

    table_a = random_table();
    table_b = random_table();
    initialize(table_a);
    preload(0);

    // Core reset alone in mid-traffic, a load to a new beat in every cycle
    class_traffic(12, 0);
    start = next_edge();
    for (int i = 0; i < 64; i++) begin
      push_load(24 + i / 8, i % 8, random_beat(0), start + 12 + i);
    end
    wait_cycles(25);
    core_reset_request = 1'b0;
    wait_cycles(20);
    core_reset_request = 1'b1;
    wait_issue_ready();
    wait_drained();
    store_registers(16, 16);
    wait_drained();

    // Ring reset alone: shifts and an update inside it are ignored
    loads_excluded = 32'hFF00_03FF;
    loads_percent  = 100;
    loads_running  = 1'b1;
    class_traffic(16, 0);
    wait_cycles(10);
    ring_reset_request = 1'b0;
    wait_ring_cycles(3);
    push_ring(1'b1, 1'b0, 8'h5A);
    push_ring(1'b1, 1'b1, 8'hA5);
    push_ring(1'b0, 1'b1, 8'h00);
    wait_ring_idle();
    ring_reset_request = 1'b1;
    wait_ring_cycles(4);
    wait_drained();

    // Then a core reset alone: the table must still be there
    class_traffic(6, 0);
    wait_cycles(12);
    core_reset_request = 1'b0;
    wait_cycles(15);
    core_reset_request = 1'b1;
    class_traffic(6, 0);
    wait_issue_ready();
    wait_drained();

    // Ring reset just after an update: the old or the new table, never a mix
    send_table(table_b);
    class_traffic(10, 0);
    wait_ring_idle();
    ring_reset_request = 1'b0;
    wait_ring_cycles(4);
    ring_reset_request = 1'b1;
    wait_drained();

    // An update during a core reset arrives with the copy after it
    send_table(table_b, 1'b0);
    wait_ring_idle();
    class_traffic(6, 0);
    wait_cycles(10);
    core_reset_request = 1'b0;
    wait_ring_cycles(3);
    push_ring(1'b0, 1'b1, 8'h00);
    wait_ring_idle();
    wait_cycles(120);
    core_reset_request = 1'b1;
    class_traffic(8, 0);
    wait_issue_ready();
    wait_drained();

    // Core out of reset first: no operation before the ring is out too
    class_traffic(4, 0);
    wait_cycles(8);
    core_reset_request = 1'b0;
    ring_reset_request = 1'b0;
    wait_ring_cycles(4);
    core_reset_request = 1'b1;
    class_traffic(4, 0);
    repeat (100) begin
      @(negedge core_clk);
      if (issue_ready === 1'b1) begin
        fail("issue_ready rose while the ring domain was in reset");
        break;
      end
    end
    ring_reset_request = 1'b1;
    wait_issue_ready();
    wait_drained();

    // Both resets together, then a new table through the recovered ring
    class_traffic(6, 0);
    wait_cycles(8);
    core_reset_request = 1'b0;
    ring_reset_request = 1'b0;
    wait_ring_cycles(5);
    core_reset_request = 1'b1;
    ring_reset_request = 1'b1;
    class_traffic(6, 0);
    wait_issue_ready();
    wait_drained();
    send_table(table_a);
    class_traffic(20, 0);
    wait_ring_idle();
    wait_drained();
    loads_running = 1'b0;
    store_registers(16, 16);
    wait_drained();
  endtask

  // ==========================================================================
  // Test: backpressure
  // ==========================================================================

  // "TERN" across lane boundaries inside each beat and across beat boundaries
  task automatic straddle_register(int target);
    beat_t data [BEATS];
    int    lane;
    for (int b = 0; b < BEATS; b++) begin
      data[b] = random_beat(0);
      for (int j = 0; j < BEAT_BYTES; j++) begin
        data[b][8*j +: 8] = 8'h2E + 8'(data[b][8*j +: 2]);
      end
      lane = random_below(7);
      data[b][8*(32*lane + 30) +: 16] = {"E", "T"};
      data[b][8*(32*lane + 32) +: 16] = {"N", "R"};
      data[b][8*254 +: 16] = {"e", "t"};
      data[b][0 +: 16]     = {"n", "r"};
    end
    push_register(target, data);
  endtask

  task automatic drop_at(int unsigned tag, int position);
    drop_tag      = tag;
    drop_position = position;
    drop_done     = 1'b0;
    ready_mode    = READY_DROP;
  endtask

  task automatic test_backpressure();
    localparam int STRADDLE = 3;
    int unsigned tag;
    logic        delimit;

    initialize(tern_table());
    preload(1);
    straddle_register(STRADDLE);
    wait_drained();

    loads_excluded = 32'h1 << STRADDLE;
    loads_percent  = 100;
    loads_mode     = 1;
    loads_running  = 1'b1;

    // One cycle low at each beat position of a straddling MATCH
    for (int p = 0; p < BEATS; p++) begin
      tag     = next_tag;
      delimit = chance(50);
      push_op(make_op(MATCH, STRADDLE, 0, BEATS, 1'b0, 8'b11_10_01_00, delimit));
      drop_at(tag, p);
      wait_drained();
      tag = next_tag;
      push_op(make_op(MATCH, STRADDLE, 4, 4, 1'b0, 8'b11_10_01_00, 1'b0));
      push_op(make_op(MATCH, STRADDLE, 0, 4, 1'b1, 8'b11_10_01_00, 1'b0));
      push_op(make_op(FIND, STRADDLE, 3, 2, 1'b1, 8'b11_10_01_00, 1'b1));
      push_op(make_op(MATCH, STRADDLE, 5, BEATS, 1'b1, 8'b11_10_01_00, 1'b0));
      drop_at(tag + 3, p);
      wait_drained();
    end

    // Long stalls while operations and loads go on
    ready_mode = READY_RANDOM;
    for (int phase = 0; phase < 6; phase++) begin
      for (int i = 0; i < 10; i++) begin
        push_random_op();
      end
      ready_percent = 0;
      wait_cycles(30 + random_below(40));
      ready_percent = 100;
      wait_cycles(1 + random_below(6));
    end
    wait_drained();

    // Random toggling
    for (int phase = 0; phase < 4; phase++) begin
      ready_percent = 20 + random_below(70);
      for (int i = 0; i < 12; i++) begin
        push_random_op();
      end
      wait_cycles(60);
    end
    ready_percent = 50;
    wait_drained();
    ready_mode    = READY_HIGH;
    loads_running = 1'b0;
    wait_drained();
  endtask

  // ==========================================================================
  // Test: load and read offsets
  // ==========================================================================

  task automatic expect_accepted(int unsigned tag, int unsigned edge_number);
    if (!accept_edge_of.exists(tag)) begin
      fail($sformatf("operation %0d was not accepted", tag));
    end else if (accept_edge_of[tag] != edge_number) begin
      fail($sformatf("operation %0d was accepted at edge %0d, not %0d into an idle unit",
                     tag, accept_edge_of[tag], edge_number));
    end
  endtask

  // One read and one load at a given offset from the operation's acceptance
  task automatic offset_case(op_t op, int target, int beat, int offset);
    int unsigned start;
    int unsigned tag;
    wait_drained();
    wait_cycles(4);
    start = next_edge() + 6;
    tag   = next_tag;
    push_op(op, start);
    push_load(target, beat, random_beat(1), start + offset);
    wait_drained();
    expect_accepted(tag, start);
  endtask

  task automatic test_offsets();
    int          target;
    int          beat;
    int          other;
    int unsigned tag;
    int unsigned start;
    beat_t       data [BEATS];

    initialize(tern_table());
    preload(1);

    // Into an empty unit with no loads: first result beat after edge 10
    for (int kind = 0; kind < 3; kind++) begin
      wait_drained();
      tag = next_tag;
      push_op(make_op(2'(kind), 2 + kind, kind, BEATS, 1'b0, 8'b11_10_01_00, 1'b1));
      wait_drained();
      if (!latency_of.exists(tag) || latency_of[tag] != 10) begin
        fail($sformatf("%s into an empty unit: first result beat %0d cycles after acceptance, not 10",
                       kind_name(2'(kind)), latency_of.exists(tag) ? latency_of[tag] : -1));
      end
    end

    // The queue takes four operations in four cycles
    wait_drained();
    start = next_edge() + 4;
    tag   = next_tag;
    for (int i = 0; i < 4; i++) begin
      push_op(make_op(2'(i), 4 + i, i, BEATS, 1'b0, 8'b11_10_01_00, 1'b0), start);
    end
    wait_drained();
    for (int i = 0; i < 4; i++) begin
      expect_accepted(tag + i, start + i);
    end

    // Write buffer drain order: loads on bank 0 fill both slots, and the last
    // read waits for the older entry, which drains first. Its first result
    // beat comes 12 cycles after acceptance (11 or 13 when the younger entry
    // drains first).
    wait_drained();
    wait_cycles(4);
    start = next_edge() + 6;
    tag   = next_tag;
    push_op(make_op(STORE, 24, 0, 1, 1'b0, 8'h00, 1'b0), start);
    push_op(make_op(STORE, 24, 4, 2, 1'b0, 8'h00, 1'b0), start + 1);
    push_op(make_op(STORE, 28, 0, 1, 1'b0, 8'h00, 1'b0), start + 2);
    push_op(make_op(STORE, 26, 2, 1, 1'b0, 8'h00, 1'b0), start + 3);
    push_load(25, 3, random_beat(1), start);
    push_load(26, 2, random_beat(1), start + 1);
    push_load(27, 1, random_beat(1), start + 3);
    wait_drained();
    for (int i = 0; i < 4; i++) begin
      expect_accepted(tag + i, start + i);
    end
    if (!latency_of.exists(tag + 3) || latency_of[tag + 3] != 12) begin
      fail($sformatf("read behind two buffered loads: first result beat %0d cycles after acceptance, not 12",
                     latency_of.exists(tag + 3) ? latency_of[tag + 3] : -1));
    end

    for (int offset = -3; offset <= 3; offset++) begin
      target = 8 + offset + 3;
      beat = (offset + 3) % BEATS;

      // Same register and beat
      offset_case(make_op(STORE, target, beat, 1, 1'b0, 8'h00, 1'b0), target, beat, offset);
      offset_case(make_op(CLASSIFY, target, beat, 1, 1'b0, 8'h00, 1'b0), target, beat, offset);
      offset_case(make_op(STORE, target, beat - 3, BEATS, 1'b0, 8'h00, 1'b0),
                  target, beat, offset);
      offset_case(make_op(CLASSIFY, target, beat + 1, BEATS, 1'b0, 8'h00, 1'b0),
                  target, beat, offset);
      push_op(make_op(MATCH, target, 0, BEATS, 1'b0, 8'b11_10_01_00, 1'b1));

      // Same bank, other register
      other = (target + 4) % REGISTERS;
      offset_case(make_op(MATCH, target, beat, 1, 1'b0, 8'b11_10_01_00, 1'b0),
                  other, beat, offset);
      other = (target + 1) % REGISTERS;
      offset_case(make_op(MATCH, target, beat, BEATS, 1'b1, 8'b11_10_01_00, 1'b1),
                  other, (beat + 7) % BEATS, offset);
      offset_case(make_op(FIND, target, beat, 3, 1'b0, 8'b11_10_01_00, 1'b0),
                  other, (beat + 1) % BEATS, offset);
    end

    // A late load is not seen; the next operation sees it
    offset_case(make_op(STORE, 20, 2, 1, 1'b0, 8'h00, 1'b0), 20, 2, 14);
    push_op(make_op(STORE, 20, 2, 1, 1'b0, 8'h00, 1'b0));
    wait_drained();

    // Reload of a register with different data
    for (int b = 0; b < BEATS; b++) begin
      data[b] = random_beat(1);
    end
    push_register(21, data);
    wait_loads();
    push_op(make_op(STORE, 21, 0, BEATS, 1'b0, 8'h00, 1'b0));
    push_op(make_op(MATCH, 21, 0, BEATS, 1'b0, 8'b11_10_01_00, 1'b1));
    wait_drained();
    for (int b = 0; b < BEATS; b++) begin
      data[b] = ~data[b];
    end
    push_register(21, data);
    wait_loads();
    push_op(make_op(STORE, 21, 0, BEATS, 1'b0, 8'h00, 1'b0));
    push_op(make_op(MATCH, 21, 0, BEATS, 1'b0, 8'b11_10_01_00, 1'b1));
    push_op(make_op(CLASSIFY, 21, 0, BEATS, 1'b0, 8'h00, 1'b0));
    wait_drained();
  endtask

  // ==========================================================================
  // Test: table updates
  // ==========================================================================

  bit ops_running = 1'b0;

  task automatic op_stream_step();
    int  target;
    op_t op;
    if (ops_running && issue_queue.size() < 2) begin
      target = random_below(REGISTERS);
      op     = random_op(target, 1'b1);
      if (op_kind(op) == STORE) begin
        op[1:0] = CLASSIFY;
      end
      push_op(op);
    end
  endtask

  task automatic test_ring();
    logic [7:0] value;

    initialize(random_table());
    preload(0);
    loads_percent = 60;
    loads_running = 1'b1;
    ops_running   = 1'b1;
    wait_cycles(20);

    // Update while operations run back to back
    send_table(random_table());
    wait_ring_idle();
    wait_ring_cycles(25);

    // Update held while the chain shifts on
    send_table(random_table(), 1'b0);
    push_ring(1'b1, 1'b1, 8'(random32()));
    for (int n = 0; n < 10; n++) begin
      push_ring(1'b1, 1'b0, 8'(random32()));
    end
    wait_ring_idle();
    wait_ring_cycles(25);

    // Two updates in quick succession: the last wins
    send_table(random_table(), 1'b0);
    value = 8'(random32());
    push_ring(1'b1, 1'b1, value);
    push_ring(1'b0, 1'b1, 8'h00);
    wait_ring_idle();
    wait_ring_cycles(25);
    send_table(random_table());
    push_ring(1'b1, 1'b0, 8'(random32()));
    push_ring(1'b1, 1'b0, 8'(random32()));
    push_ring(1'b0, 1'b1, 8'h00);
    wait_ring_idle();
    wait_ring_cycles(25);

    ops_running = 1'b0;
    wait_drained();
    loads_running = 1'b0;
    wait_drained();
  endtask

  // ==========================================================================
  // Test: one-beat records
  // ==========================================================================

  localparam logic [7:0]  TERN_STEPS    = 8'b11_10_01_00;
  localparam logic [31:0] TERN_WORD     = "TERN";
  localparam int          RECORDS_AHEAD = 8;
  localparam int          STRADDLES     = 6;
  localparam int          NEAR_MISSES   = 4;

  int          records_loaded;
  int unsigned records_accepted_base;

  task automatic start_records();
    records_loaded        = 0;
    records_accepted_base = accept_edge_of.num();
  endtask

  // Load, then a one-beat operation on it
  // A beat is loaded again only 256 records later, so no load meets a read.
  task automatic push_record(beat_t data, logic [1:0] kind, logic continue_scan,
                             logic delimit);
    int target;
    int beat;
    do begin
      @(negedge core_clk);
    end while (records_loaded - int'(accept_edge_of.num() - records_accepted_base) >=
               RECORDS_AHEAD);
    target = records_loaded % REGISTERS;
    beat   = (records_loaded / REGISTERS) % BEATS;
    push_load(target, beat, data, next_edge());
    push_op(make_op(kind, target, beat, 1, continue_scan, TERN_STEPS, delimit),
            next_edge() + 1);
    records_loaded++;
  endtask

  // Filler without class 3 bytes
  function automatic beat_t sweep_filler();
    beat_t data;
    data = random_beat(1);
    for (int j = 0; j < BEAT_BYTES; j++) begin
      if (data[8*j +: 8] inside {"N", "n"}) begin
        data[8*j +: 8] = ".";
      end
    end
    return data;
  endfunction

  // Pattern ending at byte last, clipped to the beat
  function automatic beat_t place_tern(beat_t data, int last, int broken,
                                       logic [3:0] letter_case);
    beat_t      result;
    logic [7:0] letter;
    int         position;
    result = data;
    for (int t = 0; t < 4; t++) begin
      position = last - 3 + t;
      letter   = TERN_WORD[8*(3-t) +: 8] | {2'b00, letter_case[t], 5'b00000};
      if (t == broken) begin
        letter = 8'h0A;
      end
      if (position >= 0 && position < BEAT_BYTES) begin
        result[8*position +: 8] = letter;
      end
    end
    return result;
  endfunction

  // Stimulus guard
  task automatic expect_first_match(beat_t data, logic [3:0] start, int position);
    logic [3:0] state;
    logic       found;
    logic [7:0] first_byte;
    state = start;
    void'(scan_beat(data, tern_table(), TERN_STEPS, 1'b1, state, found,
                    first_byte));
    if (!found || int'(first_byte) != position) begin
      fail($sformatf("bench: sweep beat has no first full match at byte %0d",
                     position));
    end
  endtask

  // Full match at every byte of a beat
  task automatic sweep_positions(logic [1:0] kind);
    beat_t      lead_in;
    beat_t      data;
    logic [3:0] lead_case;
    logic [3:0] letter_case;
    logic [3:0] later_case;
    logic [3:0] state;
    logic       found;
    logic [7:0] first_byte;
    int         later;
    logic       continue_scan;
    logic       delimit;

    for (int i = 0; i < BEAT_BYTES; i++) begin
      lead_in       = sweep_filler();
      data          = sweep_filler();
      lead_case     = 4'(random32());
      letter_case   = 4'(random32());
      later_case    = 4'(random32());
      later         = random_below(BEAT_BYTES);
      continue_scan = chance(50);
      delimit       = chance(50);

      // A match ending at byte 0 to 2 starts in the tail of a lead-in FIND and
      // reaches the beat through the running state.
      state = STATE_Q0;
      if (i < 3) begin
        lead_in = place_tern(lead_in, BEAT_BYTES + i, -1, lead_case);
        void'(scan_beat(lead_in, tern_table(), TERN_STEPS, 1'b1, state, found,
                        first_byte));
        push_record(lead_in, FIND, continue_scan, delimit);
        continue_scan = 1'b1;
      end

      data = place_tern(data, i, -1, letter_case);

      // Later match for FIND
      if (kind == FIND && i + 4 < BEAT_BYTES) begin
        data = place_tern(data, i + 4 + later % (BEAT_BYTES - i - 4), -1,
                          later_case);
      end
      expect_first_match(data, state, i);
      push_record(data, kind, continue_scan, delimit);
    end
  endtask

  // Pattern bytes before boundary b of beat m
  function automatic int straddle_split(int m, int b);
    return 1 + (m + b) % 3;
  endfunction

  // Broken pattern letter, or -1
  function automatic int straddle_broken(int m, int b);
    if (m < STRADDLES) begin
      return -1;
    end
    return (m + b) % 4;
  endfunction

  // Matches across every lane boundary, then near misses
  task automatic sweep_straddles();
    beat_t      data;
    logic [3:0] letter_case;
    logic       delimit;
    int         owner;
    int         b;
    logic [1:0] kind;
    logic       continue_scan;

    for (int m = -1; m < STRADDLES + NEAR_MISSES; m++) begin
      data        = sweep_filler();
      letter_case = 4'(random32());
      delimit     = chance(50);

      // Boundary 8 is boundary 0 of the next beat, whose pattern starts here
      for (int boundary = 0; boundary <= 8; boundary++) begin
        owner = m + boundary / 8;
        b     = boundary % 8;
        if (owner >= 0) begin
          data = place_tern(data, 32 * boundary + 3 - straddle_split(owner, b),
                            straddle_broken(owner, b), letter_case);
        end
      end

      kind          = MATCH;
      continue_scan = 1'b1;
      if (m < 0 || (m < STRADDLES && m % 2 == 1)) begin
        kind          = FIND;
        continue_scan = 1'b0;
      end
      push_record(data, kind, continue_scan, delimit);
    end
  endtask

  task automatic test_records();
    localparam int RECORDS = 128;
    beat_t      data;
    logic [1:0] kind;

    initialize(tern_table());
    start_measure();
    start_records();
    for (int n = 0; n < RECORDS; n++) begin
      data = random_beat(1);
      kind = (n % 3 == 0) ? MATCH : (n % 3 == 1) ? CLASSIFY : STORE;
      push_record(data, kind, n % 6 == 0, 1'b1);
    end
    wait_drained();
    $display("FIGURE records_beats_per_cycle %0.3f", measured_rate(RECORDS));
    measuring = 1'b0;

    // Position and straddle sweeps
    sweep_positions(MATCH);
    sweep_positions(FIND);
    sweep_straddles();
    wait_drained();
  endtask

  // ==========================================================================
  // Test: loads and reads on rotating banks
  // ==========================================================================

  bit collide_loads = 1'b0;

  task automatic collide_load_step();
    int unsigned position;
    beat_t       data;
    if (collide_loads && load_queue.size() == 0) begin
      position = next_edge();
      data     = random_beat(1);
      push_load(4 * ((position / BEATS) % 4), position % BEATS, data, position);
    end
  endtask

  task automatic test_collide();
    localparam int OPERATIONS = 16;
    logic continue_scan;

    initialize(tern_table());
    preload(1);
    collide_loads = 1'b1;
    wait_cycles(20);

    start_measure();
    for (int i = 0; i < OPERATIONS; i++) begin
      continue_scan = chance(50);
      push_op(make_op(MATCH, 16 + i % 4, 0, BEATS, continue_scan, 8'b11_10_01_00,
                      1'b1));
    end
    while (issue_queue.size() > 0 || fifo_count > 0) begin
      @(negedge core_clk);
    end
    measuring = 1'b0;
    $display("FIGURE collide_beats_per_cycle %0.3f", measured_rate(measure_transfers));
    if (measured_rate(measure_transfers) < 1.0) begin
      fail("reads slowed down under loads on rotating banks");
    end

    // Reads of the beats being loaded: the order is free
    for (int i = 0; i < 8; i++) begin
      push_op(make_op(i % 2 ? CLASSIFY : STORE, 4 * (i % 4), i, BEATS, 1'b0,
                      8'h00, 1'b0));
    end
    while (issue_queue.size() > 0 || fifo_count > 0) begin
      @(negedge core_clk);
    end
    collide_loads = 1'b0;
    wait_drained();
  endtask

  // ==========================================================================
  // Test: random mix
  // ==========================================================================

  task automatic test_random();
    int cycles;

    random_reserved = 1'b1;
    junk_inputs     = 1'b1;
    initialize(random_table());
    preload(random_below(2));

    loads_percent = 50;
    loads_mode    = 1;
    loads_running = 1'b1;
    ready_mode    = READY_RANDOM;
    ready_percent = 80;

    for (int phase = 0; phase < 10; phase++) begin
      ready_percent = 100;
      if (!chance(30)) begin
        ready_percent = 10 + random_below(90);
      end
      loads_percent = random_below(100);
      cycles        = 150 + random_below(150);
      for (int c = 0; c < cycles; c++) begin
        @(negedge core_clk);
        if (issue_queue.size() < 3) begin
          if (chance(60)) begin
            push_random_op();
          end
        end
      end
      case (random_below(4))
        0: begin
          send_table(random_table());
        end
        1: begin
          send_table(random_table(), 1'b0);
          push_ring(1'b1, 1'b1, 8'(random32()));
          push_ring(1'b0, 1'b1, 8'h00);
        end
        2: begin
          // Core reset once nothing waits to issue
          while (issue_queue.size() > 0) begin
            @(negedge core_clk);
          end
          core_reset_request = 1'b0;
          wait_cycles(4 + random_below(20));
          core_reset_request = 1'b1;
          for (int i = 0; i < REGISTERS * BEATS; i++) begin
            if (!beat_certain(i / BEATS, i % BEATS)) begin
              push_load(i / BEATS, i % BEATS, random_beat(1));
            end
          end
          wait_issue_ready();
        end
        default: begin
          ring_reset_request = 1'b0;
          wait_ring_cycles(3 + random_below(4));
          ring_reset_request = 1'b1;
          send_table(random_table());
        end
      endcase
    end

    ready_mode = READY_HIGH;
    wait_ring_idle();
    wait_drained();
    loads_running = 1'b0;
    wait_drained();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = xorshift(xorshift(64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed}));

    case (test_name)
      "workload":     test_workload();
      "resets":       test_resets();
      "backpressure": test_backpressure();
      "offsets":      test_offsets();
      "ring":         test_ring();
      "records":      test_records();
      "collide":      test_collide();
      "random":       test_random();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    wait_drained();
    $display("checked %0d operations, %0d result beats, %0d matches",
             operations_checked, beats_checked, matches_checked);
    if (operations_checked == 0) begin
      fail("no operation was checked");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000.0;
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
