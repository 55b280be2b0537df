// ============================================================================
// smu_tb_pkg.sv -- operation semantics for the string-match unit testbench
// ============================================================================

package smu_tb_pkg;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int REGISTERS   = 32;
  localparam int BEATS       = 8;
  localparam int BEAT_BYTES  = 256;
  localparam int BEAT_BITS   = 2048;
  localparam int TABLE_BYTES = 17;
  localparam int OP_BITS     = 96;
  localparam int SCAN_PORTS  = 72;

  localparam logic [1:0] STORE    = 2'd0;
  localparam logic [1:0] CLASSIFY = 2'd1;
  localparam logic [1:0] MATCH    = 2'd2;
  localparam logic [1:0] FIND     = 2'd3;

  localparam logic [15:0] NO_MATCH = 16'hFFFF;
  localparam logic [3:0]  STATE_Q0 = 4'b0001;

  typedef logic [BEAT_BITS-1:0]       beat_t;
  typedef logic [8*TABLE_BYTES-1:0]   table_t;
  typedef logic [OP_BITS-1:0]         op_t;

  // ==========================================================================
  // Operation fields
  // ==========================================================================

  function automatic logic [1:0] op_kind(op_t op);
    return op[1:0];
  endfunction

  function automatic logic [4:0] op_register(op_t op);
    return op[6:2];
  endfunction

  function automatic logic [2:0] op_first(op_t op);
    return op[9:7];
  endfunction

  function automatic int op_beats(op_t op);
    return int'(op[12:10]) + 1;
  endfunction

  function automatic logic op_continue(op_t op);
    return op[13];
  endfunction

  function automatic logic [7:0] op_steps(op_t op);
    return op[21:14];
  endfunction

  function automatic logic op_delimit(op_t op);
    return op[22];
  endfunction

  // Beat read at a position of the operation's range
  function automatic logic [2:0] op_beat(op_t op, int position);
    return 3'(int'(op[9:7]) + position);
  endfunction

  function automatic op_t make_op(logic [1:0] kind, int register, int first,
                                  int beats, logic continue_scan,
                                  logic [7:0] steps, logic delimit);
    op_t op;
    op        = '0;
    op[1:0]   = kind;
    op[6:2]   = 5'(register);
    op[9:7]   = 3'(first);
    op[12:10] = 3'(beats - 1);
    op[13]    = continue_scan;
    op[21:14] = steps;
    op[22]    = delimit;
    return op;
  endfunction

  function automatic string kind_name(logic [1:0] kind);
    case (kind)
      STORE:    return "STORE";
      CLASSIFY: return "CLASSIFY";
      MATCH:    return "MATCH";
      default:  return "FIND";
    endcase
  endfunction

  function automatic string op_text(op_t op);
    return $sformatf("%s v%0d first=%0d count=%0d continue=%0d steps=%0d%0d%0d%0d delimit=%0d",
                     kind_name(op_kind(op)), op_register(op), op_first(op),
                     op_beats(op) - 1, op_continue(op), op[15:14], op[17:16],
                     op[19:18], op[21:20], op_delimit(op));
  endfunction

  // ==========================================================================
  // Class table
  // ==========================================================================

  function automatic logic [7:0] table_byte(table_t table_bytes, int n);
    return table_bytes[8*n +: 8];
  endfunction

  function automatic table_t set_range(table_t table_bytes, int k, int r,
                                       logic [7:0] low, logic [7:0] high);
    table_t result;
    result                     = table_bytes;
    result[8*(4*k+2*r) +: 8]   = low;
    result[8*(4*k+2*r+1) +: 8] = high;
    return result;
  endfunction

  function automatic table_t set_delimiter(table_t table_bytes,
                                           logic [7:0] delimiter);
    table_t result;
    result          = table_bytes;
    result[135:128] = delimiter;
    return result;
  endfunction

  function automatic logic [3:0] class_bits(table_t table_bytes,
                                            logic [7:0] value);
    logic [3:0] bits;
    for (int k = 0; k < 4; k++) begin
      bits[k] = 1'b0;
      for (int r = 0; r < 2; r++) begin
        if (value >= table_bytes[8*(4*k+2*r) +: 8] &&
            value <= table_bytes[8*(4*k+2*r+1) +: 8]) begin
          bits[k] = 1'b1;
        end
      end
    end
    return bits;
  endfunction

  function automatic beat_t classify_beat(beat_t data, table_t table_bytes);
    beat_t      result;
    logic [7:0] value;
    result = '0;
    for (int j = 0; j < BEAT_BYTES; j++) begin
      value = data[8*j +: 8];
      result[8*j +: 4] = class_bits(table_bytes, value);
      result[8*j + 4]  = (value == table_bytes[135:128]);
    end
    return result;
  endfunction

  // ==========================================================================
  // Pattern scan
  // ==========================================================================

  // MATCH result beat; state runs on, found and first_byte give the
  // lowest full match of the beat
  function automatic beat_t scan_beat(beat_t data, table_t table_bytes,
                                      logic [7:0] steps, logic delimit,
                                      inout logic [3:0] state,
                                      output logic found,
                                      output logic [7:0] first_byte);
    beat_t      result;
    logic [7:0] value;
    logic [3:0] classes;
    logic [3:0] hits;
    logic [3:0] after;
    logic       reset;
    logic       full;
    result     = '0;
    found      = 1'b0;
    first_byte = '0;
    for (int j = 0; j < BEAT_BYTES; j++) begin
      value   = data[8*j +: 8];
      classes = class_bits(table_bytes, value);
      for (int k = 0; k < 4; k++) begin
        hits[k] = classes[steps[2*k +: 2]];
      end
      reset = delimit && (value == table_bytes[135:128]);
      full  = state[3] && hits[3] && !reset;
      if (reset) begin
        after = STATE_Q0;
      end else begin
        after = {state[2] && hits[2], state[1] && hits[1],
                 state[0] && hits[0], 1'b1};
      end
      state = after;
      result[8*j +: 5] = {full, after};
      if (full && !found) begin
        found      = 1'b1;
        first_byte = 8'(j);
      end
    end
    return result;
  endfunction

  // ==========================================================================
  // Ring chain
  // ==========================================================================

  // The chain holds T(16-n) in byte n once a table has been shifted in
  function automatic table_t table_from_chain(logic [7:0] chain [TABLE_BYTES]);
    table_t result;
    for (int n = 0; n < TABLE_BYTES; n++) begin
      result[8*n +: 8] = chain[16 - n];
    end
    return result;
  endfunction

  // ==========================================================================
  // Pseudo-random numbers
  // ==========================================================================

  function automatic logic [63:0] xorshift(logic [63:0] seed);
    logic [63:0] value;
    value = seed;
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    return value;
  endfunction

endpackage
