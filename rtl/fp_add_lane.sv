// IEEE 754 adder for one binary floating-point lane with an 8-bit exponent: three pipeline stages and rounding.
module fp_add_lane #(
  parameter  int MANTISSA         = 23,
  parameter  int REDUCED_MANTISSA = 7,
  localparam int WIDTH            = MANTISSA + 9
) (
  input  logic             clk,
  input  logic             test_enable,
  input  logic             valid_in,
  input  logic             reduced,             // round to REDUCED_MANTISSA fraction bits
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             a_nan_from_operand,  // a NaN in a carries an operand's payload
  output logic             result_valid,
  output logic [WIDTH-1:0] result,             // from the stage 3 registers, unregistered
  output logic             result_reduced,
  output logic             result_nan           // some operand was a NaN
);

  localparam int EXTENDED   = MANTISSA + 4;  // hidden bit, fraction, guard, round, sticky
  localparam int DROP       = MANTISSA - REDUCED_MANTISSA;
  localparam int COUNT_BITS = 5;

  localparam logic [EXTENDED-2:0] STICKY_MASK         = 'b11;
  localparam logic [EXTENDED-2:0] REDUCED_STICKY_MASK = (EXTENDED - 1)'((1 << (DROP + 2)) - 1);
  localparam logic [WIDTH-1:0]    REDUCED_KEEP_MASK   = ~WIDTH'((1 << DROP) - 1);

  // VALID PIPELINE AND CLOCK GATES
  logic valid_1;
  logic valid_2;
  logic valid_3;

  always_ff @(posedge clk) begin
    valid_1 <= valid_in;
    valid_2 <= valid_1;
    valid_3 <= valid_2;
  end

  logic clk_1;
  logic clk_2;
  logic clk_3;

  clock_gate u_gate_1 (.clk(clk), .enable(valid_in), .test_enable(test_enable), .gated_clk(clk_1));
  clock_gate u_gate_2 (.clk(clk), .enable(valid_1), .test_enable(test_enable), .gated_clk(clk_2));
  clock_gate u_gate_3 (.clk(clk), .enable(valid_2), .test_enable(test_enable), .gated_clk(clk_3));

  // STAGE 1: CLASSIFY, ORDER AND ALIGN
  logic                a_sign;
  logic                b_sign;
  logic [7:0]          a_exponent;
  logic [7:0]          b_exponent;
  logic [MANTISSA-1:0] a_fraction;
  logic [MANTISSA-1:0] b_fraction;

  assign {a_sign, a_exponent, a_fraction} = a;
  assign {b_sign, b_exponent, b_fraction} = b;

  logic a_nan;
  logic b_nan;
  logic a_infinity;
  logic b_infinity;
  logic a_first_nan;

  assign a_nan       = (&a_exponent) & (|a_fraction);
  assign b_nan       = (&b_exponent) & (|b_fraction);
  assign a_infinity  = (&a_exponent) & ~(|a_fraction);
  assign b_infinity  = (&b_exponent) & ~(|b_fraction);
  assign a_first_nan = a_nan & a_nan_from_operand;

  // An operand NaN in a is kept ahead of one in b. A NaN that a carries from an
  // invalid operation upstream gives way to a NaN in b.
  logic swap;

  assign swap = ~a_first_nan & (b_nan | (b[WIDTH-2:0] > a[WIDTH-2:0]));

  // exponent difference, both orders in parallel with the compare
  logic [7:0] a_effective;
  logic [7:0] b_effective;
  logic [7:0] a_minus_b;
  logic [7:0] b_minus_a;
  logic [7:0] difference;

  assign a_effective = {a_exponent[7:1], a_exponent[0] | ~(|a_exponent)};
  assign b_effective = {b_exponent[7:1], b_exponent[0] | ~(|b_exponent)};
  assign a_minus_b   = a_effective - b_effective;
  assign b_minus_a   = b_effective - a_effective;
  assign difference  = swap ? b_minus_a : a_minus_b;

  logic                large_sign;
  logic [7:0]          large_exponent;
  logic [MANTISSA-1:0] large_fraction;
  logic                large_nan;

  assign large_sign     = swap ? b_sign : a_sign;
  assign large_exponent = swap ? b_effective : a_effective;
  assign large_fraction = swap ? b_fraction : a_fraction;
  assign large_nan      = swap ? b_nan : a_nan;

  // The sticky bit comes from the trailing-zero count of each operand, found in
  // parallel with the compare, rather than from the bits the shifter drops.
  logic [MANTISSA:0]     a_significand;
  logic [MANTISSA:0]     b_significand;
  logic [MANTISSA:0]     a_reversed;
  logic [MANTISSA:0]     b_reversed;
  logic [COUNT_BITS-1:0] a_trailing_zeros;
  logic [COUNT_BITS-1:0] b_trailing_zeros;

  assign a_significand = {|a_exponent, a_fraction};
  assign b_significand = {|b_exponent, b_fraction};

  always_comb begin
    for (int i = 0; i <= MANTISSA; i++) begin
      a_reversed[i] = a_significand[MANTISSA-i];
      b_reversed[i] = b_significand[MANTISSA-i];
    end
  end

  fp_leading_zeros #(.WIDTH(MANTISSA + 1)) u_a_trailing (.value(a_reversed), .count(a_trailing_zeros));
  fp_leading_zeros #(.WIDTH(MANTISSA + 1)) u_b_trailing (.value(b_reversed), .count(b_trailing_zeros));

  logic                  large_hidden;
  logic [EXTENDED-2:0]   small_significand;
  logic [COUNT_BITS-1:0] small_trailing_zeros;
  logic                  small_zero;
  logic [COUNT_BITS-1:0] shift;
  logic [EXTENDED-2:0]   small_shifted;
  logic [EXTENDED-1:0]   small_aligned;

  assign large_hidden         = swap ? (|b_exponent) : (|a_exponent);
  assign small_significand    = {swap ? a_significand : b_significand, 2'b00};
  assign small_trailing_zeros = swap ? a_trailing_zeros : b_trailing_zeros;
  assign small_zero           = ~(|(swap ? a[WIDTH-2:0] : b[WIDTH-2:0]));
  assign shift                = (difference > 8'(EXTENDED)) ? COUNT_BITS'(EXTENDED) : difference[COUNT_BITS-1:0];
  assign small_shifted        = small_significand >> shift;
  assign small_aligned        = {small_shifted,
                                 ~small_zero & (small_trailing_zeros + COUNT_BITS'(3) <= shift)};

  logic invalid;

  assign invalid = a_infinity & b_infinity & (a_sign ^ b_sign);

  logic                sign_1;
  logic                zero_sign_1;
  logic                subtract_1;
  logic [7:0]          exponent_1;
  logic [MANTISSA:0]   large_1;
  logic [EXTENDED-1:0] small_1;
  logic                special_1;
  logic                special_nan_1;
  logic [MANTISSA-2:0] payload_1;
  logic                nan_1;
  logic                reduced_1;

  always_ff @(posedge clk_1) begin
    sign_1        <= large_sign & ~invalid;
    zero_sign_1   <= a_sign & b_sign;
    subtract_1    <= a_sign ^ b_sign;
    exponent_1    <= large_exponent;
    large_1       <= {large_hidden, large_fraction};
    small_1       <= small_aligned;
    special_1     <= (&a_exponent) | (&b_exponent);
    special_nan_1 <= large_nan | invalid;
    payload_1     <= large_nan ? large_fraction[MANTISSA-2:0] : '0;
    nan_1         <= a_first_nan | b_nan;
    reduced_1     <= reduced;
  end

  // STAGE 2: ADD OR SUBTRACT SIGNIFICANDS
  // Sum and difference are both formed to keep the operation select off the carry path.
  logic [EXTENDED:0]   large_extended;
  logic [EXTENDED:0]   total;
  logic [EXTENDED-1:0] limit;

  assign large_extended = {1'b0, large_1, 3'b000};
  assign total          = subtract_1 ? large_extended - {1'b0, small_1} : large_extended + {1'b0, small_1};

  // One-hot stop for the leading-zero count so that a left shift never takes
  // the exponent below 1, which leaves subnormal results denormalized.
  assign limit = (exponent_1 <= 8'(EXTENDED)) ? (EXTENDED'(1) << (8'(EXTENDED) - exponent_1)) : '0;

  logic [EXTENDED:0]   total_2;
  logic [EXTENDED-1:0] limit_2;
  logic [7:0]          exponent_2;
  logic                sign_2;
  logic                zero_sign_2;
  logic                special_2;
  logic                special_nan_2;
  logic [MANTISSA-2:0] payload_2;
  logic                nan_2;
  logic                reduced_2;

  always_ff @(posedge clk_2) begin
    total_2       <= total;
    limit_2       <= limit;
    exponent_2    <= exponent_1;
    sign_2        <= sign_1;
    zero_sign_2   <= zero_sign_1;
    special_2     <= special_1;
    special_nan_2 <= special_nan_1;
    payload_2     <= payload_1;
    nan_2         <= nan_1;
    reduced_2     <= reduced_1;
  end

  // STAGE 3: NORMALIZE
  logic [COUNT_BITS-1:0] leading_zeros;
  logic [EXTENDED-1:0]   shifted;
  logic                  carry;
  logic [EXTENDED-2:0]   normalized_fraction;
  logic [8:0]            normalized_exponent;

  fp_leading_zeros #(.WIDTH(EXTENDED)) u_leading (.value(total_2[EXTENDED-1:0] | limit_2), .count(leading_zeros));

  assign shifted             = total_2[EXTENDED-1:0] << leading_zeros;
  assign carry               = total_2[EXTENDED];
  assign normalized_fraction = carry ? {total_2[EXTENDED-1:2], |total_2[1:0]} : shifted[EXTENDED-2:0];

  always_comb begin
    if (carry)
      normalized_exponent = {1'b0, exponent_2} + 9'd1;
    else if (shifted[EXTENDED-1])
      normalized_exponent = {1'b0, exponent_2} - 9'(leading_zeros);
    else
      normalized_exponent = '0;
  end

  logic [8:0]          exponent_3;
  logic [EXTENDED-2:0] fraction_3;
  logic                zero_3;
  logic                sign_3;
  logic                zero_sign_3;
  logic                special_3;
  logic                special_nan_3;
  logic [MANTISSA-2:0] payload_3;
  logic                nan_3;
  logic                reduced_3;

  always_ff @(posedge clk_3) begin
    exponent_3    <= normalized_exponent;
    fraction_3    <= normalized_fraction;
    zero_3        <= ~(|total_2);
    sign_3        <= sign_2;
    zero_sign_3   <= zero_sign_2;
    special_3     <= special_2;
    special_nan_3 <= special_nan_2;
    payload_3     <= payload_2;
    nan_3         <= nan_2;
    reduced_3     <= reduced_2;
  end

  // STAGE 4: ROUND TO NEAREST EVEN AND PACK
  // The stage 4 register is in the caller, after the lanes are merged.
  // The incremented magnitude is formed in parallel with the rounding decision.
  logic [WIDTH-1:0] packed_magnitude;
  logic [WIDTH-1:0] incremented;
  logic             round_lsb;
  logic             round_guard;
  logic             round_sticky;
  logic             round_up;
  logic [WIDTH-1:0] rounded;
  logic             overflow;

  assign packed_magnitude = {exponent_3, fraction_3[EXTENDED-2:3]};
  assign incremented      = packed_magnitude + (reduced_3 ? WIDTH'(1) << DROP : WIDTH'(1));
  assign round_lsb        = reduced_3 ? fraction_3[3 + DROP] : fraction_3[3];
  assign round_guard      = reduced_3 ? fraction_3[2 + DROP] : fraction_3[2];
  assign round_sticky     = |(fraction_3 & (reduced_3 ? REDUCED_STICKY_MASK : STICKY_MASK));
  assign round_up         = round_guard & (round_sticky | round_lsb);
  assign rounded          = (round_up ? incremented : packed_magnitude) & (reduced_3 ? REDUCED_KEEP_MASK : '1);
  assign overflow         = rounded[WIDTH-1] | (&rounded[WIDTH-2:MANTISSA]);

  always_comb begin
    if (special_3)
      result = {sign_3, 8'hFF, special_nan_3, payload_3};
    else if (zero_3)
      result = {zero_sign_3, (WIDTH - 1)'(0)};
    else if (overflow)
      result = {sign_3, 8'hFF, MANTISSA'(0)};
    else
      result = {sign_3, rounded[WIDTH-2:0]};
  end

  assign result_valid   = valid_3;
  assign result_reduced = reduced_3;
  assign result_nan     = nan_3;

endmodule
