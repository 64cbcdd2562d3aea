// ============================================================================
// tasu_east.sv : tag turnaround and drain output register
// ============================================================================

module tasu_east
  import tasu_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         request_valid,
  input  logic         request_tile,
  input  logic [5:0]   request_quad,
  output tag_word_t    turn_word,

  input  drn_word_t    east_word,
  output logic         drn_valid,
  output logic         drn_last,
  output logic [7:0]   drn_pixel,
  output logic [255:0] drn_rgba
);

  localparam int LAST = EAST_TURN_CYCLES - 1;

  logic [LAST:0] turn_valid;
  logic          turn_tile [EAST_TURN_CYCLES];
  logic [5:0]    turn_quad [EAST_TURN_CYCLES];
  logic          output_clk;

  // --------------------------------------------------------------------------
  // Tag turnaround
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      turn_valid <= '0;
    end else begin
      turn_valid <= {turn_valid[LAST-1:0], request_valid};
    end
  end

  always_ff @(posedge clk) begin
    turn_tile[0] <= request_tile;
    turn_quad[0] <= request_quad;
    for (int stage = 1; stage < EAST_TURN_CYCLES; stage++) begin
      turn_tile[stage] <= turn_tile[stage - 1];
      turn_quad[stage] <= turn_quad[stage - 1];
    end
  end

  // Empty payload for the slices to fill
  always_comb begin
    turn_word.valid = turn_valid[LAST];
    turn_word.tile  = turn_tile[LAST];
    turn_word.quad  = turn_quad[LAST];
    turn_word.mask  = '0;
    turn_word.id    = '0;
  end

  // --------------------------------------------------------------------------
  // Drain output register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      drn_valid <= 1'b0;
    end else begin
      drn_valid <= east_word.valid;
    end
  end

  tasu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (east_word.valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    drn_last  <= east_word.last;
    drn_pixel <= east_word.pixel;
    drn_rgba  <= east_word.rgba;
  end

endmodule
