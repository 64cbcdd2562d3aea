// ============================================================================
// tasu_drain_hold.sv : drain read hold and drain slot fill
// ============================================================================

module tasu_drain_hold (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       test_enable,
  input  logic [2:0]                 slice_id,
  input  logic                       hop_valid,
  input  logic                       hop_drain,
  input  logic [6:0]                 hop_address,
  input  logic [1:0]                 color_valid,
  output logic                       read_enable,
  input  logic [63:0]                col0_rdata,
  input  logic [63:0]                col1_rdata,
  output logic                       color_clear_valid,
  output logic [6:0]                 color_clear_address,
  output logic [tasu_pkg::DRN_W-2:0] fill
);

  // --------------------------------------------------------------------------
  // Drain command
  // --------------------------------------------------------------------------
  logic command;

  assign command = hop_valid && hop_drain;
  assign read_enable = command;

  // --------------------------------------------------------------------------
  // Read cycle
  // --------------------------------------------------------------------------
  logic       fetch_valid;
  logic       fetch_clk;
  logic [6:0] fetch_address;
  logic [1:0] fetch_color_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= command;
    end
  end

  tasu_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (command),
    .test_enable (test_enable),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_address <= hop_address;
    fetch_color_valid <= color_valid;
  end

  // The flags of the drained quad clear as its colors are taken.
  assign color_clear_valid = fetch_valid;
  assign color_clear_address = fetch_address;

  // --------------------------------------------------------------------------
  // Hold register
  // --------------------------------------------------------------------------
  // The next drain command comes four cycles later at the earliest, after
  // the last slot of this quad has passed.
  logic         hold_clk;
  logic [127:0] hold_color;
  logic [1:0]   hold_color_valid;

  tasu_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_color <= {col1_rdata, col0_rdata};
    hold_color_valid <= fetch_color_valid;
  end

  // --------------------------------------------------------------------------
  // Slot timing
  // --------------------------------------------------------------------------
  // The slot of pixel m passes this slice m cycles after the hold register
  // loads, so the own pixel is found by that fixed latency and the chain
  // input needs no compare.
  logic [3:0] slot;
  logic       fill_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= 4'd0;
    end else begin
      slot <= {slot[2:0], fetch_valid};
    end
  end

  assign fill_now = slot[slice_id[2:1]];

  // --------------------------------------------------------------------------
  // Drain slot fill
  // --------------------------------------------------------------------------
  logic [63:0]  even_color;
  logic [63:0]  odd_color;
  logic [255:0] rgba_fill;

  assign even_color = hold_color[63:0] & {64{fill_now && hold_color_valid[0]}};
  assign odd_color = hold_color[127:64] & {64{fill_now && hold_color_valid[1]}};

  assign rgba_fill = slice_id[0] ? {odd_color, even_color, 128'd0} : {128'd0, odd_color, even_color};

  // Data fields last, pixel and rgba
  assign fill = {1'b0, 8'd0, rgba_fill};

endmodule
