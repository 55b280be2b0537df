// ============================================================================
// tb_match_lane.sv -- unit bench of one lane partition
// ============================================================================

module tb_match_lane;
  import smu_pkg::*;

  localparam int OPERATIONS   = 400;
  localparam int CYCLE_LIMIT  = 20000;
  localparam int REPORT_LIMIT = 10;

  typedef struct {
    int         register_index;
    int         beat_index;
    logic [1:0] kind;
    logic [7:0] steps;
    logic       delimit;
  } read_t;

  typedef struct {
    read_t                read;
    logic [2:0]           carry;
    logic [LANE_BITS-1:0] data;
  } beat_t;

  typedef struct {
    int                   register_index;
    int                   beat_index;
    logic [LANE_BITS-1:0] data;
  } load_t;

  // ==========================================================================
  // Lane under test
  // ==========================================================================

  logic                   clk = 1'b0;
  logic                   rst;
  logic                   hold;
  logic [LANE_BITS-1:0]   wr_data;
  logic                   rd_en;
  logic [1:0]             rd_bank;
  logic [5:0]             rd_word;
  logic [1:0]             rd_kind;
  logic [7:0]             rd_steps;
  logic                   rd_delimit;
  logic                   ld_en;
  logic [1:0]             ld_bank;
  logic [5:0]             ld_word;
  logic                   push_en;
  logic                   push_slot;
  logic                   drain_en;
  logic                   drain_slot;
  logic [1:0]             drain_bank;
  logic [5:0]             drain_word;
  logic [TABLE_BITS-1:0]  class_table;
  logic [2:0]             carry_in;
  logic [2:0]             end_state;
  logic [LANE_BITS-1:0]   result;
  logic                   first_found;
  logic [4:0]             first_byte;
  logic                   scan_en;
  logic [LANE_CHAINS-1:0] scan_in;
  logic [LANE_CHAINS-1:0] scan_out;

  int clock_edges;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    clock_edges <= clock_edges + 1;
  end

  match_lane dut (.*);

  // ==========================================================================
  // Reference
  // ==========================================================================

  logic [7:0]           table_bytes [TABLE_BYTES];
  logic [LANE_BITS-1:0] memory [REGS][BEATS];
  beat_t                beats [$];
  read_t                pending [$];

  function automatic int bank_of(int register_index, int beat_index);
    return (beat_index + register_index) % BANKS;
  endfunction

  function automatic int word_of(int register_index, int beat_index);
    return 2 * register_index + beat_index / 4;
  endfunction

  function automatic logic [4:0] classify(logic [7:0] value);
    logic [4:0] bits;
    for (int k = 0; k < 4; k++) begin
      bits[k] = (value >= table_bytes[4 * k]     && value <= table_bytes[4 * k + 1])
             || (value >= table_bytes[4 * k + 2] && value <= table_bytes[4 * k + 3]);
    end
    bits[4] = value == table_bytes[16];
    return bits;
  endfunction

  // Sequential scan of the datasheet rules, byte by byte
  task automatic expect_beat(input  beat_t                beat,
                             output logic [LANE_BITS-1:0] result_value,
                             output logic                 found,
                             output int                   first,
                             output logic [2:0]           end_value);
    logic [3:0] state;
    logic [7:0] value;
    logic [4:0] class_bits;
    logic [3:0] classes;
    logic [3:0] step_hit;
    logic       delimiter_hit;
    logic       full;

    state = {beat.carry, 1'b1};
    found = 1'b0;
    first = 0;
    for (int j = 0; j < LANE_BYTES; j++) begin
      value      = beat.data[8 * j +: 8];
      class_bits = classify(value);
      if (beat.read.kind == KIND_STORE) begin
        result_value[8 * j +: 8] = value;
      end else if (beat.read.kind == KIND_CLASSIFY) begin
        result_value[8 * j +: 8] = {3'b000, class_bits};
      end else begin
        classes = class_bits[3:0];
        for (int k = 0; k < 4; k++) begin
          step_hit[k] = classes[beat.read.steps[2 * k +: 2]];
        end
        delimiter_hit = beat.read.delimit & class_bits[4];
        full          = state[3] & step_hit[3] & ~delimiter_hit;
        if (delimiter_hit) begin
          state = 4'b0001;
        end else begin
          state = {state[2] & step_hit[2], state[1] & step_hit[1], step_hit[0], 1'b1};
        end
        result_value[8 * j +: 8] = {3'b000, full, state};
        if (full && !found) begin
          found = 1'b1;
          first = j;
        end
      end
    end
    end_value = state[3:1];
  endtask

  function automatic logic [LANE_BITS-1:0] random_data();
    string                alphabet = "abcdabcdAcd,,09";
    logic [LANE_BITS-1:0] data;
    for (int j = 0; j < LANE_BYTES; j++) begin
      if ($urandom_range(99) < 15) begin
        data[8 * j +: 8] = 8'($urandom);
      end else begin
        data[8 * j +: 8] = alphabet[$urandom_range(alphabet.len() - 1)];
      end
    end
    return data;
  endfunction

  // ==========================================================================
  // Sequencer model
  // ==========================================================================

  bit    hold_plan [CYCLE_LIMIT + 2];
  bit    loads_on;
  int    load_percent;
  bit    load_next_valid;
  load_t load_next;
  bit    load_now_valid;
  load_t load_now;

  bit    slot_valid [2];
  int    slot_register [2];
  int    slot_beat [2];
  int    slot_pushed_at [2];
  int    issued_last;

  int    stage [2:9];
  int    reset_edges;

  int    checks;
  int    failures;
  int    count_store;
  int    count_classify;
  int    count_scan;
  int    count_loads;
  int    count_pushes;
  int    count_drains;
  int    count_full_stalls;
  int    count_cancelled;
  int    count_hold_cycles;
  int    count_matches;
  int    count_carry_matches;
  int    count_bank_loads [BANKS];

  function automatic bit same_beat(int register_a, int beat_a, int register_b, int beat_b);
    return register_a == register_b && beat_a == beat_b;
  endfunction

  task automatic plan_edge(input int t);
    read_t candidate;
    bit    issue;
    bit    write_load;
    int    pushed_slot;
    int    drained_slot;
    int    load_bank;
    int    read_bank;

    // Load presented at the previous edge is now in write register 1
    load_now_valid = load_next_valid;
    load_now       = load_next;

    load_next_valid = loads_on && $urandom_range(99) < load_percent;
    load_next.register_index = $urandom_range(REGS - 1);
    load_next.beat_index     = $urandom_range(BEATS - 1);
    load_next.data           = random_data();

    // A read issued at the previous plan is cancelled by a rising hold
    if (hold_plan[t + 1] && issued_last >= 0) begin
      pending.push_front(beats[issued_last].read);
      count_cancelled++;
    end

    // Read candidate
    issue = 1'b0;
    if (!hold_plan[t + 1] && pending.size() > 0) begin
      candidate = pending[0];
      issue     = 1'b1;
      if (load_now_valid && same_beat(candidate.register_index, candidate.beat_index,
                                      load_now.register_index, load_now.beat_index)) begin
        issue = 1'b0;
      end
      for (int s = 0; s < 2; s++) begin
        if (slot_valid[s] && same_beat(candidate.register_index, candidate.beat_index,
                                       slot_register[s], slot_beat[s])) begin
          issue = 1'b0;
        end
      end
    end
    read_bank = issue ? bank_of(candidate.register_index, candidate.beat_index) : -1;

    // Current load: written, or pushed when the read takes its bank
    write_load  = 1'b0;
    pushed_slot = -1;
    load_bank   = -1;
    if (load_now_valid) begin
      load_bank = bank_of(load_now.register_index, load_now.beat_index);
      if (issue && read_bank == load_bank) begin
        if (!slot_valid[0]) begin
          pushed_slot = 0;
        end else if (!slot_valid[1]) begin
          pushed_slot = 1;
        end else begin
          issue     = 1'b0;
          read_bank = -1;
          count_full_stalls++;
        end
      end
      if (pushed_slot < 0) begin
        write_load = 1'b1;
      end
      for (int s = 0; s < 2; s++) begin
        if (slot_valid[s] && same_beat(load_now.register_index, load_now.beat_index,
                                       slot_register[s], slot_beat[s])) begin
          slot_valid[s] = 1'b0;
        end
      end
      if (pushed_slot >= 0) begin
        slot_valid[pushed_slot]     = 1'b1;
        slot_register[pushed_slot]  = load_now.register_index;
        slot_beat[pushed_slot]      = load_now.beat_index;
        slot_pushed_at[pushed_slot] = t;
        count_pushes++;
      end
      memory[load_now.register_index][load_now.beat_index] = load_now.data;
      count_loads++;
      count_bank_loads[load_bank]++;
    end

    // Oldest buffer entry whose bank is free
    drained_slot = -1;
    for (int s = 0; s < 2; s++) begin
      int bank;
      bank = bank_of(slot_register[s], slot_beat[s]);
      if (slot_valid[s] && slot_pushed_at[s] < t && bank != read_bank
          && !(write_load && bank == load_bank)) begin
        if (drained_slot < 0 || slot_pushed_at[s] < slot_pushed_at[drained_slot]) begin
          drained_slot = s;
        end
      end
    end

    // Lane command inputs, with unused fields randomized
    rd_en      = issue;
    rd_bank    = 2'($urandom);
    rd_word    = 6'($urandom);
    rd_kind    = 2'($urandom);
    rd_steps   = 8'($urandom);
    rd_delimit = 1'($urandom);
    if (issue) begin
      beat_t beat;
      beat.read  = candidate;
      beat.carry = 3'($urandom);
      beat.data  = memory[candidate.register_index][candidate.beat_index];
      beats.push_back(beat);
      void'(pending.pop_front());
      issued_last = beats.size() - 1;
      rd_bank     = 2'(read_bank);
      rd_word     = 6'(word_of(candidate.register_index, candidate.beat_index));
      rd_kind     = candidate.kind;
      rd_steps    = candidate.steps;
      rd_delimit  = candidate.delimit;
    end else begin
      issued_last = -1;
    end

    ld_en   = write_load;
    ld_bank = load_now_valid ? 2'(load_bank) : 2'($urandom);
    ld_word = load_now_valid ? 6'(word_of(load_now.register_index, load_now.beat_index)) : 6'($urandom);

    push_en   = pushed_slot >= 0;
    push_slot = pushed_slot >= 0 ? 1'(pushed_slot) : 1'($urandom);

    drain_en   = drained_slot >= 0;
    drain_slot = 1'($urandom);
    drain_bank = 2'($urandom);
    drain_word = 6'($urandom);
    if (drained_slot >= 0) begin
      drain_slot = 1'(drained_slot);
      drain_bank = 2'(bank_of(slot_register[drained_slot], slot_beat[drained_slot]));
      drain_word = 6'(word_of(slot_register[drained_slot], slot_beat[drained_slot]));
      slot_valid[drained_slot] = 1'b0;
      count_drains++;
    end

    wr_data  = load_next_valid ? load_next.data : random_data();
    hold     = hold_plan[t];
    carry_in = stage[7] >= 0 ? beats[stage[7]].carry : 3'($urandom);
    if (hold) begin
      count_hold_cycles++;
    end
  endtask

  task automatic advance_stages();
    if (rst) begin
      reset_edges++;
      for (int e = 2; e <= 9; e++) begin
        stage[e] = -1;
      end
    end else begin
      reset_edges = 0;
      if (!hold) begin
        for (int e = 9; e >= 4; e--) begin
          stage[e] = stage[e - 1];
        end
      end
      stage[3] = stage[2];
      stage[2] = rd_en ? beats.size() - 1 : -1;
    end
  endtask

  // ==========================================================================
  // Output checks
  // ==========================================================================

  task automatic report(input string what, input int id, input logic [LANE_BITS-1:0] got,
                        input logic [LANE_BITS-1:0] expected);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("FAIL %s beat %0d kind %0d register %0d beat %0d: got %h expected %h", what, id,
               beats[id].read.kind, beats[id].read.register_index, beats[id].read.beat_index,
               got, expected);
    end
  endtask

  task automatic report_idle(input string what, input int pipeline_edge, input logic [2:0] got);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("FAIL %s after clock edge %0d, no MATCH or FIND beat at edge %0d: got %h expected 0",
               what, clock_edges, pipeline_edge, got);
    end
  endtask

  function automatic bit scan_at(input int pipeline_edge);
    return stage[pipeline_edge] >= 0 && beats[stage[pipeline_edge]].read.kind[1];
  endfunction

  task automatic check_outputs();
    logic [LANE_BITS-1:0] expected_result;
    logic                 expected_found;
    int                   expected_first;
    logic [2:0]           expected_end;

    // Skip the edge that first samples a reset: a reset defines the outputs
    // from the edge after it on.
    if (reset_edges == 1) begin
      return;
    end

    if (stage[9] >= 0) begin
      expect_beat(beats[stage[9]], expected_result, expected_found, expected_first, expected_end);
      checks++;
      if (beats[stage[9]].read.kind != KIND_FIND && result !== expected_result) begin
        report("result", stage[9], result, expected_result);
      end
      if (first_found !== expected_found) begin
        report("first_found", stage[9], LANE_BITS'(first_found), LANE_BITS'(expected_found));
      end
      if (expected_found && first_byte !== 5'(expected_first)) begin
        report("first_byte", stage[9], LANE_BITS'(first_byte), LANE_BITS'(expected_first));
      end
    end

    if (stage[7] >= 0 && beats[stage[7]].read.kind[1]) begin
      expect_beat(beats[stage[7]], expected_result, expected_found, expected_first, expected_end);
      checks++;
      if (end_state !== expected_end) begin
        report("end_state", stage[7], LANE_BITS'(end_state), LANE_BITS'(expected_end));
      end
    end

    // Edges without a MATCH or FIND beat
    if (!scan_at(7)) begin
      checks++;
      if (end_state !== 3'b000) begin
        report_idle("end_state", 7, end_state);
      end
    end
    if (!scan_at(9)) begin
      checks++;
      if (first_found !== 1'b0) begin
        report_idle("first_found", 9, 3'(first_found));
      end
    end
  endtask

  task automatic tally(input int id);
    logic [LANE_BITS-1:0] expected_result;
    logic                 expected_found;
    int                   expected_first;
    logic [2:0]           expected_end;

    expect_beat(beats[id], expected_result, expected_found, expected_first, expected_end);
    case (beats[id].read.kind)
      KIND_STORE:    count_store++;
      KIND_CLASSIFY: count_classify++;
      default:       count_scan++;
    endcase
    for (int j = 0; j < LANE_BYTES; j++) begin
      if (beats[id].read.kind[1] && expected_result[8 * j + 4]) begin
        count_matches++;
        if (j < 3) begin
          count_carry_matches++;
        end
      end
    end
  endtask

  // The sign-off build flattens the lane, so these register names exist only
  // in the Makefile's own build, which defines LANE_INTERNAL_CHECKS.
  task automatic check_reset_state();
`ifdef LANE_INTERNAL_CHECKS
    if (dut.u_read.read_en2_q || dut.u_read.valid3_q || dut.u_banks.valid4_q
        || dut.u_classify.valid5_q || dut.u_scan.valid7_q || dut.u_result.valid8_q
        || dut.u_write.load_en2_q || dut.u_write.drain_en2_q) begin
      failures++;
      $display("FAIL reset left an enable or valid bit set");
    end
    checks++;
`endif
  endtask

  // ==========================================================================
  // Directed stimulus
  // ==========================================================================

  function automatic read_t pick_read(input logic [1:0] kind, input logic [7:0] steps,
                                      input logic delimit);
    read_t read;
    read.register_index = $urandom_range(REGS - 1);
    read.beat_index     = $urandom_range(BEATS - 1);
    read.kind           = kind;
    read.steps          = steps;
    read.delimit        = delimit;
    return read;
  endfunction

  // One edge of directed stimulus
  // Without a read, the command inputs keep the values of the last read.
  task automatic directed_edge(input bit issue, input read_t read, input bit hold_value,
                               input bit reset_value);
    rst      = reset_value;
    hold     = hold_value;
    rd_en    = issue;
    ld_en    = 1'b0;
    push_en  = 1'b0;
    drain_en = 1'b0;
    wr_data  = random_data();
    carry_in = stage[7] >= 0 ? beats[stage[7]].carry : 3'($urandom);
    if (issue) begin
      beat_t beat;
      beat.read  = read;
      beat.carry = 3'($urandom);
      beat.data  = memory[read.register_index][read.beat_index];
      beats.push_back(beat);
      rd_bank    = 2'(bank_of(read.register_index, read.beat_index));
      rd_word    = 6'(word_of(read.register_index, read.beat_index));
      rd_kind    = read.kind;
      rd_steps   = read.steps;
      rd_delimit = read.delimit;
    end
    @(posedge clk);
    advance_stages();
    @(negedge clk);
    check_outputs();
  endtask

  task automatic idle_edges(input int count);
    read_t read;
    for (int n = 0; n < count; n++) begin
      directed_edge(1'b0, read, 1'b0, 1'b0);
    end
  endtask

  // Bubbles with a stale MATCH command
  // Step 0 takes class 0, which holds every byte, so a bubble taken for a
  // beat would show a nonzero end state whatever data it carried.
  task automatic stale_bubbles(input int count);
    for (int n = 0; n < count; n++) begin
      read_t read;
      read = pick_read(KIND_MATCH, {6'($urandom), 2'b00}, 1'b0);
      directed_edge(1'b1, read, 1'b0, 1'b0);
      repeat ($urandom_range(3)) begin
        directed_edge(1'b0, read, 1'b0, 1'b0);
      end
    end
    idle_edges(12);
  endtask

  // Reset under hold
  // Steps of class 0 give every beat in flight a full match and end state 7,
  // so a beat that survived the reset would show on both outputs.
  task automatic reset_under_hold(input int reset_cycles, input int hold_cycles);
    read_t read;

    // Beats at edges 2 to 9
    for (int n = 0; n < 8; n++) begin
      read = pick_read(n % 3 == 0 ? KIND_FIND : KIND_MATCH, 8'h00, 1'b0);
      directed_edge(1'b1, read, 1'b0, 1'b0);
    end

    // Hold, then reset while the hold stays high
    directed_edge(1'b0, read, 1'b1, 1'b0);
    for (int n = 0; n < reset_cycles; n++) begin
      directed_edge(1'b0, read, 1'b1, 1'b1);
    end
    check_reset_state();

    // Reset released before the hold
    for (int n = 0; n < hold_cycles; n++) begin
      directed_edge(1'b0, read, 1'b1, 1'b0);
    end

    // Later beats of every kind
    for (int n = 0; n < 24; n++) begin
      read = pick_read(2'($urandom), 8'($urandom), 1'($urandom));
      directed_edge($urandom_range(3) != 0, read, 1'b0, 1'b0);
    end
    idle_edges(12);
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  initial begin
    int    t;
    int    idle;
    read_t last_read;

    // Class table: letters, digits, an empty range, and a delimiter that is
    // also in classes 2 and 3 so that the delimit flag makes a difference
    table_bytes = '{"a", "a", "A", "A",
                    "b", "c", 8'hf0, 8'hff,
                    "c", "d", "0", "9",
                    8'h80, 8'h7f, "a", "z",
                    "d"};
    for (int n = 0; n < TABLE_BYTES; n++) begin
      class_table[8 * n +: 8] = table_bytes[n];
    end

    for (int e = 2; e <= 9; e++) begin
      stage[e] = -1;
    end
    reset_edges = 0;
    for (int n = 0; n < CYCLE_LIMIT + 2; n++) begin
      hold_plan[n] = 1'b0;
    end
    for (int n = 200; n < CYCLE_LIMIT; n++) begin
      if ($urandom_range(99) < 5) begin
        int length;
        length = 1 + $urandom_range(4);
        for (int k = 0; k < length && n + k < CYCLE_LIMIT; k++) begin
          hold_plan[n + k] = 1'b1;
        end
        n += length + 1;
      end
    end

    scan_en         = 1'b0;
    scan_in         = '0;
    issued_last     = -1;
    load_next_valid = 1'b0;
    loads_on        = 1'b0;
    load_percent    = 0;

    // Reset, part of it under hold
    rst = 1'b1;
    @(negedge clk);
    for (int n = 0; n < 4; n++) begin
      plan_edge(0);
      hold = n < 3;
      @(posedge clk);
      advance_stages();
      @(negedge clk);
      check_outputs();
    end
    check_reset_state();
    rst = 1'b0;

    // Preload every beat, all banks in turn
    for (int r = 0; r < REGS; r++) begin
      for (int b = 0; b < BEATS; b++) begin
        load_now_valid = load_next_valid;
        load_now       = load_next;
        load_next_valid          = 1'b1;
        load_next.register_index = r;
        load_next.beat_index     = b;
        load_next.data           = random_data();
        wr_data = load_next.data;
        rd_en   = 1'b0;
        push_en = 1'b0;
        drain_en = 1'b0;
        ld_en   = load_now_valid;
        ld_bank = 2'(bank_of(load_now.register_index, load_now.beat_index));
        ld_word = 6'(word_of(load_now.register_index, load_now.beat_index));
        hold    = 1'b0;
        if (load_now_valid) begin
          memory[load_now.register_index][load_now.beat_index] = load_now.data;
          count_loads++;
          count_bank_loads[bank_of(load_now.register_index, load_now.beat_index)]++;
        end
        @(posedge clk);
        advance_stages();
        @(negedge clk);
        check_outputs();
      end
    end

    // Operations
    for (int n = 0; n < OPERATIONS; n++) begin
      read_t read;
      int    register_index;
      int    first;
      int    count;
      register_index = $urandom_range(REGS - 1);
      first          = $urandom_range(BEATS - 1);
      count          = $urandom_range(BEATS - 1);
      read.kind      = 2'($urandom);
      read.steps     = 8'($urandom);
      read.delimit   = 1'($urandom);
      for (int k = 0; k <= count; k++) begin
        read.register_index = register_index;
        read.beat_index     = (first + k) % BEATS;
        pending.push_back(read);
      end
    end

    // Reads under a load stream, with holds
    loads_on     = 1'b1;
    load_percent = 70;
    t            = 1;
    idle         = 0;
    while (t < CYCLE_LIMIT && idle < 16) begin
      if (pending.size() == 0) begin
        loads_on = 1'b0;
      end
      plan_edge(t);
      @(posedge clk);
      if (stage[8] >= 0 && !hold_plan[t]) begin
        tally(stage[8]);
      end
      advance_stages();
      @(negedge clk);
      check_outputs();
      idle = (pending.size() == 0 && !slot_valid[0] && !slot_valid[1]) ? idle + 1 : 0;
      t++;
    end

    if (pending.size() != 0 || slot_valid[0] || slot_valid[1]) begin
      failures++;
      $display("FAIL traffic did not finish in %0d cycles", CYCLE_LIMIT);
    end

    idle_edges(12);

    // Class 0 takes every byte
    table_bytes[0] = 8'h00;
    table_bytes[1] = 8'hff;
    for (int n = 0; n < TABLE_BYTES; n++) begin
      class_table[8 * n +: 8] = table_bytes[n];
    end
    idle_edges(2);

    // Bubbles between MATCH beats
    stale_bubbles(64);

    // Resets under hold
    reset_under_hold(2, 1);
    reset_under_hold(3, 3);

    // Reset in the middle of a hold
    for (int n = 0; n < 5; n++) begin
      last_read = pick_read(KIND_MATCH, 8'($urandom), 1'($urandom));
      directed_edge(1'b1, last_read, 1'b0, 1'b0);
    end
    directed_edge(1'b0, last_read, 1'b1, 1'b0);
    directed_edge(1'b0, last_read, 1'b1, 1'b1);
    rst = 1'b0;
    check_reset_state();

    $display("beats: %0d store, %0d classify, %0d match or find", count_store, count_classify, count_scan);
    $display("full matches: %0d, of them %0d in bytes 0 to 2", count_matches, count_carry_matches);
    $display("loads: %0d (banks %0d %0d %0d %0d), pushes %0d, drains %0d, full-buffer stalls %0d",
             count_loads, count_bank_loads[0], count_bank_loads[1], count_bank_loads[2],
             count_bank_loads[3], count_pushes, count_drains, count_full_stalls);
    $display("hold cycles: %0d, cancelled reads: %0d, cycles: %0d", count_hold_cycles, count_cancelled, t);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "lane bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
