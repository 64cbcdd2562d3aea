// ============================================================================
// tasu_key_compare.sv : parallel-prefix unsigned greater-than compare
// ============================================================================

module tasu_key_compare #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] left,
  input  logic [WIDTH-1:0] right,
  output logic             greater
);

  // Each node merges the greater and equal signals of two adjacent bit
  // groups with the carry operator of the prefix adders (VLSI Arithmetic,
  // Lecture 6, Prefix Adders), the upper group taking the role of the
  // generate side. Only the prefix over all bits is used, so the network
  // keeps the cone of that one output, a radix-2 tree of depth
  // log2(WIDTH). Bits above WIDTH are padded as equal.
  localparam int LEVELS = $clog2(WIDTH);
  localparam int SPAN = 1 << LEVELS;

  // The equal signal of the lowest group at each level has no use.
  logic [2*SPAN-1:1] group_greater;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*SPAN-1:2] group_equal;
  /* verilator lint_on UNUSEDSIGNAL */

  // --------------------------------------------------------------------------
  // Bit signals
  // --------------------------------------------------------------------------
  for (genvar bit_index = 0; bit_index < SPAN; bit_index++) begin : g_bits
    if (bit_index < WIDTH) begin : g_used
      assign group_greater[SPAN + bit_index] = left[bit_index] && !right[bit_index];
      assign group_equal[SPAN + bit_index] = left[bit_index] == right[bit_index];
    end else begin : g_padded
      assign group_greater[SPAN + bit_index] = 1'b0;
      assign group_equal[SPAN + bit_index] = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Prefix tree
  // --------------------------------------------------------------------------
  for (genvar node = 1; node < SPAN; node++) begin : g_nodes
    assign group_greater[node] = group_greater[2 * node + 1]
                              || (group_equal[2 * node + 1] && group_greater[2 * node]);
    if (node > 1) begin : g_equal
      assign group_equal[node] = group_equal[2 * node + 1] && group_equal[2 * node];
    end
  end

  assign greater = group_greater[1];

endmodule
