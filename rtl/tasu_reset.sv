// ============================================================================
// tasu_reset.sv : reset registers of the top level
// ============================================================================

module tasu_reset (
  input  logic clk,
  input  logic rst_n,
  output logic slice_rst_n,
  output logic reset
);

  logic rst_q1;

  // The top is in reset while either of the last two samples of rst_n is low
  // (rst_q1 or the rst_q2 behind it). That term is registered so that its
  // fan-out starts at a flip-flop. The slices register rst_q1 once more, so
  // the top enters reset one edge before them and both leave it together.
  always_ff @(posedge clk) begin
    rst_q1 <= rst_n;
    reset <= !(rst_n && rst_q1);
  end

  assign slice_rst_n = rst_q1;

endmodule
