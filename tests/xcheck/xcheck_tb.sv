// ============================================================================
// xcheck_tb.sv -- four-state reset check of the top level
// ============================================================================

`timescale 1ps / 1ps

module xcheck_tb;

  import smu_pkg::*;

  localparam int CORE_HALF_PS  = 468;
  localparam int RING_HALF_PS  = 5000;
  localparam int RING_START_PS = 3300;
  localparam int SETTLE_RING   = 3;
  localparam int RESET_RING    = 8;
  localparam int IDLE_CORE     = 300;

  localparam int OUTPUTS       = 4;
  localparam int PHASES        = 2;
  localparam int IN_RESET      = 0;
  localparam int AFTER         = 1;

  // ==========================================================================
  // Unit under test, inputs idle
  // ==========================================================================

  logic                   core_clk     = 1'b0;
  logic                   core_rst_n   = 1'b0;
  logic                   issue_valid  = 1'b0;
  logic [OP_BITS-1:0]     issue_op     = '0;
  logic                   issue_ready;
  logic                   load_valid   = 1'b0;
  logic [4:0]             load_reg     = '0;
  logic [2:0]             load_beat    = '0;
  logic [BEAT_BITS-1:0]   load_data    = '0;
  logic                   result_valid;
  logic [BEAT_BITS-1:0]   result_data;
  logic                   result_ready = 1'b1;
  logic                   match_valid;
  logic [15:0]            match_index;
  logic                   ring_clk     = 1'b0;
  logic                   ring_rst_n   = 1'b0;
  logic [7:0]             ring_in      = '0;
  logic                   ring_shift   = 1'b0;
  logic                   ring_update  = 1'b0;
  logic [7:0]             ring_out;
  logic                   scan_en      = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in      = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  string_match_unit dut (.*);

  always #(CORE_HALF_PS) core_clk = ~core_clk;

  initial begin
    #(RING_START_PS);
    forever #(RING_HALF_PS) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Samples
  // ==========================================================================

  // scan_out is a test output: with scan_en low it shows the last register
  // of its chain, a data register without reset, so it is not judged here.
  string names  [OUTPUTS] = '{"issue_ready", "result_valid", "match_valid", "ring_out"};
  int    widths [OUTPUTS] = '{1, 1, 1, 8};

  int                     samples   [OUTPUTS][PHASES];
  int                     bad       [OUTPUTS][PHASES];
  time                    first_bad [OUTPUTS][PHASES];
  logic [SCAN_CHAINS-1:0] bad_value [OUTPUTS][PHASES];
  int                     phase = -1;
  bit                     ready_seen;

  function automatic int unknown_bits(logic [SCAN_CHAINS-1:0] value);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < SCAN_CHAINS; bit_index++) begin
      count += int'($isunknown(value[bit_index]));
    end
    return count;
  endfunction

  function automatic string bits_text(logic [SCAN_CHAINS-1:0] value, int width);
    string text;
    text = "";
    for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
      text = {text, $sformatf("%b", value[bit_index])};
    end
    return text;
  endfunction

  // A control output must be known, and low while its domain is in reset.
  // ring_out is data, but reads zero in reset.
  task automatic sample(int index, logic [SCAN_CHAINS-1:0] value, bit low_in_reset);
    bit wrong;

    wrong = $isunknown(value) || (phase == IN_RESET && low_in_reset && value != '0);
    samples[index][phase]++;
    if (wrong) begin
      if (bad[index][phase] == 0) begin
        first_bad[index][phase] = $time;
        bad_value[index][phase] = value;
      end
      bad[index][phase]++;
    end
  endtask

  always @(negedge core_clk) begin
    if (phase >= 0) begin
      sample(0, SCAN_CHAINS'(issue_ready), 1'b1);
      sample(1, SCAN_CHAINS'(result_valid), 1'b1);
      sample(2, SCAN_CHAINS'(match_valid), 1'b1);
      if (phase == AFTER && issue_ready === 1'b1) begin
        ready_seen = 1'b1;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (phase >= 0) begin
      sample(3, SCAN_CHAINS'(ring_out), 1'b1);
    end
  end

  // ==========================================================================
  // Both resets with the clocks running, then idle
  // ==========================================================================

  initial begin
    int passed;
    int failed;

    // Each domain enters reset at its second edge with the pin low
    repeat (SETTLE_RING) @(posedge ring_clk);
    @(negedge core_clk);
    phase = IN_RESET;
    repeat (RESET_RING - SETTLE_RING) @(posedge ring_clk);

    // Release between edges of both clocks
    #(CORE_HALF_PS / 2);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    phase      = AFTER;
    repeat (IDLE_CORE) @(posedge core_clk);
    @(negedge core_clk);
    phase = -1;

    // One check for each output in each phase
    passed = 0;
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      for (int check = 0; check < PHASES; check++) begin
        string when;

        when = check == IN_RESET ? "in reset" : "after reset";
        if (samples[index][check] == 0) begin
          $error("%s %s: no samples", names[index], when);
          failed++;
        end else if (bad[index][check] != 0) begin
          $error("%s %s: %0d of %0d samples wrong, first at %0t ps: %0d of %0d bits unknown, %s",
                 names[index], when, bad[index][check], samples[index][check], first_bad[index][check],
                 unknown_bits(bad_value[index][check]), widths[index],
                 bits_text(bad_value[index][check], widths[index]));
          failed++;
        end else begin
          $display("%s %s: %0d samples, pass", names[index], when, samples[index][check]);
          passed++;
        end
      end
    end

    // The core takes the ring side's table after its reset
    if (ready_seen) begin
      $display("issue_ready after the table copy: pass");
      passed++;
    end else begin
      $error("issue_ready never rose in %0d idle cycles", IDLE_CORE);
      failed++;
    end

    $display("xcheck: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
