// ============================================================================
// tasu_sram_128x64.sv : wrapper of one 128x64 register file macro
// ============================================================================

module tasu_sram_128x64 #(
  parameter int GROUPS = 1
) (
  input  logic              clk,
  input  logic              ren,
  input  logic [6:0]        raddr,
  output logic [63:0]       rdata,
  input  logic              wen,
  input  logic [6:0]        waddr,
  input  logic [63:0]       wdata,
  input  logic [GROUPS-1:0] wmask
);

  localparam int GROUP_BITS = 64 / GROUPS;

  logic [63:0] wmask_bits;

  // Group enables to bit enables
  for (genvar group = 0; group < GROUPS; group++) begin : g_mask
    assign wmask_bits[group * GROUP_BITS +: GROUP_BITS] = {GROUP_BITS{wmask[group]}};
  end

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask_bits)
  );

endmodule
