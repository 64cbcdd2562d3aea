// ============================================================================
// tasu_chain_stage.sv : one chain hop register with fill
// ============================================================================

module tasu_chain_stage #(
  parameter int WIDTH = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] in_word,
  input  logic [WIDTH-2:0] fill,
  output logic [WIDTH-1:0] out_word
);

  // --------------------------------------------------------------------------
  // Valid bit
  // --------------------------------------------------------------------------
  logic in_valid;
  logic out_valid;

  assign in_valid = in_word[WIDTH-1];

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Word data
  // --------------------------------------------------------------------------
  // The slice's own fields arrive as zero, so its fill is merged by an OR
  // and the neighbour's output reaches this register through one gate.
  logic             data_clk;
  logic [WIDTH-2:0] out_data;

  tasu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_word[WIDTH-2:0] | fill;
  end

  assign out_word = {out_valid, out_data};

endmodule
