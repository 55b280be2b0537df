// ============================================================================
// scan_checker.sv -- shifts known patterns through every scan chain
// ============================================================================

module scan_checker #(
  parameter int CHAINS     = 6,
  parameter int MAX_LENGTH = 1024
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  input  int                scan_inputs,
  input  int                scan_outputs
);

  localparam int FLUSH_END   = MAX_LENGTH;
  localparam int MARKER      = FLUSH_END + 1;
  localparam int MARKER_END  = FLUSH_END + MAX_LENGTH;
  localparam int ALTERNATING = MARKER_END + 1;
  localparam int RANDOM      = MARKER_END + MAX_LENGTH + 1;
  localparam int TRAILING    = RANDOM + MAX_LENGTH;
  localparam int SHIFTS      = TRAILING + MAX_LENGTH - 1;

  // Shift n drives driven[n] before its clock edge and samples captured[n]
  // after it.
  logic [CHAINS-1:0] driven   [1:SHIFTS];
  logic [CHAINS-1:0] captured [1:SHIFTS];
  int                table_length   [CHAINS];
  int                table_inverted [CHAINS];
  int                table_rows;

  // ==========================================================================
  // Netlist chain table
  // ==========================================================================

  task automatic read_table(output bit found);
    string path;
    string line;
    int    file;
    int    chain;
    int    length;
    int    inverted;

    found      = 1'b0;
    table_rows = 0;
    for (int index = 0; index < CHAINS; index++) begin
      table_length[index]   = -1;
      table_inverted[index] = -1;
    end

    if (!$value$plusargs("chains=%s", path)) begin
      $error("no chain table given (+chains=FILE)");
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("cannot open the chain table %s", path);
      return;
    end

    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%d %d %d", chain, length, inverted) != 3) begin
        continue;
      end
      table_rows++;
      if (chain >= 0 && chain < CHAINS) begin
        table_length[chain]   = length;
        table_inverted[chain] = inverted;
      end
    end
    $fclose(file);
    found = 1'b1;
  endtask

  // ==========================================================================
  // Shifting
  // ==========================================================================

  task automatic shift_once(int shift, logic [CHAINS-1:0] value);
    driven[shift] = value;
    scan_in       = value;
    @(posedge clk);
    @(negedge clk);
    captured[shift] = scan_out;
  endtask

  function automatic logic [CHAINS-1:0] random_bits();
    logic [CHAINS-1:0] value;
    for (int index = 0; index < CHAINS; index++) begin
      value[index] = 1'($urandom());
    end
    return value;
  endfunction

  initial begin
    bit found;
    int passed;
    int failed;

    scan_in = '0;
    read_table(found);
    @(negedge clk);

    // Zeros, the walking one, alternating and random bits, zeros
    for (int shift = 1; shift <= SHIFTS; shift++) begin
      if (shift == MARKER) begin
        shift_once(shift, '1);
      end else if (shift >= ALTERNATING && shift < RANDOM) begin
        shift_once(shift, {CHAINS{1'(shift)}});
      end else if (shift >= RANDOM && shift < TRAILING) begin
        shift_once(shift, random_bits());
      end else begin
        shift_once(shift, '0);
      end
    end

    // Each chain on its own
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic flushed;
      int   length;
      int   mismatches;
      int   first_mismatch;
      logic expected;

      // Length and inversion from the walking one
      flushed = captured[FLUSH_END][chain];
      length  = 0;
      for (int shift = MARKER; shift <= MARKER_END && length == 0; shift++) begin
        if (captured[shift][chain] !== flushed) begin
          length = shift - MARKER + 1;
        end
      end

      if ($isunknown(flushed)) begin
        $error("chain %0d: output %b after %0d zeros", chain, flushed, FLUSH_END);
        failed++;
        continue;
      end
      if (length == 0) begin
        $error("chain %0d: no walking one within %0d shifts", chain, MAX_LENGTH);
        failed++;
        continue;
      end

      // Every output bit from the end of the first flush on
      mismatches     = 0;
      first_mismatch = 0;
      for (int shift = FLUSH_END; shift <= SHIFTS; shift++) begin
        expected = driven[shift - length + 1][chain] ^ flushed;
        if (captured[shift][chain] !== expected) begin
          if (mismatches == 0) begin
            first_mismatch = shift;
          end
          mismatches++;
        end
      end

      if (mismatches != 0) begin
        $error("chain %0d: %0d wrong bits, first at shift %0d (%b for %b), length %0d",
               chain, mismatches, first_mismatch, captured[first_mismatch][chain],
               driven[first_mismatch - length + 1][chain] ^ flushed, length);
        failed++;
      end else if (length != table_length[chain] || int'(flushed) != table_inverted[chain]) begin
        $error("chain %0d: %0d registers, inverted %b, against %0d and %0d in the netlist",
               chain, length, flushed, table_length[chain], table_inverted[chain]);
        failed++;
      end else begin
        $display("chain %0d: %0d registers, %s, pass", chain, length,
                 flushed ? "inverting" : "not inverting");
        passed++;
      end
    end

    // Chain count against the scan ports
    if (!found || table_rows != CHAINS || scan_inputs != CHAINS || scan_outputs != CHAINS) begin
      $error("%0d chains expected, %0d in the netlist table, %0d scan inputs, %0d scan outputs",
             CHAINS, table_rows, scan_inputs, scan_outputs);
      failed++;
    end

    $display("scan: %0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed == CHAINS) begin
      $display("SCAN PASS: %0d chains on %0d scan ports, %0d shifts", passed, scan_outputs, SHIFTS);
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
