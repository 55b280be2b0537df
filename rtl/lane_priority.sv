// ============================================================================
// lane_priority.sv -- lowest set flag of the lane bytes
// ============================================================================

module lane_priority #(
  parameter int WIDTH      = 32,
  parameter int INDEX_BITS = 5
) (
  input  logic [WIDTH-1:0]      flags,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  assign found = |flags;

  always_comb begin
    index = '0;
    for (int position = WIDTH - 1; position >= 0; position--) begin
      if (flags[position]) begin
        index = INDEX_BITS'(position);
      end
    end
  end

endmodule
