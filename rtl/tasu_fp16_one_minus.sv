// ============================================================================
// tasu_fp16_one_minus.sv : FP16 one minus operand
// ============================================================================

module tasu_fp16_one_minus (
  input  logic [15:0] operand,
  output logic [15:0] result
);

  // --------------------------------------------------------------------------
  // Operand fields
  // --------------------------------------------------------------------------
  logic        sign;
  logic [4:0]  exponent;
  logic [9:0]  fraction;
  logic [10:0] significand;
  logic        is_zero;
  logic        is_special;
  logic        is_nan;

  assign sign = operand[15];
  assign exponent = operand[14:10];
  assign fraction = operand[9:0];
  assign significand = {1'b1, fraction};
  assign is_zero = (exponent == 5'd0);
  assign is_special = (exponent == 5'd31);
  assign is_nan = is_special && (fraction != 10'd0);

  // --------------------------------------------------------------------------
  // Operand below one
  // --------------------------------------------------------------------------
  // One sits at bit 13 and the operand is shifted right by 15 - exponent.
  // Bits shifted out are jammed into bit 0, which lies below every round bit.
  // The sum stays below two, so its fraction is the shifted operand, and the
  // difference stays above one half, so its fraction is the operand negated.
  logic [3:0]  low_shift;
  logic [12:0] low_shifted;
  logic        low_lost;
  logic [12:0] low_operand;
  logic [11:0] low_difference;

  assign low_shift = ~exponent[3:0];
  assign low_shifted = 13'({significand, 3'b000} >> low_shift);
  assign low_lost = |({significand, 3'b000} & ((14'd1 << low_shift) - 14'd1));
  assign low_operand = {low_shifted[12:1], low_shifted[0] | low_lost};
  assign low_difference = 12'd0 - low_operand[11:0];

  // --------------------------------------------------------------------------
  // Operand of one or more
  // --------------------------------------------------------------------------
  // One lands at bit 13 - (exponent - 15), or in the jam bit when lower.
  logic [3:0]  high_offset;
  logic [13:0] high_one;
  logic [13:0] high_base;
  logic [14:0] high_sum;
  logic [13:0] high_difference;

  assign high_offset = exponent[3:0] + 4'd1;
  assign high_one = (high_offset > 4'd13) ? 14'd1 : (14'h2000 >> high_offset);
  assign high_base = {significand, 3'b000};
  assign high_sum = {1'b0, high_base} + {1'b0, high_one};
  assign high_difference = high_base - high_one;

  // --------------------------------------------------------------------------
  // Near one, exact
  // --------------------------------------------------------------------------
  // Positive operands from one half to below two cancel the leading bits.
  // The difference is exact, so it is only normalized.
  logic [10:0] near_value;
  logic [3:0]  near_zeros;
  logic [9:0]  near_normalized;

  assign near_value = exponent[0] ? {1'b0, fraction} : (11'd0 - significand);

  always_comb begin
    near_zeros = 4'd11;
    for (int position = 0; position < 11; position++) begin
      if (near_value[position]) begin
        near_zeros = 4'(10 - position);
      end
    end
  end

  assign near_normalized = 10'(near_value << near_zeros);

  // --------------------------------------------------------------------------
  // Path select
  // --------------------------------------------------------------------------
  // Every path is normalized, so only the fraction below the leading one is
  // carried on.
  logic       is_low;
  logic       is_near;
  logic       result_sign;
  logic [4:0] unrounded_exponent;
  logic [9:0] unrounded_fraction;
  logic       round_bit;
  logic       sticky_bit;

  assign is_low = (exponent < 5'd15);
  assign is_near = !sign && (exponent == 5'd14 || exponent == 5'd15);

  always_comb begin
    result_sign = 1'b0;
    unrounded_exponent = exponent;
    unrounded_fraction = near_normalized;
    round_bit = 1'b0;
    sticky_bit = 1'b0;
    if (is_near) begin
      result_sign = exponent[0];
      unrounded_exponent = exponent - {1'b0, near_zeros};
    end else if (is_low && sign) begin
      unrounded_exponent = 5'd15;
      unrounded_fraction = low_operand[12:3];
      round_bit = low_operand[2];
      sticky_bit = |low_operand[1:0];
    end else if (is_low) begin
      unrounded_exponent = 5'd14;
      unrounded_fraction = low_difference[11:2];
      round_bit = low_difference[1];
      sticky_bit = low_difference[0];
    end else if (sign && high_sum[14]) begin
      unrounded_exponent = exponent + 5'd1;
      unrounded_fraction = high_sum[13:4];
      round_bit = high_sum[3];
      sticky_bit = |high_sum[2:0];
    end else if (sign) begin
      unrounded_fraction = high_sum[12:3];
      round_bit = high_sum[2];
      sticky_bit = |high_sum[1:0];
    end else if (high_difference[13]) begin
      result_sign = 1'b1;
      unrounded_fraction = high_difference[12:3];
      round_bit = high_difference[2];
      sticky_bit = |high_difference[1:0];
    end else begin
      result_sign = 1'b1;
      unrounded_exponent = exponent - 5'd1;
      unrounded_fraction = high_difference[11:2];
      round_bit = high_difference[1];
      sticky_bit = high_difference[0];
    end
  end

  // --------------------------------------------------------------------------
  // Round to nearest even
  // --------------------------------------------------------------------------
  // A carry out of the fraction moves the exponent up by one and leaves the
  // fraction zero.
  logic        round_up;
  logic [10:0] rounded_fraction;
  logic [4:0]  rounded_exponent;

  assign round_up = round_bit && (sticky_bit || unrounded_fraction[0]);
  assign rounded_fraction = {1'b0, unrounded_fraction} + {10'd0, round_up};
  assign rounded_exponent = unrounded_exponent + {4'd0, rounded_fraction[10]};

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------
  always_comb begin
    if (is_nan) begin
      result = 16'h7E00;
    end else if (is_special) begin
      result = {!sign, 15'h7C00};
    end else if (is_zero) begin
      result = 16'h3C00;
    end else if (is_near && near_value == 11'd0) begin
      result = 16'h0000;
    end else begin
      result = {result_sign, rounded_exponent, rounded_fraction[9:0]};
    end
  end

endmodule
