// ============================================================================
// ring_tb.sv -- development bench of the class-table crossing
// ============================================================================

`timescale 1ns/1ps

module ring_tb;
  import smu_pkg::*;

  localparam real CORE_PERIOD = 0.937;
  localparam real RING_PERIOD = 10.0;

  // An operation accepted this long after the edge that samples an update
  // uses that table or a later one (interface datasheet, section 7.2).
  localparam real UPDATE_BOUND = 40.0 * CORE_PERIOD + 6.0 * RING_PERIOD;

  // ==========================================================================
  // Clocks, reset pins and design
  // ==========================================================================

  logic                  core_clk    = 1'b0;
  logic                  ring_clk    = 1'b0;
  logic                  core_rst_n  = 1'b0;
  logic                  ring_rst_n  = 1'b0;
  logic                  core_rst;
  logic                  ring_rst;
  logic [7:0]            ring_in     = 8'h00;
  logic                  ring_shift  = 1'b0;
  logic                  ring_update = 1'b0;
  logic [7:0]            ring_out;
  logic [TABLE_BITS-1:0] shadow;
  logic                  table_req;
  logic                  table_ack;
  logic                  copy_req;
  logic                  table_waiting;
  logic                  table_take;
  logic                  table_valid;
  logic [TABLE_BITS-1:0] class_table;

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
  // Random numbers and failures
  // ==========================================================================

  int unsigned random_state = 32'h1234_5678;
  int          errors       = 0;
  int          cases_passed = 0;
  int          cases_failed = 0;

  function automatic int unsigned random_range(input int unsigned low, input int unsigned high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return low + random_state % (high - low + 1);
  endfunction

  function automatic logic [TABLE_BITS-1:0] random_table();
    logic [TABLE_BITS-1:0] table_bits;
    for (int n = 0; n < TABLE_BYTES; n++) begin
      table_bits[8*n +: 8] = 8'(random_range(0, 255));
    end
    return table_bits;
  endfunction

  function automatic void fail(input string name, input string message);
    errors++;
    $display("BENCH FAIL %s: %s at %0t ps", name, message, $time);
  endfunction

  // ==========================================================================
  // Sequencer model
  // ==========================================================================

  // Operations start only while the table is valid and no table waits; the
  // take waits for the operation in flight, as the beat sequencer does.
  int   busy       = 0;
  int   busy_max   = 16;
  logic take_block = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst) begin
      busy <= 0;
    end else if (busy != 0) begin
      busy <= busy - 1;
    end else if (table_valid && !table_waiting && random_range(0, 3) == 0) begin
      busy <= int'(random_range(1, busy_max));
    end
  end

  assign table_take = (busy == 0) && !take_block;

  // ==========================================================================
  // Ring domain model and checks
  // ==========================================================================

  logic [TABLE_BITS-1:0] model_chain  = '0;
  logic [TABLE_BITS-1:0] expect_table = '0;
  logic                  expect_exact = 1'b0;
  logic [TABLE_BITS-1:0] sent[$];
  realtime               shadow_time  = -100.0;
  logic [TABLE_BITS-1:0] update_tables[$];
  realtime               update_times[$];

  always @(posedge ring_clk) begin
    realtime               edge_time;
    logic                  pre_rst;
    logic                  pre_shift;
    logic                  pre_update;
    logic [7:0]            pre_in;
    logic                  pre_req;
    logic                  pre_waiting;
    logic                  pre_ack;
    logic [TABLE_BITS-1:0] pre_shadow;
    logic [TABLE_BITS-1:0] pre_class;

    edge_time   = $realtime;
    pre_rst     = ring_rst;
    pre_shift   = ring_shift;
    pre_update  = ring_update;
    pre_in      = ring_in;
    pre_req     = table_req;
    pre_waiting = table_waiting;
    pre_ack     = table_ack;
    pre_shadow  = shadow;
    pre_class   = class_table;
    #0.1;

    // Chain and expected table
    if (pre_rst) begin
      model_chain = '0;
      if (pre_class !== expect_table) begin
        expect_exact = 1'b0;
      end
      update_tables.delete();
      update_times.delete();
    end else begin
      if (pre_update) begin
        expect_table = model_chain;
        expect_exact = 1'b1;
        update_tables.push_back(model_chain);
        update_times.push_back(edge_time);
      end
      if (pre_shift) begin
        model_chain = {pre_in, model_chain[TABLE_BITS-1:8]};
      end
    end

    // Only the newest update past the bound can still be required.
    while (update_times.size() > 1 && edge_time - update_times[1] >= UPDATE_BOUND) begin
      void'(update_tables.pop_front());
      void'(update_times.pop_front());
    end

    if (ring_out !== (ring_rst ? 8'h00 : model_chain[7:0])) begin
      fail("ring", $sformatf("ring_out %h, chain[16] %h", ring_out, model_chain[7:0]));
    end

    // Shadow and request
    if (pre_rst && table_req) begin
      fail("ring", "request high in ring reset");
    end
    if (shadow !== pre_shadow) begin
      sent.push_back(shadow);
      shadow_time = edge_time;
      if (pre_req || !table_req) begin
        fail("ring", "shadow written without raising the request");
      end
      if (pre_waiting || pre_ack) begin
        fail("ring", "shadow written while the core may capture it");
      end
    end
  end

  // ==========================================================================
  // Core domain checks
  // ==========================================================================

  int   captures          = 0;
  int   captures_in_reset = 0;
  logic core_known        = 1'b0;
  logic model_loaded      = 1'b0;
  logic expect_copy       = 1'b0;
  logic request_last      = 1'b0;
  logic take_missed       = 1'b0;

  function automatic logic newest_update(input realtime now, input logic [TABLE_BITS-1:0] table_bits);
    int required = -1;
    foreach (update_times[i]) begin
      if (now - update_times[i] >= UPDATE_BOUND) begin
        required = i;
      end
    end
    if (required < 0) begin
      return 1'b1;
    end
    for (int i = required; i < update_tables.size(); i++) begin
      if (update_tables[i] === table_bits) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge core_clk) begin
    realtime               edge_time;
    logic                  pre_rst;
    logic                  pre_ack;
    logic                  pre_req;
    logic                  pre_waiting;
    logic                  pre_take;
    logic [TABLE_BITS-1:0] pre_shadow;
    logic [TABLE_BITS-1:0] pre_class;
    logic                  take;
    logic                  loaded_before;

    edge_time   = $realtime;
    pre_rst     = core_rst;
    pre_ack     = table_ack;
    pre_req     = table_req;
    pre_waiting = table_waiting;
    pre_take    = table_take;
    pre_shadow  = shadow;
    pre_class   = class_table;
    #0.1;

    // Take and acknowledge
    take = pre_waiting && (pre_take || pre_rst);
    if (table_ack && !pre_ack) begin
      captures++;
      if (pre_rst) begin
        captures_in_reset++;
      end
    end
    if (take && !table_ack) begin
      if (!take_missed) begin
        fail("core", pre_rst ? "waiting table not taken in core reset" : "waiting table not taken");
      end
    end else if (take) begin
      if (class_table !== pre_shadow) begin
        fail("core", "class table is not the shadow");
      end
      if (edge_time - shadow_time < 2.0 * CORE_PERIOD) begin
        fail("core", $sformatf("shadow captured %0.3f ns after it changed", edge_time - shadow_time));
      end
    end else begin
      if (table_ack && !pre_ack) begin
        fail("core", "acknowledge raised without a take");
      end
      if (class_table !== pre_class) begin
        fail("core", "class table written without a take");
      end
    end
    take_missed = take && !table_ack;

    // The ring side raises no request before it sees the acknowledge low,
    // so the request stays low from the edge before the acknowledge falls.
    if (pre_ack === 1'b1 && table_ack === 1'b0 && (pre_req || request_last)) begin
      fail("core", "acknowledge cleared while the request is high");
    end
    request_last = pre_req;

    // Copy request and loaded
    if (pre_rst === 1'b1) begin
      core_known = 1'b1;
    end
    loaded_before = model_loaded;
    if (pre_rst) begin
      expect_copy  = 1'b0;
      model_loaded = 1'b0;
    end else if (take) begin
      expect_copy  = 1'b0;
      model_loaded = 1'b1;
    end else if (!model_loaded) begin
      expect_copy  = 1'b1;
    end

    if (pre_rst && copy_req) begin
      fail("core", "copy request high in core reset");
    end else if (core_known && copy_req !== expect_copy) begin
      fail("core", $sformatf("copy request %b, expected %b", copy_req, expect_copy));
    end
    if (core_rst && table_valid) begin
      fail("core", "table valid in core reset");
    end else if (core_known && table_valid !== (model_loaded && !core_rst)) begin
      fail("core", $sformatf("table valid %b, expected %b", table_valid, model_loaded && !core_rst));
    end

    // First table after a core reset
    if (core_known && take && !pre_rst && !loaded_before && !newest_update(edge_time, class_table)) begin
      fail("core", "first table after the core reset is older than the last update");
    end
  end

  // ==========================================================================
  // Ring driver
  // ==========================================================================

  task automatic ring_cycle(input logic [7:0] data, input logic shift, input logic update);
    ring_in     = data;
    ring_shift  = shift;
    ring_update = update;
    @(posedge ring_clk);
    #1;
    ring_shift  = 1'b0;
    ring_update = 1'b0;
  endtask

  task automatic shift_table(input logic [TABLE_BITS-1:0] table_bits);
    for (int n = 0; n < TABLE_BYTES; n++) begin
      ring_cycle(table_bits[8*n +: 8], 1'b1, 1'b0);
    end
  endtask

  task automatic load_table(input logic [TABLE_BITS-1:0] table_bits);
    shift_table(table_bits);
    ring_cycle(8'h00, 1'b0, 1'b1);
  endtask

  task automatic ring_align();
    @(posedge ring_clk);
    #1;
  endtask

  // Changed between core edges, so that every monitor sees one value
  task automatic hold_take(input logic value);
    @(negedge core_clk);
    take_block = value;
  endtask

  task automatic enter_core_reset();
    core_rst_n = 1'b0;
    while (!core_rst) ring_cycle(8'h00, 1'b0, 1'b0);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #0.2;
  endtask

  task automatic pulse_core_reset(input int unsigned delay_ps, input int unsigned width_ps);
    #(delay_ps * 1ps);
    core_rst_n = 1'b0;
    #(width_ps * 1ps);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(input int unsigned delay_ps, input int unsigned width_ps);
    #(delay_ps * 1ps);
    ring_rst_n = 1'b0;
    #(width_ps * 1ps);
    ring_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Settling check
  // ==========================================================================

  function automatic logic was_sent(input logic [TABLE_BITS-1:0] table_bits);
    foreach (sent[i]) begin
      if (sent[i] === table_bits) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Every handshake has ended, no further one starts, and the core holds
  // the last table, or one that was sent when a ring reset intervened.
  task automatic settle(input string name);
    int captures_before;
    repeat (80) @(posedge ring_clk);
    captures_before = captures;
    repeat (20) begin
      @(posedge ring_clk);
      #1;
      if (table_req) begin
        fail(name, "request raised after the settling time");
      end
    end
    if (captures != captures_before) begin
      fail(name, "tables taken after the settling time");
    end
    if (table_ack || copy_req || table_waiting || !table_valid) begin
      fail(name, $sformatf("not at rest: ack %b copy %b waiting %b valid %b",
                           table_ack, copy_req, table_waiting, table_valid));
    end
    if (expect_exact && class_table !== expect_table) begin
      fail(name, "class table is not the last update");
    end
    if (!was_sent(class_table)) begin
      fail(name, "class table was never sent");
    end
  endtask

  // The table at the edge that raises table_valid after a core reset
  task automatic first_table(input string name, input logic [TABLE_BITS-1:0] table_bits);
    int cycles = 0;
    while (!table_valid && cycles < 2000) begin
      core_cycles(1);
      cycles++;
    end
    if (!table_valid) begin
      fail(name, "table valid not raised after the core reset");
    end else if (class_table !== table_bits) begin
      fail(name, $sformatf("first table after the core reset %h, expected %h", class_table, table_bits));
    end
  endtask

  // Handshakes of a core reset ended, newest table taken in it
  task automatic check_in_reset(input string name, input logic [TABLE_BITS-1:0] table_bits,
                                input int captures_before);
    if (!core_rst) begin
      fail(name, "core out of reset too early");
    end
    if (captures_in_reset == captures_before) begin
      fail(name, "no table taken in the core reset");
    end
    if (table_req || table_ack) begin
      fail(name, $sformatf("handshake not ended in the core reset: request %b ack %b", table_req, table_ack));
    end
    if (class_table !== table_bits) begin
      fail(name, "class table in the core reset is not the newest update");
    end
  endtask

  task automatic case_result(input string name, input int errors_before);
    if (errors == errors_before) begin
      cases_passed++;
      $display("case %s: pass", name);
    end else begin
      cases_failed++;
      $display("case %s: FAIL", name);
    end
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // Both resets from power-up; the copy request loads the undefined shadow
  task automatic case_power_up();
    int errors_before = errors;
    fork
      pulse_core_reset(0, random_range(20000, 60000));
      pulse_ring_reset(0, random_range(20000, 60000));
    join
    ring_align();
    settle("power_up");
    case_result("power_up", errors_before);
  endtask

  // Byte order of the table and of ring_out
  task automatic case_load();
    logic [TABLE_BITS-1:0] table_a = random_table();
    int                    errors_before = errors;
    load_table(table_a);
    if (ring_out !== table_a[7:0]) begin
      fail("load", "ring_out is not T0 after 17 shifts");
    end
    settle("load");
    if (class_table !== table_a) begin
      fail("load", $sformatf("class table %h, expected %h", class_table, table_a));
    end
    for (int n = 1; n < TABLE_BYTES; n++) begin
      ring_cycle(8'h00, 1'b1, 1'b0);
      if (ring_out !== table_a[8*n +: 8]) begin
        fail("load", $sformatf("ring_out %h after %0d more shifts, expected T%0d", ring_out, n, n));
      end
    end
    case_result("load", errors_before);
  endtask

  // Updates while the core holds off the take; the last one wins
  task automatic case_back_to_back();
    logic [TABLE_BITS-1:0] table_a = random_table();
    logic [TABLE_BITS-1:0] table_b = random_table();
    int                    errors_before = errors;
    hold_take(1'b1);
    load_table(table_a);
    repeat (6) ring_cycle(8'h00, 1'b0, 1'b0);
    if (!table_req || !table_waiting) begin
      fail("back_to_back", "first table not requested");
    end
    shift_table(table_b);
    ring_cycle(8'h00, 1'b0, 1'b1);
    for (int n = 0; n < 6; n++) begin
      ring_cycle(8'(random_range(0, 255)), 1'b1, 1'b1);
    end
    hold_take(1'b0);
    settle("back_to_back");
    hold_take(1'b1);
    load_table(table_b);
    repeat (4) ring_cycle(8'(random_range(0, 255)), 1'b1, 1'b1);
    hold_take(1'b0);
    for (int n = 0; n < 40; n++) begin
      ring_cycle(8'(random_range(0, 255)), 1'b1, 1'b1);
    end
    settle("back_to_back");
    case_result("back_to_back", errors_before);
  endtask

  // An update at every edge, so that one meets the edge that sends a table
  task automatic case_update_stream();
    int errors_before = errors;
    busy_max = 4;
    for (int n = 0; n < 200; n++) begin
      ring_cycle(8'(random_range(0, 255)), 1'(random_range(0, 1)), 1'b1);
    end
    settle("update_stream");
    busy_max = 16;
    case_result("update_stream", errors_before);
  endtask

  // The last update falls on the edge that sends the pending table
  task automatic case_update_at_send();
    int errors_before = errors;
    for (int i = 0; i < 8; i++) begin
      logic request_before;
      hold_take(1'b1);
      load_table(random_table());
      while (!table_req) ring_cycle(8'h00, 1'b0, 1'b0);
      ring_cycle(8'(random_range(0, 255)), 1'b1, 1'b1);
      hold_take(1'b0);
      do begin
        request_before = table_req;
        ring_cycle(8'(random_range(0, 255)), 1'b1, 1'b1);
      end while (request_before || !table_req);
      settle("update_at_send");
    end
    case_result("update_at_send", errors_before);
  endtask

  // A core reset at every phase of a handshake, a second table pending
  task automatic case_core_reset_sweep(input int count);
    int errors_before = errors;
    for (int i = 0; i < count; i++) begin
      logic [TABLE_BITS-1:0] table_a = random_table();
      int unsigned           delay_ps = random_range(0, 80000);
      int unsigned           width_ps = (i % 4 == 3) ? random_range(20000, 200000) : random_range(200, 12000);
      busy_max = int'(random_range(1, 40));
      shift_table(table_a);
      fork
        begin
          ring_cycle(8'h00, 1'b0, 1'b1);
          ring_cycle(8'(random_range(0, 255)), 1'b1, 1'b0);
          ring_cycle(8'h00, 1'b0, 1'b1);
          repeat (random_range(0, 8)) ring_cycle(8'h00, 1'b0, 1'b0);
        end
        pulse_core_reset(delay_ps, width_ps);
      join
      ring_align();
      settle($sformatf("core_reset_sweep %0d", i));
    end
    busy_max = 16;
    case_result("core_reset_sweep", errors_before);
  endtask

  // A ring reset at every phase of a handshake; afterwards a table loads
  task automatic case_ring_reset_sweep(input int count);
    int errors_before = errors;
    for (int i = 0; i < count; i++) begin
      logic [TABLE_BITS-1:0] table_a = random_table();
      int unsigned           delay_ps = random_range(0, 60000);
      int unsigned           width_ps = random_range(300, 40000);
      busy_max = int'(random_range(1, 40));
      shift_table(table_a);
      fork
        begin
          ring_cycle(8'h00, 1'b0, 1'b1);
          ring_cycle(8'(random_range(0, 255)), 1'b1, 1'b0);
          ring_cycle(8'h00, 1'b0, 1'(random_range(0, 1)));
          repeat (random_range(0, 8)) ring_cycle(8'h00, 1'b0, 1'b0);
        end
        pulse_ring_reset(delay_ps, width_ps);
      join
      ring_align();
      settle($sformatf("ring_reset_sweep %0d", i));
      load_table(random_table());
      settle($sformatf("ring_reset_sweep %0d reload", i));
    end
    busy_max = 16;
    case_result("ring_reset_sweep", errors_before);
  endtask

  // Shifts and an update inside a ring reset are ignored
  task automatic case_update_in_ring_reset();
    logic [TABLE_BITS-1:0] table_a = random_table();
    int                    errors_before = errors;
    int                    captures_before;
    load_table(table_a);
    settle("update_in_ring_reset");
    captures_before = captures;
    ring_rst_n = 1'b0;
    while (!ring_rst) ring_cycle(8'h00, 1'b0, 1'b0);
    shift_table(random_table());
    ring_cycle(8'h00, 1'b1, 1'b1);
    ring_cycle(8'h00, 1'b0, 1'b1);
    ring_rst_n = 1'b1;
    while (ring_rst) ring_cycle(8'h00, 1'b0, 1'b0);
    settle("update_in_ring_reset");
    if (captures != captures_before) begin
      fail("update_in_ring_reset", "a table was sent");
    end
    if (class_table !== table_a) begin
      fail("update_in_ring_reset", "class table changed");
    end
    ring_cycle(8'h00, 1'b0, 1'b1);
    settle("update_in_ring_reset");
    if (class_table !== '0) begin
      fail("update_in_ring_reset", "chain not cleared by the ring reset");
    end
    case_result("update_in_ring_reset", errors_before);
  endtask

  // A table sent in a long core reset is taken in it and copied after it;
  // the sequencer holds off the take throughout
  task automatic case_update_in_core_reset();
    logic [TABLE_BITS-1:0] table_a = random_table();
    int                    errors_before = errors;
    int                    captures_before;
    hold_take(1'b1);
    enter_core_reset();
    captures_before = captures_in_reset;
    load_table(table_a);
    repeat (10) ring_cycle(8'h00, 1'b0, 1'b0);
    check_in_reset("update_in_core_reset", table_a, captures_before);
    core_cycles(300);
    core_rst_n = 1'b1;
    hold_take(1'b0);
    captures_before = captures;
    first_table("update_in_core_reset", table_a);
    if (captures == captures_before) begin
      fail("update_in_core_reset", "no copy taken after the core reset");
    end
    settle("update_in_core_reset");
    case_result("update_in_core_reset", errors_before);
  endtask

  // Two or three updates in one long core reset, some during the previous
  // handshake; in odd rounds a second reset 10 cycles after the release
  // brings two more
  task automatic case_updates_in_core_reset();
    int errors_before = errors;
    for (int i = 0; i < 8; i++) begin
      logic [TABLE_BITS-1:0] chain = random_table();
      logic [7:0]            data;
      int                    updates;
      int unsigned           shifts;
      int                    captures_before;
      shift_table(chain);
      enter_core_reset();
      for (int round = 0; round < ((i % 2 == 1) ? 2 : 1); round++) begin
        if (round == 1) begin
          core_rst_n = 1'b1;
          while (core_rst) core_cycles(1);
          core_cycles(10);
          enter_core_reset();
        end
        captures_before = captures_in_reset;
        updates = (round == 0) ? int'(random_range(2, 3)) : 2;
        for (int n = 0; n < updates; n++) begin
          if (round == 1 || n > 0) begin
            shifts = (random_range(0, 1) != 0) ? random_range(1, 3) : random_range(4, TABLE_BYTES);
            repeat (shifts) begin
              data = 8'(random_range(0, 255));
              ring_cycle(data, 1'b1, 1'b0);
              chain = {data, chain[TABLE_BITS-1:8]};
            end
          end
          ring_cycle(8'h00, 1'b0, 1'b1);
          repeat (random_range(0, 5)) ring_cycle(8'h00, 1'b0, 1'b0);
        end
        repeat (10) ring_cycle(8'h00, 1'b0, 1'b0);
        check_in_reset($sformatf("updates_in_core_reset %0d", i), chain, captures_before);
      end
      core_cycles(300);
      core_rst_n = 1'b1;
      first_table($sformatf("updates_in_core_reset %0d", i), chain);
      settle($sformatf("updates_in_core_reset %0d", i));
    end
    case_result("updates_in_core_reset", errors_before);
  endtask

  // A request waits for beats in flight when the core reset starts; a
  // second table is loaded 10 cycles into the reset
  task automatic case_update_over_waiting_request();
    int errors_before = errors;
    for (int i = 0; i < 4; i++) begin
      logic [TABLE_BITS-1:0] table_a = random_table();
      logic [TABLE_BITS-1:0] table_b = random_table();
      int                    captures_before;
      hold_take(1'b1);
      load_table(table_a);
      for (int n = 0; n < 10 && !table_waiting; n++) ring_cycle(8'h00, 1'b0, 1'b0);
      repeat (4) ring_cycle(8'h00, 1'b0, 1'b0);
      if (!table_waiting || class_table === table_a) begin
        fail("update_over_waiting_request", "first table not waiting at the core reset");
      end
      enter_core_reset();
      captures_before = captures_in_reset;
      core_cycles(10);
      load_table(table_b);
      repeat (10) ring_cycle(8'h00, 1'b0, 1'b0);
      check_in_reset("update_over_waiting_request", table_b, captures_before);
      core_cycles(300);
      core_rst_n = 1'b1;
      hold_take(1'b0);
      first_table("update_over_waiting_request", table_b);
      settle("update_over_waiting_request");
    end
    case_result("update_over_waiting_request", errors_before);
  endtask

  // A core reset alone, the ring side idle: no take in the reset, then
  // one copy of the unchanged shadow
  task automatic case_core_reset_copy();
    int                    errors_before = errors;
    int                    captures_before;
    int                    captures_reset;
    logic [TABLE_BITS-1:0] shadow_before;
    for (int i = 0; i < 8; i++) begin
      captures_before = captures;
      captures_reset  = captures_in_reset;
      shadow_before   = shadow;
      #(random_range(0, 10000) * 1ps);
      core_rst_n = 1'b0;
      #(random_range(1000, 30000) * 1ps);
      core_rst_n = 1'b1;
      for (int n = 0; n < 4 && !core_rst; n++) core_cycles(1);
      if (!core_rst) begin
        fail("core_reset_copy", "core not in reset");
      end
      first_table("core_reset_copy", shadow_before);
      ring_align();
      settle("core_reset_copy");
      if (captures_in_reset != captures_reset) begin
        fail("core_reset_copy", "table taken in the core reset");
      end
      if (captures != captures_before + 1) begin
        fail("core_reset_copy", $sformatf("%0d tables taken after the core reset, expected 1",
                                          captures - captures_before));
      end
      if (shadow !== shadow_before || class_table !== shadow) begin
        fail("core_reset_copy", "class table is not the unchanged shadow");
      end
    end
    case_result("core_reset_copy", errors_before);
  endtask

  // Both resets, overlapping in either order, a handshake under way
  task automatic case_both_resets(input int count);
    int errors_before = errors;
    for (int i = 0; i < count; i++) begin
      busy_max = int'(random_range(1, 40));
      shift_table(random_table());
      fork
        begin
          ring_cycle(8'h00, 1'b0, 1'b1);
          repeat (random_range(0, 8)) ring_cycle(8'(random_range(0, 255)), 1'b1, 1'(random_range(0, 1)));
        end
        pulse_core_reset(random_range(0, 60000), random_range(200, 60000));
        pulse_ring_reset(random_range(0, 60000), random_range(200, 60000));
      join
      ring_align();
      settle($sformatf("both_resets %0d", i));
      load_table(random_table());
      settle($sformatf("both_resets %0d reload", i));
    end
    busy_max = 16;
    case_result("both_resets", errors_before);
  endtask

  // A ring reset sampled low at one edge only, while the core acknowledges
  // the copy request after a core reset. The core reset's release sweeps the
  // acknowledge across the ring reset edge, so that at some offsets only the
  // first stage of the acknowledge synchronizer holds it at that edge. A
  // table updated two edges after the reset and sent while the core is busy
  // must still reach the core.
  task automatic case_short_ring_reset(input int count);
    int errors_before = errors;
    int first_stage   = 0;

    // One-cycle operations keep every take within a ring cycle of its
    // request, so that the outcome of an offset does not depend on the seed.
    busy_max = 1;

    for (int i = 0; i < count; i++) begin
      string                 name      = $sformatf("short_ring_reset %0d", i);
      logic [7:0]            delimiter = 8'(random_range(1, 255));
      logic [TABLE_BITS-1:0] table_b   = {delimiter, {(TABLE_BITS - 8){1'b0}}};
      realtime               update_time;

      load_table(random_table());
      settle(name);
      ring_align();

      // Pin low at ring edge 6 only, reset at edge 8
      fork
        pulse_core_reset(0, 5000 + i * 1500);
        pulse_ring_reset(56000, 6000);
        begin
          logic ack_before = 1'b0;
          repeat (8) begin
            @(posedge ring_clk);
            if (ring_rst && table_ack && !ack_before) begin
              first_stage++;
            end
            ack_before = table_ack;
          end
        end
        begin
          repeat (8) ring_cycle(8'h00, 1'b0, 1'b0);
          ring_cycle(delimiter, 1'b1, 1'b0);
          ring_cycle(8'h00, 1'b0, 1'b1);
          update_time = $realtime - 1.0;
          hold_take(1'b1);
          repeat (3) ring_cycle(8'h00, 1'b0, 1'b0);
          hold_take(1'b0);
        end
      join

      // Table B within the update bound
      #(update_time + UPDATE_BOUND - $realtime);
      if (class_table !== table_b) begin
        fail(name, $sformatf("class table %h %0.1f ns after the update, expected %h",
                             class_table, UPDATE_BOUND, table_b));
      end
      settle(name);
    end

    if (first_stage == 0) begin
      fail("short_ring_reset", "acknowledge never in the first sync stage alone at the reset edge");
    end
    busy_max = 16;
    case_result("short_ring_reset", errors_before);
  endtask

  // Random traffic with resets in both domains
  task automatic case_stress(input int length_ns);
    int errors_before = errors;
    bit stop          = 1'b0;
    busy_max = 40;
    fork
      while (!stop) begin
        int unsigned choice = random_range(0, 99);
        if (choice < 70) begin
          ring_cycle(8'(random_range(0, 255)), 1'b1, 1'b0);
        end else if (choice < 80) begin
          ring_cycle(8'h00, 1'b0, 1'b1);
        end else if (choice < 85) begin
          ring_cycle(8'(random_range(0, 255)), 1'b1, 1'b1);
        end else begin
          ring_cycle(8'h00, 1'b0, 1'b0);
        end
      end
      while (!stop) begin
        pulse_core_reset(random_range(20000, 600000), random_range(200, 40000));
      end
      while (!stop) begin
        pulse_ring_reset(random_range(200000, 3000000), random_range(1000, 60000));
      end
      begin
        #(length_ns * 1ns);
        stop = 1'b1;
      end
    join
    ring_align();
    settle("stress");
    load_table(random_table());
    settle("stress reload");
    busy_max = 16;
    case_result("stress", errors_before);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int      seed;
    realtime ring_phase;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E37_79B9 * (seed + 1);
    ring_phase   = random_range(0, 9999) * 0.001;

    fork
      forever begin
        #0.468 core_clk = 1'b1;
        #0.469 core_clk = 1'b0;
      end
      begin
        #(ring_phase);
        forever begin
          #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
        end
      end
    join_none

    #0.05;
    sent.push_back(shadow);
    ring_align();

    case_power_up();
    case_load();
    case_back_to_back();
    case_update_stream();
    case_update_at_send();
    case_update_in_ring_reset();
    case_update_in_core_reset();
    case_updates_in_core_reset();
    case_update_over_waiting_request();
    case_core_reset_copy();
    case_core_reset_sweep(200);
    case_ring_reset_sweep(60);
    case_both_resets(40);
    case_short_ring_reset(48);
    case_stress(40000);

    $display("%0d passed, %0d failed", cases_passed, cases_failed);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
