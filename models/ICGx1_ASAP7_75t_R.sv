// ============================================================================
// ICGx1_ASAP7_75t_R.sv : simulation model of the kit clock gate
// ============================================================================

// For simulation only. Synthesis and sign-off take the cell from the
// library, whose own Verilog model is built of primitives that the
// simulator rejects.
module ICGx1_ASAP7_75t_R (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  logic enable_latched;

  // Latch open while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA || SE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule
