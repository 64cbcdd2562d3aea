// ============================================================================
// tasu_blend_lane.sv : front-to-back blend of one sample
// ============================================================================

module tasu_blend_lane #(
  parameter int TARGET_WIDTH = 7
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_enable,
  input  logic                    in_valid,
  input  logic [TARGET_WIDTH-1:0] in_target,
  input  logic [63:0]             in_accumulated,
  input  logic [63:0]             in_source,
  output logic                    out_valid,
  output logic [TARGET_WIDTH-1:0] out_target,
  output logic [63:0]             out_color
);

  // --------------------------------------------------------------------------
  // Stage valid bits
  // --------------------------------------------------------------------------
  logic prepare_valid;
  logic sum_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      prepare_valid <= 1'b0;
      sum_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      prepare_valid <= in_valid;
      sum_valid <= prepare_valid;
      out_valid <= sum_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Stage clocks
  // --------------------------------------------------------------------------
  logic prepare_clk;
  logic sum_clk;
  logic result_clk;

  tasu_clock_gate u_prepare_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (prepare_clk)
  );

  tasu_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (prepare_valid),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  tasu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  // --------------------------------------------------------------------------
  // Transparency
  // --------------------------------------------------------------------------
  logic [15:0] transparency;

  tasu_fp16_one_minus u_transparency (
    .operand (in_accumulated[63:48]),
    .result  (transparency)
  );

  // --------------------------------------------------------------------------
  // Channels R, G, B and A
  // --------------------------------------------------------------------------
  logic [63:0] blended;

  for (genvar channel = 0; channel < 4; channel++) begin : g_channels
    tasu_fp16_fma u_fma (
      .prepare_clk  (prepare_clk),
      .sum_clk      (sum_clk),
      .multiplicand (transparency),
      .multiplier   (in_source[16 * channel +: 16]),
      .addend       (in_accumulated[16 * channel +: 16]),
      .result       (blended[16 * channel +: 16])
    );
  end

  // --------------------------------------------------------------------------
  // Write target and result
  // --------------------------------------------------------------------------
  logic [TARGET_WIDTH-1:0] prepare_target;
  logic [TARGET_WIDTH-1:0] sum_target;

  always_ff @(posedge prepare_clk) begin
    prepare_target <= in_target;
  end

  always_ff @(posedge sum_clk) begin
    sum_target <= prepare_target;
  end

  always_ff @(posedge result_clk) begin
    out_target <= sum_target;
    out_color <= blended;
  end

endmodule
