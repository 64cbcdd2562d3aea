// ============================================================================
// tasu_blend.sv : blend commands for the own samples
// ============================================================================

module tasu_blend (
  input  logic                clk,
  input  logic                reset,
  input  logic                test_enable,
  input  logic [2:0]          slice_id,
  input  tasu_pkg::shd_word_t hop_word,
  input  logic [1:0]          color_valid,
  output logic [1:0]          read_enable,
  input  logic [63:0]         col0_rdata,
  input  logic [63:0]         col1_rdata,

  output logic                col0_wen,
  output logic [6:0]          col0_waddr,
  output logic [63:0]         col0_wdata,
  output logic                col1_wen,
  output logic [6:0]          col1_waddr,
  output logic [63:0]         col1_wdata,

  output logic [1:0]          color_set_mask,
  output logic [6:0]          color_set_address
);

  // ==========================================================================
  // Hop cycle
  // ==========================================================================
  logic        command;
  logic [1:0]  own_mask;
  logic [63:0] own_source;
  logic        fetch_start;

  assign command = hop_word.valid && !hop_word.drain;
  assign own_mask = hop_word.mask[2 * slice_id +: 2];
  assign own_source = hop_word.rgba[64 * slice_id[2:1] +: 64];
  assign read_enable = own_mask & {2{command}};
  assign fetch_start = command && (own_mask != 2'b00);

  // ==========================================================================
  // Read cycle
  // ==========================================================================
  logic        fetch_valid;
  logic        fetch_clk;
  logic [6:0]  fetch_address;
  logic [1:0]  fetch_mask;
  logic [1:0]  fetch_color_valid;
  logic [63:0] fetch_source;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= fetch_start;
    end
  end

  tasu_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_start),
    .test_enable (test_enable),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_address <= {hop_word.tile, hop_word.quad};
    fetch_mask <= own_mask;
    fetch_color_valid <= color_valid;
    fetch_source <= own_source;
  end

  // ==========================================================================
  // Operand cycle
  // ==========================================================================
  logic        operand_valid;
  logic        operand_clk;
  logic [6:0]  operand_address;
  logic [1:0]  operand_mask;
  logic [63:0] operand_source;
  logic [63:0] accumulated_even;
  logic [63:0] accumulated_odd;

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= fetch_valid;
    end
  end

  tasu_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  // A sample whose color valid flag is clear reads as zero.
  always_ff @(posedge operand_clk) begin
    operand_address <= fetch_address;
    operand_mask <= fetch_mask;
    operand_source <= fetch_source;
    accumulated_even <= col0_rdata & {64{fetch_color_valid[0]}};
    accumulated_odd <= col1_rdata & {64{fetch_color_valid[1]}};
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================
  if (tasu_pkg::BLEND_LANES == 2) begin : g_two_lanes
    logic       even_valid;
    logic [6:0] even_address;
    logic       odd_valid;
    logic [6:0] odd_address;

    tasu_blend_lane #(.TARGET_WIDTH(7)) u_even_lane (
      .clk            (clk),
      .reset          (reset),
      .test_enable    (test_enable),
      .in_valid       (operand_valid && operand_mask[0]),
      .in_target      (operand_address),
      .in_accumulated (accumulated_even),
      .in_source      (operand_source),
      .out_valid      (even_valid),
      .out_target     (even_address),
      .out_color      (col0_wdata)
    );

    tasu_blend_lane #(.TARGET_WIDTH(7)) u_odd_lane (
      .clk            (clk),
      .reset          (reset),
      .test_enable    (test_enable),
      .in_valid       (operand_valid && operand_mask[1]),
      .in_target      (operand_address),
      .in_accumulated (accumulated_odd),
      .in_source      (operand_source),
      .out_valid      (odd_valid),
      .out_target     (odd_address),
      .out_color      (col1_wdata)
    );

    assign col0_wen = even_valid;
    assign col0_waddr = even_address;
    assign col1_wen = odd_valid;
    assign col1_waddr = odd_address;
    assign color_set_address = even_valid ? even_address : odd_address;
  end else begin : g_one_lane
    // Own sample 1 follows own sample 0 through the lane a cycle later.
    // Commands are at least two cycles apart, so the operand registers
    // still hold it.
    logic        second_valid;
    logic        lane_valid;
    logic [7:0]  lane_target;
    logic        result_valid;
    logic [7:0]  result_target;
    logic [63:0] result_color;

    always_ff @(posedge clk) begin
      if (reset) begin
        second_valid <= 1'b0;
      end else begin
        second_valid <= operand_valid && operand_mask[1];
      end
    end

    assign lane_valid = second_valid || (operand_valid && operand_mask[0]);
    assign lane_target = {second_valid, operand_address};

    tasu_blend_lane #(.TARGET_WIDTH(8)) u_lane (
      .clk            (clk),
      .reset          (reset),
      .test_enable    (test_enable),
      .in_valid       (lane_valid),
      .in_target      (lane_target),
      .in_accumulated (second_valid ? accumulated_odd : accumulated_even),
      .in_source      (operand_source),
      .out_valid      (result_valid),
      .out_target     (result_target),
      .out_color      (result_color)
    );

    assign col0_wen = result_valid && !result_target[7];
    assign col0_waddr = result_target[6:0];
    assign col0_wdata = result_color;
    assign col1_wen = result_valid && result_target[7];
    assign col1_waddr = result_target[6:0];
    assign col1_wdata = result_color;
    assign color_set_address = result_target[6:0];
  end

  assign color_set_mask = {col1_wen, col0_wen};

endmodule
