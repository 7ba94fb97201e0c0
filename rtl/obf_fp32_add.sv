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
  logic        special_a;
  logic        special_b;
  logic        nan_a;
  logic        nan_b;
  logic        infinite_a;
  logic        infinite_b;
  logic [30:0] magnitude_a;
  logic [30:0] magnitude_b;
  logic        swap;
  logic        sign_big;
  logic [30:0] magnitude_big;
  logic [30:0] magnitude_small;
  logic [7:0]  difference_ab;
  logic [7:0]  difference_ba;
  logic [7:0]  shift_distance;
  logic [23:0] significand_big;
  logic [23:0] significand_small;
  logic [4:0]  align_amount;
  logic [26:0] align_input;
  logic [26:0] align_shifted;
  logic [26:0] align_lost;
  logic [26:0] aligned_small;
  logic        nan_result;
  logic        infinite_result;

  // Unpack
  assign sign_a     = operand_a[31];
  assign sign_b     = operand_b[31];
  assign exponent_a = operand_a[30:23];
  assign exponent_b = operand_b[30:23];
  assign special_a  = &exponent_a;
  assign special_b  = &exponent_b;
  assign nan_a      = special_a & (|operand_a[22:0]);
  assign nan_b      = special_b & (|operand_b[22:0]);
  assign infinite_a = special_a & ~(|operand_a[22:0]);
  assign infinite_b = special_b & ~(|operand_b[22:0]);

  // Subnormal inputs read as zero
  assign magnitude_a = (exponent_a == 8'd0) ? 31'd0 : operand_a[30:0];
  assign magnitude_b = (exponent_b == 8'd0) ? 31'd0 : operand_b[30:0];

  // Order by magnitude
  assign swap            = magnitude_b > magnitude_a;
  assign sign_big        = swap ? sign_b : sign_a;
  assign magnitude_big   = swap ? magnitude_b : magnitude_a;
  assign magnitude_small = swap ? magnitude_a : magnitude_b;

  // Exponent difference, formed both ways ahead of the swap
  assign difference_ab  = exponent_a - exponent_b;
  assign difference_ba  = exponent_b - exponent_a;
  assign shift_distance = swap ? difference_ba : difference_ab;

  // Significands with the hidden bit
  assign significand_big   = {|magnitude_big[30:23], magnitude_big[22:0]};
  assign significand_small = {|magnitude_small[30:23], magnitude_small[22:0]};

  // Align with guard, round and sticky bits
  assign align_amount  = (|shift_distance[7:5]) ? 5'd31 : shift_distance[4:0];
  assign align_input   = {significand_small, 3'b000};
  assign align_shifted = align_input >> align_amount;
  assign align_lost    = align_input & ~({27{1'b1}} << align_amount);
  assign aligned_small = {align_shifted[26:1], align_shifted[0] | (|align_lost)};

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
    a2_sign        <= sign_big;
    a2_subtract    <= sign_a ^ sign_b;
    a2_exponent    <= magnitude_big[30:23];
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
  logic [4:0]  leading_zeros;

  // Magnitudes are ordered, so a difference is never negative
  assign addend_big   = {1'b0, a2_significand, 3'b000};
  assign addend_small = {1'b0, a2_aligned} ^ {28{a2_subtract}};
  assign raw_sum      = addend_big + addend_small + {27'd0, a2_subtract};

  // Leading zeros below the carry bit, 27 for a zero sum
  always_comb begin
    leading_zeros = 5'd27;
    for (int i = 0; i < 27; i++) begin
      if (raw_sum[i]) begin
        leading_zeros = 5'(26 - i);
      end
    end
  end

  // A3 register
  logic        a3_sign;
  logic        a3_zero_sign;
  logic [7:0]  a3_exponent;
  logic [27:0] a3_sum;
  logic [4:0]  a3_leading_zeros;
  logic        a3_nan;
  logic        a3_infinite;

  always_ff @(posedge clk) begin
    a3_sign          <= a2_sign;
    a3_zero_sign     <= a2_sign & ~a2_subtract;
    a3_exponent      <= a2_exponent;
    a3_sum           <= raw_sum;
    a3_leading_zeros <= leading_zeros;
    a3_nan           <= a2_nan;
    a3_infinite      <= a2_infinite;
  end

  // ==========================================================================
  // A3: normalize, round, pack
  // ==========================================================================

  logic        carry;
  logic        exact_zero;
  logic [25:0] normalized;
  logic [22:0] fraction;
  logic        guard;
  logic        sticky;
  logic [9:0]  exponent_up;
  logic [9:0]  exponent_down;
  logic [9:0]  exponent_normal;
  logic [9:0]  exponent_rounded;
  logic        tiny;
  logic        round_up;
  logic [23:0] rounded;
  logic        overflow;

  // Normalize; the leading one is shifted out as the hidden bit
  assign carry      = a3_sum[27];
  assign exact_zero = ~carry & (a3_leading_zeros == 5'd27);
  assign normalized = a3_sum[25:0] << a3_leading_zeros;
  assign fraction   = carry ? a3_sum[26:4] : normalized[25:3];
  assign guard      = carry ? a3_sum[3] : normalized[2];
  assign sticky     = carry ? (|a3_sum[2:0]) : (|normalized[1:0]);

  // Exponent of the normalized sum
  assign exponent_up     = {2'b00, a3_exponent} + 10'd1;
  assign exponent_down   = {2'b00, a3_exponent} - {5'd0, a3_leading_zeros};
  assign exponent_normal = carry ? exponent_up : exponent_down;

  // A result below the smallest normal is exact and flushed to zero
  assign tiny = ~carry & ({2'b00, a3_exponent} <= {5'd0, a3_leading_zeros});

  // Round to nearest, ties to even
  assign round_up         = guard & (sticky | fraction[0]);
  assign rounded          = {1'b0, fraction} + {23'd0, round_up};
  assign exponent_rounded = exponent_normal + {9'd0, rounded[23]};
  assign overflow         = exponent_rounded >= 10'd255;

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
    end else if (overflow) begin
      sum = {a3_sign, 8'hFF, 23'd0};
    end else begin
      sum = {a3_sign, exponent_rounded[7:0], rounded[22:0]};
    end
  end

endmodule
