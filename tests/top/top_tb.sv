// ============================================================================
// top_tb.sv -- development bench of the string-match unit top level
// ============================================================================

`timescale 1ps / 1ps

module top_tb;

  import smu_pkg::*;

  localparam int CORE_HALF_PS = 468;
  localparam int RING_HALF_PS = 5000;
  localparam int DRIVE_PS     = 20;

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  logic                   core_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   issue_valid = 1'b0;
  logic [OP_BITS-1:0]     issue_op = '0;
  logic                   issue_ready;
  logic                   load_valid = 1'b0;
  logic [4:0]             load_reg = '0;
  logic [2:0]             load_beat = '0;
  logic [BEAT_BITS-1:0]   load_data = '0;
  logic                   result_valid;
  logic [BEAT_BITS-1:0]   result_data;
  logic                   result_ready = 1'b0;
  logic                   match_valid;
  logic [15:0]            match_index;
  logic                   ring_clk = 1'b0;
  logic                   ring_rst_n = 1'b0;
  logic [7:0]             ring_in = '0;
  logic                   ring_shift = 1'b0;
  logic                   ring_update = 1'b0;
  logic [7:0]             ring_out;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  string_match_unit dut (.*);

  always #(CORE_HALF_PS) core_clk = ~core_clk;

  initial begin
    #3300;
    forever #(RING_HALF_PS) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Reference
  // ==========================================================================

  typedef logic [7:0] table_t [TABLE_BYTES];

  class op_record;
    logic [OP_BITS-1:0]   word;
    int                   number;
    int                   accept_cycle;
    logic [BEAT_BITS-1:0] data [BEATS];
    logic [BEAT_BITS-1:0] expect_beat [2][BEATS];
    logic [15:0]          expect_index [2];
    logic [3:0]           running_out [2];
    bit                   possible [2];
    bit                   evaluated;
    int                   beats_seen;
    bit                   match_seen;
    bit                   into_empty;
  endclass

  function automatic logic [1:0] field_kind(logic [OP_BITS-1:0] word);
    return word[OP_KIND_LSB +: 2];
  endfunction

  function automatic logic [4:0] class_bits(logic [7:0] x, table_t tbl);
    logic [4:0] bits;
    for (int k = 0; k < 4; k++) begin
      bits[k] = ((x >= tbl[4*k]) && (x <= tbl[4*k+1])) || ((x >= tbl[4*k+2]) && (x <= tbl[4*k+3]));
    end
    bits[4] = x == tbl[16];
    return bits;
  endfunction

  function automatic void evaluate(op_record op, int choice, table_t tbl, logic [3:0] running_in);
    logic [1:0] kind;
    logic [4:0] cls;
    logic [3:0] state;
    logic [3:0] next;
    logic [3:0] step;
    logic [7:0] x;
    logic [7:0] y;
    logic       d;
    logic       full;
    int         beat;
    logic [7:0] steps;

    kind  = field_kind(op.word);
    steps = op.word[OP_STEPS_LSB +: 8];
    state = op.word[OP_CONTINUE] ? running_in : 4'b0001;
    op.expect_index[choice] = 16'hFFFF;
    for (int k = 0; k <= int'(op.word[OP_COUNT_LSB +: 3]); k++) begin
      beat = (int'(op.word[OP_FIRST_LSB +: 3]) + k) % BEATS;
      for (int j = 0; j < BEAT_BITS / 8; j++) begin
        x   = op.data[beat][8*j +: 8];
        cls = class_bits(x, tbl);
        if (kind == KIND_STORE) begin
          y = x;
        end else if (kind == KIND_CLASSIFY) begin
          y = {3'b000, cls};
        end else begin
          for (int s = 0; s < 4; s++) begin
            step[s] = cls[{1'b0, steps[2*s +: 2]}];
          end
          d    = op.word[OP_DELIMIT] & cls[4];
          full = state[3] & step[3] & ~d;
          next = d ? 4'b0001 : {state[2] & step[2], state[1] & step[1], state[0] & step[0], 1'b1};
          y    = {3'b000, full, next};
          if (full && op.expect_index[choice] == 16'hFFFF) begin
            op.expect_index[choice] = 16'(256 * beat + j);
          end
          state = next;
        end
        op.expect_beat[choice][k][8*j +: 8] = y;
      end
    end
    op.running_out[choice] = (kind == KIND_MATCH || kind == KIND_FIND) ? state : running_in;
  endfunction

  // ==========================================================================
  // Model state
  // ==========================================================================

  logic [BEAT_BITS-1:0] regfile [REGS][BEATS];
  table_t               table_now;
  table_t               table_next;
  bit                   table_pending;
  logic [3:0]           running;
  op_record             ops [$];
  int                   next_number;
  int                   errors;
  int                   cycle;
  int                   sync_low [2];
  bit                   core_in_reset;
  bit                   core_reset_acted;

  // Stimulus
  logic [OP_BITS-1:0]   op_stream [$];
  logic [BEAT_BITS+8:0] load_stream [$];
  int                   ready_mode;
  int                   ready_percent;

  // Figures of the current phase
  int                   result_beats;
  int                   first_result_cycle;
  int                   last_result_cycle;
  int                   worst_latency;
  int                   match_count;

  task automatic fail(string what);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, what);
    if (errors > 40) begin
      $finish;
    end
  endtask

  // Evaluate on first sight, with both tables while an update is pending
  task automatic resolve(op_record op);
    if (!op.evaluated) begin
      op.evaluated   = 1'b1;
      op.possible[0] = 1'b1;
      op.possible[1] = table_pending;
      evaluate(op, 0, table_now, running);
      if (table_pending) begin
        evaluate(op, 1, table_next, running);
      end
    end
  endtask

  task automatic settle(op_record op);
    if (op.possible[1] && !op.possible[0]) begin
      table_now     = table_next;
      table_pending = 1'b0;
    end
  endtask

  function automatic op_record find_op(bit want_results);
    foreach (ops[i]) begin
      logic [1:0] kind = field_kind(ops[i].word);
      if (want_results && kind != KIND_FIND && ops[i].beats_seen <= int'(ops[i].word[OP_COUNT_LSB +: 3])) begin
        return ops[i];
      end
      if (!want_results && (kind == KIND_MATCH || kind == KIND_FIND) && !ops[i].match_seen) begin
        return ops[i];
      end
    end
    return null;
  endfunction

  task automatic retire();
    while (ops.size() > 0) begin
      logic [1:0] kind = field_kind(ops[0].word);
      bit results_done = kind == KIND_FIND || ops[0].beats_seen > int'(ops[0].word[OP_COUNT_LSB +: 3]);
      bit match_done   = !(kind == KIND_MATCH || kind == KIND_FIND) || ops[0].match_seen;
      if (!(results_done && match_done)) begin
        break;
      end
      void'(ops.pop_front());
    end
  endtask

  // ==========================================================================
  // Monitor (mid-cycle) and driver (after the edge)
  // ==========================================================================

  bit accepted;

  always begin
    @(negedge core_clk);
    cycle++;

    // The ports are low from the edge at which the domain enters reset
    // (interface datasheet, sections 8 and 8.1); the synchronized reset
    // clears the unit at the edge after it
    if (core_in_reset && (issue_ready || result_valid || match_valid)) begin
      fail($sformatf("issue_ready %b, result_valid %b, match_valid %b in reset",
                     issue_ready, result_valid, match_valid));
    end
    if (core_reset_acted) begin
      ops.delete();
      running = 4'b0001;
    end

    // Issue
    accepted = issue_valid && issue_ready;
    if (accepted) begin
      automatic op_record op = new();
      op.word         = issue_op;
      op.number       = next_number++;
      op.accept_cycle = cycle;
      op.into_empty   = ops.size() == 0;
      for (int b = 0; b < BEATS; b++) begin
        op.data[b] = regfile[issue_op[OP_REG_LSB +: 5]][b];
      end
      ops.push_back(op);
    end

    // Load
    if (load_valid && !core_in_reset) begin
      regfile[load_reg][load_beat] = load_data;
    end

    // Result beat
    if (result_valid && result_ready) begin
      automatic op_record op = find_op(1'b1);
      if (op == null) begin
        fail("result beat without an operation");
      end else begin
        resolve(op);
        for (int c = 0; c < 2; c++) begin
          if (op.possible[c] && result_data !== op.expect_beat[c][op.beats_seen]) begin
            op.possible[c] = 1'b0;
          end
        end
        if (!op.possible[0] && !op.possible[1]) begin
          fail($sformatf("result beat %0d of operation %0d (%h) differs", op.beats_seen, op.number, op.word[22:0]));
          for (int j = 0; j < BEAT_BITS / 8; j++) begin
            if (result_data[8*j +: 8] !== op.expect_beat[0][op.beats_seen][8*j +: 8]) begin
              $display("  byte %0d: %h, expected %h", j, result_data[8*j +: 8], op.expect_beat[0][op.beats_seen][8*j +: 8]);
              break;
            end
          end
        end
        if (op.beats_seen == 0 && op.into_empty) begin
          worst_latency = (cycle - op.accept_cycle - 1 > worst_latency) ? cycle - op.accept_cycle - 1 : worst_latency;
        end
        op.beats_seen++;
        settle(op);
        if (first_result_cycle < 0) begin
          first_result_cycle = cycle;
        end
        last_result_cycle = cycle;
        result_beats++;
      end
    end

    // First-match index
    if (match_valid) begin
      automatic op_record op = find_op(1'b0);
      if (op == null) begin
        fail("match_valid without an operation");
      end else begin
        resolve(op);
        for (int c = 0; c < 2; c++) begin
          if (op.possible[c] && match_index !== op.expect_index[c]) begin
            op.possible[c] = 1'b0;
          end
        end
        if (!op.possible[0] && !op.possible[1]) begin
          fail($sformatf("match_index %h of operation %0d (%h), expected %h", match_index, op.number, op.word[22:0], op.expect_index[0]));
        end
        op.match_seen = 1'b1;
        running = op.running_out[op.possible[0] ? 0 : 1];
        settle(op);
        match_count++;
      end
    end

    retire();

    // Result link holds while not ready
    begin : hold_check
      static logic                 held_valid = 1'b0;
      static logic [BEAT_BITS-1:0] held_data;
      if (held_valid && !core_in_reset && (!result_valid || result_data !== held_data)) begin
        fail("result_valid or result_data changed while result_ready was low");
      end
      held_valid = result_valid && !result_ready;
      held_data  = result_data;
    end

    @(posedge core_clk);

    // Reset synchronizer of the model: second edge sampled low
    core_reset_acted = core_in_reset;
    sync_low[1]      = sync_low[0];
    sync_low[0]      = int'(!core_rst_n);
    core_in_reset    = sync_low[1] != 0;

    #(DRIVE_PS);

    if (accepted) begin
      void'(op_stream.pop_front());
    end
    issue_valid = op_stream.size() > 0;
    issue_op    = issue_valid ? op_stream[0] : OP_BITS'($urandom());

    if (load_stream.size() > 0) begin
      automatic logic [BEAT_BITS+8:0] entry = load_stream.pop_front();
      {load_valid, load_reg, load_beat, load_data} = entry;
    end else begin
      load_valid = 1'b0;
    end

    case (ready_mode)
      0: result_ready = 1'b1;
      1: result_ready = ($urandom_range(99) < ready_percent);
      default: result_ready = 1'b0;
    endcase
  end

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  function automatic logic [OP_BITS-1:0] make_op(logic [1:0] kind, int rnum, int first, int count,
                                                bit cont, logic [7:0] steps, bit delimit);
    logic [OP_BITS-1:0] word;
    word = {$urandom(), $urandom(), $urandom()};
    word[OP_KIND_LSB +: 2]   = kind;
    word[OP_REG_LSB +: 5]    = 5'(rnum);
    word[OP_FIRST_LSB +: 3]  = 3'(first);
    word[OP_COUNT_LSB +: 3]  = 3'(count);
    word[OP_CONTINUE]        = cont;
    word[OP_STEPS_LSB +: 8]  = steps;
    word[OP_DELIMIT]         = delimit;
    return word;
  endfunction

  function automatic logic [BEAT_BITS-1:0] text_beat();
    logic [BEAT_BITS-1:0] beat;
    string alphabet = "GET /a.ida?x=PATTERNS 09zZ\n;";
    for (int j = 0; j < BEAT_BITS / 8; j++) begin
      beat[8*j +: 8] = ($urandom_range(9) == 0) ? 8'($urandom()) : alphabet[$urandom_range(alphabet.len() - 1)];
    end
    return beat;
  endfunction

  function automatic logic [BEAT_BITS+8:0] load_entry(int rnum, int beat, logic [BEAT_BITS-1:0] data);
    return {1'b1, 5'(rnum), 3'(beat), data};
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic drain();
    int idle = 0;
    while (idle < 30) begin
      @(posedge core_clk);
      idle = (op_stream.size() == 0 && load_stream.size() == 0 && ops.size() == 0) ? idle + 1 : 0;
    end
  endtask

  task automatic start_phase(string name);
    $display("phase %s at cycle %0d", name, cycle);
    result_beats       = 0;
    first_result_cycle = -1;
    last_result_cycle  = 0;
    worst_latency      = 0;
    match_count        = 0;
  endtask

  task automatic end_phase(string name, real min_rate, int max_latency);
    real rate;
    drain();
    rate = (result_beats > 0) ? real'(result_beats) / real'(last_result_cycle - first_result_cycle + 1) : 0.0;
    $display("phase %s: %0d beats, %0.3f beats per cycle, worst latency %0d, %0d match cycles",
             name, result_beats, rate, worst_latency, match_count);
    if (rate < min_rate) begin
      fail($sformatf("phase %s rate %0.3f below %0.3f", name, rate, min_rate));
    end
    if (worst_latency > max_latency) begin
      fail($sformatf("phase %s latency %0d above %0d", name, worst_latency, max_latency));
    end
  endtask

  // Ring: shift the table in, then copy it
  task automatic ring_load(table_t tbl);
    for (int n = 0; n < TABLE_BYTES; n++) begin
      @(negedge ring_clk);
      ring_in    = tbl[n];
      ring_shift = 1'b1;
    end
    @(negedge ring_clk);
    ring_shift  = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  function automatic table_t make_table(int variant);
    table_t tbl;
    if (variant == 0) begin
      tbl = '{8'h61, 8'h7A, 8'h41, 8'h5A,
              8'h30, 8'h39, 8'h2E, 8'h2E,
              8'h2E, 8'h2E, 8'h3F, 8'h3F,
              8'h20, 8'h20, 8'h0A, 8'h0A,
              8'h3B};
    end else begin
      tbl = '{8'h41, 8'h5A, 8'h30, 8'h39,
              8'h61, 8'h69, 8'h7A, 8'h41,
              8'h3D, 8'h3D, 8'h2F, 8'h2F,
              8'h00, 8'h2F, 8'h50, 8'h54,
              8'h20};
    end
    return tbl;
  endfunction

  function automatic logic [OP_BITS-1:0] random_op(int rnum_base, bit allow_find, bit allow_continue);
    logic [1:0] kind;
    kind = 2'($urandom_range(allow_find ? 3 : 2));
    return make_op(kind, rnum_base + $urandom_range(7), $urandom_range(7), $urandom_range(7),
                   allow_continue ? 1'($urandom()) : 1'b0, 8'($urandom()), 1'($urandom()));
  endfunction

  // ==========================================================================
  // Reset cases
  // ==========================================================================

  localparam int PERM_REG  = 31;
  localparam int PERM_BEAT = 5;

  logic [BEAT_BITS-1:0] perm_data;

  // Drive the core reset pin just after a core_clk edge. With the pin driven
  // after edge e, it is sampled at e+1 and e+2, and the domain enters (or
  // leaves) reset at e+2 (interface datasheet, section 8).
  task automatic drive_core_reset(logic level);
    @(posedge core_clk);
    #(DRIVE_PS);
    core_rst_n = level;
  endtask

  // Offer one operation to the idle unit; returns at the edge that accepts it
  task automatic issue_now(logic [OP_BITS-1:0] word, string name);
    @(negedge core_clk);
    op_stream.push_back(word);
    @(posedge core_clk);
    @(negedge core_clk);
    if (!(issue_valid && issue_ready)) begin
      fail($sformatf("%s: operation not accepted at the first edge it was offered at, check not made", name));
    end
    @(posedge core_clk);
  endtask

  // A permutation of the bytes 0 to 255: its CLASSIFY shows the whole table
  function automatic logic [BEAT_BITS-1:0] permutation_beat();
    logic [7:0] bytes [BEAT_BITS / 8];
    logic [7:0] swap;
    logic [BEAT_BITS-1:0] beat;
    int i;
    for (int j = 0; j < BEAT_BITS / 8; j++) begin
      bytes[j] = 8'(j);
    end
    for (int j = BEAT_BITS / 8 - 1; j > 0; j--) begin
      i        = $urandom_range(j);
      swap     = bytes[i];
      bytes[i] = bytes[j];
      bytes[j] = swap;
    end
    for (int j = 0; j < BEAT_BITS / 8; j++) begin
      beat[8*j +: 8] = bytes[j];
    end
    return beat;
  endfunction

  function automatic logic [BEAT_BITS-1:0] classify_beat(logic [BEAT_BITS-1:0] beat, table_t tbl);
    logic [BEAT_BITS-1:0] out;
    for (int j = 0; j < BEAT_BITS / 8; j++) begin
      out[8*j +: 8] = {3'b000, class_bits(beat[8*j +: 8], tbl)};
    end
    return out;
  endfunction

  // True when a CLASSIFY of the permutation beat tells the table from every
  // one in the list
  function automatic bit distinct_table(table_t tbl, table_t list [$]);
    foreach (list[i]) begin
      if (classify_beat(perm_data, tbl) === classify_beat(perm_data, list[i])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // A random table that a CLASSIFY tells from the ones in the list
  function automatic table_t fresh_table(table_t list [$]);
    table_t tbl;
    do begin
      for (int n = 0; n < TABLE_BYTES; n++) begin
        tbl[n] = 8'($urandom());
      end
    end while (!distinct_table(tbl, list));
    return tbl;
  endfunction

  // The table in the chain after two more shifts of x and y
  function automatic table_t shifted_table(table_t tbl, logic [7:0] x, logic [7:0] y);
    table_t out;
    for (int n = 0; n < TABLE_BYTES - 2; n++) begin
      out[n] = tbl[n + 2];
    end
    out[TABLE_BYTES - 2] = x;
    out[TABLE_BYTES - 1] = y;
    return out;
  endfunction

  // Ring: two more shifts, then copy the chain (an update while the handshake
  // of the previous one runs)
  task automatic ring_shift_update(logic [7:0] x, logic [7:0] y);
    @(negedge ring_clk);
    ring_in    = x;
    ring_shift = 1'b1;
    @(negedge ring_clk);
    ring_in    = y;
    @(negedge ring_clk);
    ring_shift  = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  // Release the core reset with a CLASSIFY of the permutation beat offered
  // from the release on, and result_ready high. The first operation accepted
  // after a core reset uses the table that the ring side holds, the last
  // update (interface datasheet, sections 7.2 and 8.1; crossings, section
  // 5.2). The model expects that table; the line names the table used.
  task automatic release_and_classify(string name, table_t tables [$], string names [$]);
    logic [BEAT_BITS-1:0] seen;
    int                   waited;
    int                   accept_wait;
    bit                   got;
    string                used;
    table_now     = tables[tables.size() - 1];
    table_pending = 1'b0;
    ready_mode    = 0;
    op_stream.push_back(make_op(KIND_CLASSIFY, PERM_REG, PERM_BEAT, 0, 1'b0, 8'h00, 1'b0));
    drive_core_reset(1'b1);
    waited      = 0;
    accept_wait = -1;
    got         = 1'b0;
    while (!got && waited < 2000) begin
      @(negedge core_clk);
      waited++;
      if (accept_wait < 0 && issue_valid && issue_ready) begin
        accept_wait = waited;
      end
      if (accept_wait >= 0 && result_valid && result_ready) begin
        seen = result_data;
        got  = 1'b1;
      end
    end
    if (!got) begin
      fail($sformatf("reset_tables %s: no CLASSIFY result within %0d cycles of the release, check not made", name, waited));
    end else begin
      used = "none";
      for (int i = 0; i < tables.size(); i++) begin
        if (seen === classify_beat(perm_data, tables[i])) begin
          used = names[i];
        end
      end
      $display("phase reset_tables %s: CLASSIFY accepted %0d cycles after core_rst_n rose, used table %s, expected table %s",
               name, accept_wait, used, names[names.size() - 1]);
      if (used != names[names.size() - 1]) begin
        fail($sformatf("reset_tables %s: first CLASSIFY after the release used table %s, expected table %s",
                       name, used, names[names.size() - 1]));
      end
    end
    drain();
    wait_cycles(200);
  endtask

  // ==========================================================================
  // Test program
  // ==========================================================================

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    table_pending    = 1'b0;
    running          = 4'b0001;
    ready_mode       = 0;
    ready_percent    = 50;
    sync_low         = '{1, 1};
    core_in_reset    = 1'b1;
    core_reset_acted = 1'b1;
    for (int r = 0; r < REGS; r++) begin
      for (int b = 0; b < BEATS; b++) begin
        regfile[r][b] = 'x;
      end
    end

    // Resets and first table
    wait_cycles(5);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    table_now  = make_table(0);
    repeat (3) @(posedge ring_clk);
    ring_load(table_now);
    wait (issue_ready === 1'b1);
    $display("table loaded at cycle %0d", cycle);

    // Register contents
    for (int r = 16; r < 32; r++) begin
      for (int b = 0; b < BEATS; b++) begin
        load_stream.push_back(load_entry(r, b, text_beat()));
      end
    end
    drain();

    // One of each kind, then full-register streams
    start_phase("kinds");
    for (int kind = 0; kind < 4; kind++) begin
      op_stream.push_back(make_op(2'(kind), 16 + kind, 6, 3, 1'b0, 8'b11_10_01_00, 1'b1));
    end
    end_phase("kinds", 0.0, 10);

    start_phase("stream");
    for (int n = 0; n < 24; n++) begin
      op_stream.push_back(make_op(2'($urandom_range(2)), 16 + $urandom_range(15), $urandom_range(7), 7,
                                  1'($urandom()), 8'($urandom()), 1'($urandom())));
    end
    end_phase("stream", 1.0, 10);

    // Short operations, finds and continue
    start_phase("short");
    for (int n = 0; n < 40; n++) begin
      op_stream.push_back(random_op(16 + 8 * (n % 2), 1'b1, 1'b1));
    end
    end_phase("short", 0.0, 10);

    // Load stream on the read banks while reading other registers
    start_phase("collide");
    for (int n = 0; n < 16; n++) begin
      op_stream.push_back(make_op(KIND_MATCH, 16 + (n % 4), 0, 7, 1'b1, 8'b00_01_10_11, 1'b0));
    end
    for (int n = 0; n < 160; n++) begin
      load_stream.push_back(load_entry(4 * ((n / 8) % 4), n % 8, text_beat()));
    end
    end_phase("collide", 1.0, 12);

    // Load stream on one bank: the buffer fills, stale entries drop
    start_phase("one_bank");
    for (int n = 0; n < 8; n++) begin
      op_stream.push_back(make_op(2'($urandom_range(3)), 16 + $urandom_range(15), $urandom_range(7), 7,
                                  1'($urandom()), 8'($urandom()), 1'($urandom())));
    end
    for (int n = 0; n < 80; n++) begin
      load_stream.push_back(load_entry(4 * $urandom_range(1), 4 * $urandom_range(1), text_beat()));
    end
    end_phase("one_bank", 0.0, 100);

    // Load a beat and read it at once, same bank and same beat
    start_phase("load_then_read");
    for (int n = 0; n < 60; n++) begin
      automatic int rnum = 24 + (n % 8);
      automatic int beat = $urandom_range(7);
      wait (ops.size() <= 2);
      load_stream.push_back(load_entry(rnum, beat, text_beat()));
      load_stream.push_back(load_entry(rnum - 16, (beat + 4) % 8, text_beat()));
      wait (load_stream.size() == 0);
      op_stream.push_back(make_op(2'($urandom_range(3)), rnum, beat, $urandom_range(7), 1'b0, 8'($urandom()), 1'b0));
      wait_cycles($urandom_range(3));
    end
    end_phase("load_then_read", 0.0, 12);

    // Loads to the read register on the banks that the read does not use. A
    // read waits only for a load on its own bank while both buffer slots are
    // full, or for a load to its own beat (interface datasheet, section 9.2),
    // so an operation accepted into the empty unit keeps its 10 cycles.
    start_phase("other_banks");
    for (int n = 0; n < 8; n++) begin
      automatic int rnum  = 16 + 2 * n;
      automatic int first = $urandom_range(7);
      automatic int count = n % 2;
      automatic int beat;
      wait (ops.size() == 0 && load_stream.size() == 0);
      wait_cycles(2);
      for (int k = 0; k < 16; k++) begin
        do begin
          beat = $urandom_range(7);
        end while ((beat - first + BEATS) % 4 <= count);
        load_stream.push_back(load_entry(rnum, beat, text_beat()));
      end
      wait_cycles(3);
      op_stream.push_back(make_op(2'($urandom_range(2)), rnum, first, count, 1'b0, 8'($urandom()), 1'b0));
      wait (load_stream.size() == 0);
    end
    end_phase("other_banks", 0.0, 10);

    // Back-pressure during a load stream
    for (int pass = 0; pass < 3; pass++) begin
      start_phase("backpressure");
      ready_mode    = 1;
      ready_percent = 20 + 30 * pass;
      for (int n = 0; n < 40; n++) begin
        op_stream.push_back(random_op(16, 1'b1, 1'b1));
      end
      for (int n = 0; n < 400; n++) begin
        if ($urandom_range(3) != 0) begin
          load_stream.push_back(load_entry($urandom_range(15), $urandom_range(7), text_beat()));
        end else begin
          load_stream.push_back('0);
        end
      end
      end_phase("backpressure", 0.0, 1000);
    end

    // Long stall, then release
    start_phase("stall");
    ready_mode = 2;
    for (int n = 0; n < 6; n++) begin
      op_stream.push_back(random_op(24, 1'b1, 1'b1));
    end
    wait_cycles(200);
    ready_mode = 0;
    end_phase("stall", 0.0, 1000);

    // Table update while operations run
    start_phase("table");
    ready_mode    = 1;
    ready_percent = 70;
    table_next    = make_table(1);
    for (int n = 0; n < 60; n++) begin
      op_stream.push_back(random_op(16, 1'b0, 1'b0));
    end
    wait_cycles(40);
    table_pending = 1'b1;
    ring_load(table_next);
    wait (op_stream.size() == 0);
    ready_mode = 0;
    drain();
    for (int n = 0; n < 8; n++) begin
      op_stream.push_back(random_op(16, 1'b0, 1'b0));
    end
    end_phase("table", 0.0, 1000);
    if (table_pending) begin
      fail("the new table was never used");
    end

    // Core reset in mid-traffic, then the table copy returns
    start_phase("reset");
    for (int n = 0; n < 12; n++) begin
      op_stream.push_back(random_op(16, 1'b1, 1'b1));
    end
    for (int n = 0; n < 40; n++) begin
      load_stream.push_back(load_entry($urandom_range(7), $urandom_range(7), text_beat()));
    end
    wait_cycles(30);
    core_rst_n = 1'b0;
    wait_cycles(6);
    op_stream.delete();
    core_rst_n = 1'b1;
    wait (issue_ready === 1'b1);
    $display("issue ready again at cycle %0d", cycle);
    for (int n = 0; n < 12; n++) begin
      op_stream.push_back(random_op(16, 1'b1, 1'b1));
    end
    end_phase("reset", 0.0, 1000);

    // Reset entry with a result beat held and operations offered: from the
    // edge at which the domain enters reset, issue_ready and result_valid
    // are low, so no operation is accepted at the edge after it (interface
    // datasheet, sections 3.1, 8 and 8.1)
    start_phase("reset_entry");
    ready_mode = 2;
    wait_cycles($urandom_range(20));
    op_stream.push_back(make_op(KIND_STORE, 16 + $urandom_range(15), 0, 7, 1'b0, 8'h00, 1'b0));
    wait_cycles(30 + $urandom_range(10));
    begin
      logic ports_pre [3];
      logic ports_post [4];
      // After edge e: one-beat STOREs offered from here on, and the pin low
      @(posedge core_clk);
      for (int n = 0; n < 4; n++) begin
        op_stream.push_back(make_op(KIND_STORE, 16 + $urandom_range(15), $urandom_range(7), 0, 1'b0, 8'h00, 1'b0));
      end
      #(DRIVE_PS);
      core_rst_n = 1'b0;
      @(posedge core_clk);         // e+1
      @(negedge core_clk);
      ports_pre = '{issue_valid, issue_ready, result_valid};
      @(posedge core_clk);         // e+2: the domain enters reset
      @(negedge core_clk);
      ports_post = '{issue_valid, issue_ready, result_valid, match_valid};
      $display("phase reset_entry: before the entry edge issue_valid %b issue_ready %b result_valid %b; after it issue_valid %b issue_ready %b result_valid %b match_valid %b",
               ports_pre[0], ports_pre[1], ports_pre[2], ports_post[0], ports_post[1], ports_post[2], ports_post[3]);
      if (!(ports_pre[0] && ports_pre[1] && ports_pre[2])) begin
        fail("reset_entry: no operation offered with issue_ready and result_valid high before the entry edge, check not made");
      end
      if (ports_post[0] !== 1'b1) begin
        fail("reset_entry: no operation offered at the edge after the entry edge, check not made");
      end
      if (ports_post[1] !== 1'b0 || ports_post[2] !== 1'b0 || ports_post[3] !== 1'b0) begin
        fail($sformatf("reset_entry: issue_ready %b, result_valid %b, match_valid %b in the cycle after the entry edge",
                       ports_post[1], ports_post[2], ports_post[3]));
      end
      if (ports_post[0] && ports_post[1]) begin
        fail("reset_entry: operation accepted at the edge after the entry edge");
      end
    end
    wait_cycles(20);
    ready_mode = 0;
    drive_core_reset(1'b1);
    wait (issue_ready === 1'b1);
    end_phase("reset_entry", 0.0, 1000);

    // Reset entry as an operation's last beat passes the lanes: the
    // match_valid pulse of a FIND, timed out of reset, is placed in the
    // cycles after the edges before, at and after the entry edge
    start_phase("reset_entry_match");
    begin
      logic [OP_BITS-1:0] find_word;
      int                 latency;
      logic               seen [1:3];
      find_word = make_op(KIND_FIND, 16 + $urandom_range(15), $urandom_range(7), 0, 1'b0, 8'($urandom()), 1'b0);
      latency = 0;
      issue_now(find_word, "reset_entry_match");
      @(negedge core_clk);
      while (!match_valid && latency < 40) begin
        @(negedge core_clk);
        latency++;
      end
      if (!match_valid) begin
        fail("reset_entry_match: no match_valid pulse for a FIND, check not made");
      end
      $display("phase reset_entry_match: match_valid in the cycle after edge a+%0d for a FIND accepted at edge a", latency);
      drain();
      for (int k = 1; k <= 3; k++) begin
        issue_now(find_word, "reset_entry_match");   // at edge a
        repeat (latency - k) @(posedge core_clk);
        #(DRIVE_PS);
        core_rst_n = 1'b0;                        // after edge e = a + latency - k
        for (int m = 1; m <= 3; m++) begin
          @(posedge core_clk);
          @(negedge core_clk);
          seen[m] = match_valid;
        end
        $display("phase reset_entry_match: pulse due after e+%0d: match_valid %b %b %b in the cycles after e+1, e+2, e+3",
                 k, seen[1], seen[2], seen[3]);
        if (k == 1 && seen[1] !== 1'b1) begin
          fail("reset_entry_match: the pulse due before the entry edge did not come, check not made");
        end
        if (seen[2] !== 1'b0 || seen[3] !== 1'b0) begin
          fail($sformatf("reset_entry_match: match_valid %b %b in the cycles after the entry edge e+2 and e+3 (pulse due after e+%0d)",
                         seen[2], seen[3], k));
        end
        wait_cycles(10);
        drive_core_reset(1'b1);
        wait (issue_ready === 1'b1);
        drain();
      end
    end
    end_phase("reset_entry_match", 0.0, 1000);

    // Table updates while the core is held in reset: the first operation
    // after the release uses the last one (interface datasheet, sections 7.2
    // and 8.1; crossings, section 5.2)
    start_phase("reset_tables");
    perm_data = permutation_beat();
    load_stream.push_back(load_entry(PERM_REG, PERM_BEAT, perm_data));
    drain();
    begin
      table_t tables [$];
      string  names [$];
      logic [7:0] x;
      logic [7:0] y;

      // Two updates in one reset, held 300 cycles past the second. Random
      // gaps before each case and in each hold make the seeds meet the ring
      // edges at different core phases.
      wait_cycles($urandom_range(20));
      tables = '{table_now};
      names  = '{"held"};
      tables.push_back(fresh_table(tables)); names.push_back("A");
      tables.push_back(fresh_table(tables)); names.push_back("B");
      drive_core_reset(1'b0);
      wait_cycles(2);
      ring_load(tables[1]);
      repeat (5) @(negedge ring_clk);
      ring_load(tables[2]);
      wait_cycles(300 + $urandom_range(20));
      release_and_classify("two_updates", tables, names);

      // Three updates in one reset; the third, two shifts after the second,
      // falls in the second's handshake
      wait_cycles($urandom_range(20));
      tables = '{table_now};
      names  = '{"held"};
      tables.push_back(fresh_table(tables)); names.push_back("A");
      tables.push_back(fresh_table(tables)); names.push_back("B");
      do begin
        x = 8'($urandom());
        y = 8'($urandom());
      end while (!distinct_table(shifted_table(tables[2], x, y), tables));
      tables.push_back(shifted_table(tables[2], x, y)); names.push_back("C");
      drive_core_reset(1'b0);
      wait_cycles(2);
      ring_load(tables[1]);
      repeat (5) @(negedge ring_clk);
      ring_load(tables[2]);
      ring_shift_update(x, y);
      wait_cycles(300 + $urandom_range(20));
      release_and_classify("three_updates", tables, names);

      // One update in the reset, after a request that waits for beats in
      // flight: result_ready low, six eight-beat operations, table A loaded,
      // the reset four ring cycles later, and the shifts of table B from ten
      // core cycles into it, then its update
      wait_cycles($urandom_range(20));
      tables = '{table_now};
      names  = '{"held"};
      tables.push_back(fresh_table(tables)); names.push_back("A");
      tables.push_back(fresh_table(tables)); names.push_back("B");
      ready_mode = 2;
      for (int n = 0; n < 6; n++) begin
        op_stream.push_back(make_op(KIND_CLASSIFY, 16 + n, 0, 7, 1'b0, 8'h00, 1'b0));
      end
      wait_cycles(30);
      ring_load(tables[1]);
      repeat (4) @(negedge ring_clk);
      // Precondition: beats in flight and table A waiting (crossings,
      // section 3.2)
      if (!(result_valid === 1'b1 && dut.table_waiting === 1'b1)) begin
        fail($sformatf("reset_tables in_flight: result_valid %b, table waiting %b before the reset, check not made",
                       result_valid, dut.table_waiting));
      end
      drive_core_reset(1'b0);
      wait_cycles(2 + 10);
      op_stream.delete();
      ring_load(tables[2]);
      wait_cycles(300 + $urandom_range(20));
      release_and_classify("in_flight", tables, names);

      // A second reset soon after the release of one with two updates, and
      // two more updates in the second
      wait_cycles($urandom_range(20));
      tables = '{table_now};
      names  = '{"held"};
      for (int n = 1; n <= 4; n++) begin
        tables.push_back(fresh_table(tables)); names.push_back($sformatf("T%0d", n));
      end
      drive_core_reset(1'b0);
      wait_cycles(2);
      ring_load(tables[1]);
      repeat (5) @(negedge ring_clk);
      ring_load(tables[2]);
      wait_cycles(300 + $urandom_range(20));
      drive_core_reset(1'b1);
      wait_cycles(10);
      drive_core_reset(1'b0);
      wait_cycles(2);
      ring_load(tables[3]);
      repeat (5) @(negedge ring_clk);
      ring_load(tables[4]);
      wait_cycles(300 + $urandom_range(20));
      release_and_classify("second_reset", tables, names);
    end
    end_phase("reset_tables", 0.0, 1000);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(40_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
