// ============================================================================
// obf_fp32_add.sv : three-stage FP32 adder
// ============================================================================

module obf_fp32_add (
  input  logic        clk,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] sum
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // ==========================================================================
  // A1: unpack, order by magnitude, align
  // ==========================================================================

  logic        sign_a;
  logic        sign_b;
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [22:0] fraction_a;
  logic [22:0] fraction_b;
  logic        special_a;
  logic        special_b;
  logic        nan_a;
  logic        nan_b;
  logic        infinite_a;
  logic        infinite_b;
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic [8:0]  difference_ab;
  logic [7:0]  difference_ba;
  logic        exponent_b_larger;
  logic        exponents_equal;
  logic        fraction_b_larger;
  logic        swap;
  logic [7:0]  shift_distance;
  logic [23:0] significand_shifted;
  logic [4:0]  align_amount;
  logic [26:0] align_input;
  logic [26:0] align_shifted;
  logic [26:0] align_lost;
  logic [23:0] significand_big;
  logic [23:0] significand_small;
  logic [26:0] aligned_small;
  logic        nan_result;
  logic        infinite_result;

  // Unpack
  assign sign_a     = operand_a[31];
  assign sign_b     = operand_b[31];
  assign exponent_a = operand_a[30:23];
  assign exponent_b = operand_b[30:23];
  assign fraction_a = operand_a[22:0];
  assign fraction_b = operand_b[22:0];
  assign special_a  = &exponent_a;
  assign special_b  = &exponent_b;
  assign nan_a      = special_a & (|fraction_a);
  assign nan_b      = special_b & (|fraction_b);
  assign infinite_a = special_a & ~(|fraction_a);
  assign infinite_b = special_b & ~(|fraction_b);

  // Subnormal inputs read as zero
  assign significand_a = (exponent_a == 8'd0) ? 24'd0 : {1'b1, fraction_a};
  assign significand_b = (exponent_b == 8'd0) ? 24'd0 : {1'b1, fraction_b};

  // Exponent difference, formed both ways
  assign difference_ab     = {1'b0, exponent_a} - {1'b0, exponent_b};
  assign difference_ba     = exponent_b - exponent_a;
  assign exponent_b_larger = difference_ab[8];
  assign exponents_equal   = (exponent_a == exponent_b);
  assign shift_distance    = exponent_b_larger ? difference_ba : difference_ab[7:0];

  // Align the significand of the smaller exponent
  assign significand_shifted = exponent_b_larger ? significand_a : significand_b;
  assign align_amount        = (|shift_distance[7:5]) ? 5'd31 : shift_distance[4:0];
  assign align_input         = {significand_shifted, 3'b000};
  assign align_shifted       = align_input >> align_amount;
  assign align_lost          = align_input & ~({27{1'b1}} << align_amount);

  // Order by magnitude, by fraction where the exponents are equal
  assign fraction_b_larger = fraction_b > fraction_a;
  assign swap              = exponents_equal ? fraction_b_larger : exponent_b_larger;
  assign significand_big   = swap ? significand_b : significand_a;
  assign significand_small = swap ? significand_a : significand_b;

  // Smaller operand with guard, round and sticky bits
  assign aligned_small = exponents_equal ? {significand_small, 3'b000}
                                         : {align_shifted[26:1], align_shifted[0] | (|align_lost)};

  // Special operands
  assign nan_result      = nan_a | nan_b | (infinite_a & infinite_b & (sign_a ^ sign_b));
  assign infinite_result = infinite_a | infinite_b;

  // A2 register
  logic        a2_sign;
  logic        a2_subtract;
  logic [7:0]  a2_exponent;
  logic [23:0] a2_significand;
  logic [26:0] a2_aligned;
  logic        a2_nan;
  logic        a2_infinite;

  always_ff @(posedge clk) begin
    a2_sign        <= swap ? sign_b : sign_a;
    a2_subtract    <= sign_a ^ sign_b;
    a2_exponent    <= swap ? exponent_b : exponent_a;
    a2_significand <= significand_big;
    a2_aligned     <= aligned_small;
    a2_nan         <= nan_result;
    a2_infinite    <= infinite_result;
  end

  // ==========================================================================
  // A2: add or subtract, count leading zeros
  // ==========================================================================

  logic [27:0] addend_big;
  logic [27:0] addend_small;
  logic [27:0] raw_sum;
  logic [4:0]  near_shift;

  // Magnitudes are ordered, so a difference is never negative.
  assign addend_big   = {1'b0, a2_significand, 3'b000};
  assign addend_small = {1'b0, a2_aligned} ^ {28{a2_subtract}};
  assign raw_sum      = addend_big + addend_small + {27'd0, a2_subtract};

  // Leading zeros from bit 24 down to bit 2, 23 for none. Only a sum that
  // cancels two places or more uses the count, and such a sum is zero below
  // bit 2.
  always_comb begin
    near_shift = 5'd23;
    for (int i = 2; i < 25; i++) begin
      if (raw_sum[i]) begin
        near_shift = 5'(24 - i);
      end
    end
  end

  // A3 register
  logic        a3_sign;
  logic        a3_zero_sign;
  logic [7:0]  a3_exponent;
  logic [27:0] a3_sum;
  logic [4:0]  a3_near_shift;
  logic        a3_nan;
  logic        a3_infinite;

  always_ff @(posedge clk) begin
    a3_sign       <= a2_sign;
    a3_zero_sign  <= a2_sign & ~a2_subtract;
    a3_exponent   <= a2_exponent;
    a3_sum        <= raw_sum;
    a3_near_shift <= near_shift;
    a3_nan        <= a2_nan;
    a3_infinite   <= a2_infinite;
  end

  // ==========================================================================
  // A3: normalize, round, pack
  // ==========================================================================

  logic        carry;
  logic        exact_zero;
  logic        near;
  logic        shift_none;
  logic        shift_left;
  logic [22:0] fraction_far;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic        round_carry;
  logic [22:0] fraction_rounded;
  logic [9:0]  exponent_far;
  logic [7:0]  exponent_far_next;
  logic [7:0]  exponent_far_rounded;
  logic        overflow;
  logic [4:0]  near_cancelled;
  logic [22:0] fraction_near;
  logic [7:0]  exponent_near;
  logic        tiny;
  logic [22:0] fraction;
  logic [7:0]  exponent;

  // Normalizing shift: one place right, none, one place left, or more
  assign carry      = a3_sum[27];
  assign shift_none = ~carry & a3_sum[26];
  assign shift_left = ~carry & ~a3_sum[26] & a3_sum[25];
  assign near       = ~carry & ~a3_sum[26] & ~a3_sum[25];
  assign exact_zero = near & (a3_near_shift == 5'd23);

  // Far path: at most one place of shift, then round to nearest even
  always_comb begin
    if (carry) begin
      fraction_far = a3_sum[26:4];
      guard        = a3_sum[3];
      sticky       = |a3_sum[2:0];
    end else if (shift_none) begin
      fraction_far = a3_sum[25:3];
      guard        = a3_sum[2];
      sticky       = |a3_sum[1:0];
    end else begin
      fraction_far = a3_sum[24:2];
      guard        = a3_sum[1];
      sticky       = a3_sum[0];
    end
  end

  assign round_up         = guard & (sticky | fraction_far[0]);
  assign round_carry      = round_up & (&fraction_far);
  assign fraction_rounded = fraction_far + {22'd0, round_up};

  // Far exponent and its successor, formed beside the rounding
  assign exponent_far         = carry      ? {2'b00, a3_exponent} + 10'd1
                              : shift_none ? {2'b00, a3_exponent}
                              :              {2'b00, a3_exponent} - 10'd1;
  assign exponent_far_next    = a3_exponent + (carry ? 8'd2 : shift_none ? 8'd1 : 8'd0);
  assign exponent_far_rounded = round_carry ? exponent_far_next : exponent_far[7:0];
  assign overflow             = (exponent_far >= 10'd255) | (round_carry & (exponent_far == 10'd254));

  // Near path. Two or more places cancel, so the sum is exact.
  assign near_cancelled = a3_near_shift + 5'd2;
  assign fraction_near  = {a3_sum[23:2], 1'b0} << a3_near_shift;
  assign exponent_near  = a3_exponent - {3'd0, near_cancelled};

  // Sums below the smallest normal are exact and flush to zero.
  assign tiny = near ? (a3_exponent <= {3'd0, near_cancelled})
                     : (shift_left & (a3_exponent == 8'd1));

  assign fraction = near ? fraction_near : fraction_rounded;
  assign exponent = near ? exponent_near : exponent_far_rounded;

  // Pack
  always_comb begin
    if (a3_nan) begin
      sum = QUIET_NAN;
    end else if (a3_infinite) begin
      sum = {a3_sign, 8'hFF, 23'd0};
    end else if (exact_zero) begin
      sum = {a3_zero_sign, 31'd0};
    end else if (tiny) begin
      sum = {a3_sign, 31'd0};
    end else if (~near & overflow) begin
      sum = {a3_sign, 8'hFF, 23'd0};
    end else begin
      sum = {a3_sign, exponent, fraction};
    end
  end

endmodule
