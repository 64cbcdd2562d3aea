// ============================================================================
// tasu_frag_input.sv : fragment input register and pass limit
// ============================================================================

module tasu_frag_input
  import tasu_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         frag_valid,
  input  logic         frag_ready,
  input  logic         frag_cfg,
  input  logic         frag_last,
  input  logic [5:0]   frag_quad,
  input  logic [15:0]  frag_cov,
  input  logic [15:0]  frag_tag,
  input  logic [511:0] frag_depth,

  input  logic         tile_start,

  output logic         in_valid,
  output logic         in_cfg,
  output logic         in_last,
  output logic [5:0]   in_quad,
  output logic [15:0]  in_cov,
  output logic [15:0]  in_tag,
  output logic [511:0] in_depth,
  output logic [3:0]   pass_limit
);

  logic       transfer;
  logic       input_clk;
  logic       config_word;
  logic       pending_valid;
  logic [3:0] pending_limit;
  logic       pending_clk;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  assign transfer = frag_valid && frag_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= transfer;
    end
  end

  tasu_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_cfg   <= frag_cfg;
    in_last  <= frag_last;
    in_quad  <= frag_quad;
    in_cov   <= frag_cov;
    in_tag   <= frag_tag;
    in_depth <= frag_depth;
  end

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------
  assign config_word = in_valid && in_cfg;

  // Pending word
  tasu_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (config_word),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_limit <= in_depth[3:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else if (config_word) begin
      pending_valid <= 1'b1;
    end else if (tile_start) begin
      pending_valid <= 1'b0;
    end
  end

  // Limit of the peeling tile
  always_ff @(posedge clk) begin
    if (reset) begin
      pass_limit <= 4'(PASS_LIMIT_RESET);
    end else if (tile_start && pending_valid) begin
      pass_limit <= pending_limit;
    end
  end

endmodule
