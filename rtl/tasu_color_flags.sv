// ============================================================================
// tasu_color_flags.sv : color valid flags by tile and quad
// ============================================================================

module tasu_color_flags (
  input  logic       clk,
  input  logic       reset,
  input  logic       test_enable,
  input  logic [1:0] set_mask,
  input  logic [6:0] set_address,
  input  logic       clear_valid,
  input  logic [6:0] clear_address,
  input  logic [6:0] read_address,
  output logic [1:0] read_flags
);

  localparam int QUADS = tasu_pkg::QUADS;

  // One group for each tile buffer
  logic [1:0][QUADS-1:0][1:0] flags;

  // --------------------------------------------------------------------------
  // Groups
  // --------------------------------------------------------------------------
  for (genvar tile = 0; tile < 2; tile++) begin : g_tiles
    logic                  tile_set;
    logic                  tile_clear;
    logic                  tile_clk;
    logic [QUADS-1:0][1:0] tile_flags;

    assign tile_set = (set_mask != 2'b00) && set_address[6] == 1'(tile);
    assign tile_clear = clear_valid && clear_address[6] == 1'(tile);

    tasu_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || tile_set || tile_clear),
      .test_enable (test_enable),
      .gated_clk   (tile_clk)
    );

    always_ff @(posedge tile_clk) begin
      for (int quad = 0; quad < QUADS; quad++) begin
        if (reset) begin
          tile_flags[quad] <= 2'b00;
        end else if (tile_clear && clear_address[5:0] == 6'(quad)) begin
          tile_flags[quad] <= 2'b00;
        end else if (tile_set && set_address[5:0] == 6'(quad)) begin
          tile_flags[quad] <= tile_flags[quad] | set_mask;
        end
      end
    end

    assign flags[tile] = tile_flags;
  end

  // --------------------------------------------------------------------------
  // Read
  // --------------------------------------------------------------------------
  assign read_flags = flags[read_address[6]][read_address[5:0]];

endmodule
