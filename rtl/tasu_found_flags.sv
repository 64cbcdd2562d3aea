// ============================================================================
// tasu_found_flags.sv : found flags by tile, parity and quad
// ============================================================================

module tasu_found_flags (
  input  logic       clk,
  input  logic       reset,
  input  logic       test_enable,
  input  logic       clear_valid,
  input  logic       clear_tile,
  input  logic       clear_parity,
  input  logic       set_valid,
  input  logic       set_tile,
  input  logic       set_parity,
  input  logic [5:0] set_quad,
  input  logic [1:0] set_mask,
  input  logic       read_tile,
  input  logic [5:0] read_quad,
  output logic [3:0] read_flags
);

  localparam int QUADS = tasu_pkg::QUADS;

  // One group for each tile buffer and parity, indexed {tile, parity}
  logic [3:0][QUADS-1:0][1:0] flags;

  // --------------------------------------------------------------------------
  // Groups
  // --------------------------------------------------------------------------
  for (genvar group = 0; group < 4; group++) begin : g_groups
    logic                  group_clear;
    logic                  group_set;
    logic                  group_clk;
    logic [QUADS-1:0][1:0] group_flags;

    assign group_clear = reset || (clear_valid && {clear_tile, clear_parity} == 2'(group));
    assign group_set = set_valid && {set_tile, set_parity} == 2'(group);

    tasu_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_clear || group_set),
      .test_enable (test_enable),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int quad = 0; quad < QUADS; quad++) begin
        if (group_clear) begin
          group_flags[quad] <= 2'b00;
        end else if (group_set && set_quad == 6'(quad)) begin
          group_flags[quad] <= group_flags[quad] | set_mask;
        end
      end
    end

    assign flags[group] = group_flags;
  end

  // --------------------------------------------------------------------------
  // Read
  // --------------------------------------------------------------------------
  assign read_flags = {flags[{read_tile, 1'b1}][read_quad], flags[{read_tile, 1'b0}][read_quad]};

endmodule
