// ============================================================================
// tasu_fp16_fma.sv : three-stage FP16 fused multiply-add
// ============================================================================

module tasu_fp16_fma (
  input  logic        prepare_clk,
  input  logic        sum_clk,
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  input  logic [15:0] addend,
  output logic [15:0] result
);

  // ==========================================================================
  // Prepare
  // ==========================================================================
  // The multiplicand arrives late in the cycle, so this stage only forms
  // what the multiplier and addend allow on their own, plus the shift.

  // --------------------------------------------------------------------------
  // Operand fields
  // --------------------------------------------------------------------------
  logic [4:0]  multiplicand_exponent;
  logic        multiplicand_zero;
  logic        multiplicand_infinite;
  logic        multiplicand_nan;
  logic [4:0]  multiplier_exponent;
  logic        multiplier_zero;
  logic        multiplier_infinite;
  logic        multiplier_nan;
  logic [10:0] multiplier_significand;
  logic [4:0]  addend_exponent;
  logic        addend_zero;
  logic        addend_infinite;
  logic        addend_nan;

  assign multiplicand_exponent = multiplicand[14:10];
  assign multiplicand_zero = (multiplicand_exponent == 5'd0);
  assign multiplicand_infinite = (multiplicand[14:0] == 15'h7C00);
  assign multiplicand_nan = (multiplicand_exponent == 5'd31) && (multiplicand[9:0] != 10'd0);

  assign multiplier_exponent = multiplier[14:10];
  assign multiplier_zero = (multiplier_exponent == 5'd0);
  assign multiplier_infinite = (multiplier[14:0] == 15'h7C00);
  assign multiplier_nan = (multiplier_exponent == 5'd31) && (multiplier[9:0] != 10'd0);
  assign multiplier_significand = {1'b1, multiplier[9:0]};

  assign addend_exponent = addend[14:10];
  assign addend_zero = (addend_exponent == 5'd0);
  assign addend_infinite = (addend[14:0] == 15'h7C00);
  assign addend_nan = (addend_exponent == 5'd31) && (addend[9:0] != 10'd0);

  // --------------------------------------------------------------------------
  // Special results
  // --------------------------------------------------------------------------
  logic        product_sign;
  logic        product_zero;
  logic        product_infinite;
  logic        invalid;
  logic        infinite;
  logic        infinite_sign;
  logic        special;
  logic [15:0] special_result;

  assign product_sign = multiplicand[15] ^ multiplier[15];
  assign product_zero = multiplicand_zero || multiplier_zero;
  assign product_infinite = multiplicand_infinite || multiplier_infinite;
  assign invalid = multiplicand_nan || multiplier_nan || addend_nan
                || (product_infinite && product_zero)
                || (product_infinite && addend_infinite && (product_sign != addend[15]));
  assign infinite = product_infinite || addend_infinite;
  assign infinite_sign = product_infinite ? product_sign : addend[15];
  assign special = invalid || infinite || product_zero;

  // A zero product returns the addend unchanged, which is exact.
  always_comb begin
    if (invalid) begin
      special_result = 16'h7E00;
    end else if (infinite) begin
      special_result = {infinite_sign, 15'h7C00};
    end else if (addend_zero) begin
      special_result = {product_sign && addend[15], 15'h0000};
    end else begin
      special_result = addend;
    end
  end

  // --------------------------------------------------------------------------
  // Addend shift
  // --------------------------------------------------------------------------
  // The product sits at window bits 22:1 and the addend at 35:25 before its
  // shift. An addend more than two bits above the product is not shifted
  // further left, because the product is then below a quarter of its unit,
  // and the window then takes its scale from the addend.
  logic [7:0]  early_offset;
  logic [7:0]  low_limit;
  logic [7:0]  high_limit;
  logic [5:0]  shift_sum;
  logic        shift_low;
  logic        shift_high;
  logic [5:0]  shift;
  logic [5:0]  exponent_reference;

  // The clamp tests compare the late multiplicand exponent with limits
  // formed from the other operands, beside the shift sum.
  assign early_offset = {3'b000, multiplier_exponent} - {3'b000, addend_exponent} - 8'd1;
  assign low_limit = 8'd0 - early_offset;
  assign high_limit = 8'd36 - early_offset;
  assign shift_sum = {1'b0, multiplicand_exponent} + early_offset[5:0];
  assign shift_low = signed'({3'b000, multiplicand_exponent}) < signed'(low_limit);
  assign shift_high = signed'({3'b000, multiplicand_exponent}) > signed'(high_limit);

  always_comb begin
    shift = shift_sum;
    exponent_reference = {1'b0, multiplicand_exponent} + {1'b0, multiplier_exponent};
    if (shift_low) begin
      shift = 6'd0;
      exponent_reference = {1'b0, addend_exponent} + 6'd1;
    end else if (shift_high) begin
      shift = 6'd36;
    end
  end

  // --------------------------------------------------------------------------
  // Prepare register
  // --------------------------------------------------------------------------
  logic [9:0]  prepared_multiplicand;
  logic [9:0]  prepared_single;
  logic [12:0] prepared_triple;
  logic [10:0] prepared_addend;
  logic [5:0]  prepared_shift;
  logic [5:0]  prepared_reference;
  logic        prepared_product_sign;
  logic        prepared_addend_sign;
  logic        prepared_special;
  logic [15:0] prepared_special_result;

  always_ff @(posedge prepare_clk) begin
    prepared_multiplicand <= multiplicand[9:0];
    prepared_single <= multiplier[9:0];
    prepared_triple <= {2'b00, multiplier_significand} + {1'b0, multiplier_significand, 1'b0};
    prepared_addend <= addend_zero ? 11'd0 : {1'b1, addend[9:0]};
    prepared_shift <= shift;
    prepared_reference <= exponent_reference;
    prepared_product_sign <= product_sign;
    prepared_addend_sign <= addend[15];
    prepared_special <= special;
    prepared_special_result <= special_result;
  end

  // ==========================================================================
  // Sum
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Aligned addend
  // --------------------------------------------------------------------------
  // Addend bits shifted below window bit 1 are jammed into bit 0, which lies
  // below every round bit.
  logic [36:0] addend_placed;
  logic [36:0] addend_shifted;
  logic        addend_lost;
  logic [37:0] addend_window;

  assign addend_placed = {1'b0, prepared_addend, 25'd0};
  assign addend_shifted = addend_placed >> prepared_shift;
  assign addend_lost = |(addend_placed & ((37'd1 << prepared_shift) - 37'd1));
  assign addend_window = {1'b0, addend_shifted[36:1], addend_shifted[0] || addend_lost};

  // --------------------------------------------------------------------------
  // Product in carry-save form
  // --------------------------------------------------------------------------
  // Radix-4 rows: each pair of multiplicand bits selects 0, 1, 2 or 3 times
  // the multiplier, whose triple was formed in the prepare stage.
  logic [5:0][21:0] partial;
  logic [3:0][21:0] level1;
  logic [2:0][21:0] level2;
  logic [1:0][21:0] level3;

  // Both hidden bits are 1 on this path, because a zero operand takes the
  // special result, so they are not registered.
  logic [10:0] single;
  logic [11:0] multiplicand_digits;

  assign single = {1'b1, prepared_single};
  assign multiplicand_digits = {2'b01, prepared_multiplicand};

  always_comb begin
    for (int row = 0; row < 6; row++) begin
      case (multiplicand_digits[2 * row +: 2])
        2'd0:    partial[row] = 22'd0;
        2'd1:    partial[row] = 22'(single) << (2 * row);
        2'd2:    partial[row] = 22'(single) << (2 * row + 1);
        default: partial[row] = 22'(prepared_triple) << (2 * row);
      endcase
    end
  end

  // Three rows in, sum and shifted carry out. No row reaches bit 22 because
  // all of them add up to the product.
  function automatic logic [43:0] compress(input logic [21:0] first, input logic [21:0] second, input logic [21:0] third);
    logic [21:0] sum_bits;
    logic [20:0] carry_bits;
    sum_bits = first ^ second ^ third;
    carry_bits = (first[20:0] & second[20:0]) | (first[20:0] & third[20:0]) | (second[20:0] & third[20:0]);
    return {carry_bits, 1'b0, sum_bits};
  endfunction

  assign {level1[1], level1[0]} = compress(partial[0], partial[1], partial[2]);
  assign {level1[3], level1[2]} = compress(partial[3], partial[4], partial[5]);

  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign level2[2] = level1[3];

  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);

  // --------------------------------------------------------------------------
  // Sum magnitude
  // --------------------------------------------------------------------------
  // The addend joins in the last carry-save step. The first sum gives the
  // product plus or minus the addend, the second the addend minus the
  // product, and the sign of the first picks between them.
  logic        subtract;
  logic [37:0] product_sum_window;
  logic [37:0] product_carry_window;
  logic [37:0] addend_term;
  logic [37:0] first_sum_bits;
  logic [37:0] first_carry_bits;
  logic [36:0] second_sum_bits;
  logic [36:0] second_carry_bits;
  logic [37:0] first_sum;
  logic [36:0] second_sum;
  logic [36:0] magnitude;
  logic        magnitude_sign;

  assign subtract = prepared_product_sign ^ prepared_addend_sign;
  assign product_sum_window = {15'd0, level3[0], 1'b0};
  assign product_carry_window = {15'd0, level3[1], 1'b0};
  assign addend_term = subtract ? ~addend_window : addend_window;

  assign first_sum_bits = product_sum_window ^ product_carry_window ^ addend_term;
  assign first_carry_bits = {(product_sum_window[36:0] & product_carry_window[36:0])
                           | (product_sum_window[36:0] & addend_term[36:0])
                           | (product_carry_window[36:0] & addend_term[36:0]), subtract};
  assign second_sum_bits = ~product_sum_window[36:0] ^ ~product_carry_window[36:0] ^ addend_window[36:0];
  assign second_carry_bits = {(~product_sum_window[35:0] & ~product_carry_window[35:0])
                            | (~product_sum_window[35:0] & addend_window[35:0])
                            | (~product_carry_window[35:0] & addend_window[35:0]), 1'b1};
  assign first_sum = first_sum_bits + first_carry_bits;
  assign second_sum = second_sum_bits + second_carry_bits + 37'd1;

  always_comb begin
    if (subtract && first_sum[37]) begin
      magnitude = second_sum;
      magnitude_sign = prepared_addend_sign;
    end else begin
      magnitude = first_sum[36:0];
      magnitude_sign = prepared_product_sign;
    end
  end

  // --------------------------------------------------------------------------
  // Sum register
  // --------------------------------------------------------------------------
  logic [36:0] stage_magnitude;
  logic        stage_sign;
  logic [5:0]  stage_exponent_reference;
  logic        stage_special;
  logic [15:0] stage_special_result;

  always_ff @(posedge sum_clk) begin
    stage_magnitude <= magnitude;
    stage_sign <= magnitude_sign;
    stage_exponent_reference <= prepared_reference;
    stage_special <= prepared_special;
    stage_special_result <= prepared_special_result;
  end

  // ==========================================================================
  // Round
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Normalize
  // --------------------------------------------------------------------------
  logic [5:0]  leading_zeros;
  logic [36:0] normalized;
  logic        exact_zero;

  always_comb begin
    leading_zeros = 6'd37;
    for (int position = 0; position < 37; position++) begin
      if (stage_magnitude[position]) begin
        leading_zeros = 6'(36 - position);
      end
    end
  end

  assign normalized = stage_magnitude << leading_zeros;
  assign exact_zero = (stage_magnitude == 37'd0);

  // --------------------------------------------------------------------------
  // Round to nearest even
  // --------------------------------------------------------------------------
  // Both exponents, for a carry out of rounding and without, are formed
  // beside the shift, so that the carry only selects.
  logic [10:0] unrounded_significand;
  logic        round_bit;
  logic        sticky_bit;
  logic        round_up;
  logic [9:0]  rounded_fraction;
  logic [7:0]  exponent_plain;
  logic [7:0]  exponent_carried;
  logic        overflow_plain;
  logic        overflow_carried;
  logic        underflow_plain;
  logic        underflow_carried;
  logic        carry_out;
  logic [4:0]  result_exponent;
  logic        overflow;
  logic        underflow;

  assign unrounded_significand = normalized[36:26];
  assign round_bit = normalized[25];
  assign sticky_bit = |normalized[24:0];
  assign round_up = round_bit && (sticky_bit || unrounded_significand[0]);
  assign rounded_fraction = unrounded_significand[9:0] + {9'd0, round_up};
  assign carry_out = round_up && (unrounded_significand == 11'h7FF);

  assign exponent_plain = {2'b00, stage_exponent_reference} - {2'b00, leading_zeros};
  assign exponent_carried = {2'b00, stage_exponent_reference} + 8'd1 - {2'b00, leading_zeros};
  assign overflow_plain = !exponent_plain[7] && (exponent_plain[6:0] > 7'd30);
  assign overflow_carried = !exponent_carried[7] && (exponent_carried[6:0] > 7'd30);
  assign underflow_plain = exponent_plain[7] || (exponent_plain == 8'd0);
  assign underflow_carried = exponent_carried[7] || (exponent_carried == 8'd0);

  assign result_exponent = carry_out ? exponent_carried[4:0] : exponent_plain[4:0];
  assign overflow = carry_out ? overflow_carried : overflow_plain;
  assign underflow = carry_out ? underflow_carried : underflow_plain;

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------
  always_comb begin
    if (stage_special) begin
      result = stage_special_result;
    end else if (exact_zero) begin
      result = 16'h0000;
    end else if (overflow) begin
      result = {stage_sign, 15'h7C00};
    end else if (underflow) begin
      result = {stage_sign, 15'h0000};
    end else begin
      result = {stage_sign, result_exponent, rounded_fraction};
    end
  end

endmodule
