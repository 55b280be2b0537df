// ============================================================================
// smu_pkg.sv -- sizes and operation fields of the string-match unit
// ============================================================================

package smu_pkg;

  // Sizes
  localparam int LANES          = 8;
  localparam int LANE_BYTES     = 32;
  localparam int LANE_BITS      = 8 * LANE_BYTES;
  localparam int BEAT_BITS      = LANES * LANE_BITS;
  localparam int REGS           = 32;
  localparam int BEATS          = 8;
  localparam int BANKS          = 4;
  localparam int WORDS          = 64;
  localparam int TABLE_BYTES    = 17;
  localparam int TABLE_BITS     = 8 * TABLE_BYTES;
  localparam int OP_BITS        = 96;
  localparam int LANE_CHAINS    = 6;
  localparam int TOP_CHAINS     = 24;
  localparam int SCAN_CHAINS    = LANES * LANE_CHAINS + TOP_CHAINS;

  // Operation kinds
  localparam logic [1:0] KIND_STORE    = 2'd0;
  localparam logic [1:0] KIND_CLASSIFY = 2'd1;
  localparam logic [1:0] KIND_MATCH    = 2'd2;
  localparam logic [1:0] KIND_FIND     = 2'd3;

  // Operation fields
  localparam int OP_KIND_LSB     = 0;
  localparam int OP_REG_LSB      = 2;
  localparam int OP_FIRST_LSB    = 7;
  localparam int OP_COUNT_LSB    = 10;
  localparam int OP_CONTINUE     = 13;
  localparam int OP_STEPS_LSB    = 14;
  localparam int OP_DELIMIT      = 22;
  localparam int OP_USED_BITS    = 23;

endpackage
