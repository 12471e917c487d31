// Bit-exact FP32 and BF16 reference sums for the allreduce engine testbench.
`timescale 1ns/1ps
package allreduce_bench_float_pkg;

  // Set for the revision whose adders output the canonical quiet NaN for any NaN operand.
  bit canonical_nan = 0;

  // IEEE 754 addition, round to nearest even, subnormals kept. A BF16 operand sits in bits 15:0.
  function automatic logic [31:0] add_element(logic [31:0] a, logic [31:0] b, bit bf16);
    int          fraction_bits;
    logic        sign_a;
    logic        sign_b;
    logic        result_sign;
    int          exp_a;
    int          exp_b;
    logic [63:0] frac_a;
    logic [63:0] frac_b;
    logic [63:0] sig_a;
    logic [63:0] sig_b;
    logic [63:0] wide_a;
    logic [63:0] wide_b;
    logic [63:0] result;
    logic [63:0] mask;
    logic [63:0] remainder;
    logic [63:0] half;
    logic [63:0] quotient;
    logic        sticky;
    logic [31:0] quiet;
    logic [31:0] canonical;
    int          diff;
    int          leading_one;
    int          shift;
    int          result_exponent;

    fraction_bits = bf16 ? 7 : 23;
    quiet = 32'd1 << (fraction_bits - 1);
    canonical = bf16 ? 32'h0000_7FC0 : 32'h7FC0_0000;
    if (bf16) begin
      a = {16'd0, a[15:0]};
      b = {16'd0, b[15:0]};
    end

    // UNPACK
    sign_a = a[fraction_bits + 8];
    sign_b = b[fraction_bits + 8];
    exp_a = int'((a >> fraction_bits) & 32'hFF);
    exp_b = int'((b >> fraction_bits) & 32'hFF);
    frac_a = 64'(a) & ((64'd1 << fraction_bits) - 1);
    frac_b = 64'(b) & ((64'd1 << fraction_bits) - 1);

    // NAN AND INFINITY
    if (exp_a == 255 && frac_a != 0)
      return a | quiet;
    if (exp_b == 255 && frac_b != 0)
      return b | quiet;
    if (exp_a == 255 && exp_b == 255)
      return (sign_a == sign_b) ? a : canonical;
    if (exp_a == 255)
      return a;
    if (exp_b == 255)
      return b;

    // ALIGN
    sig_a = (exp_a == 0) ? frac_a : (frac_a | (64'd1 << fraction_bits));
    sig_b = (exp_b == 0) ? frac_b : (frac_b | (64'd1 << fraction_bits));
    if (exp_a == 0)
      exp_a = 1;
    if (exp_b == 0)
      exp_b = 1;
    if (exp_b > exp_a || (exp_b == exp_a && sig_b > sig_a)) begin
      {sign_a, sign_b} = {sign_b, sign_a};
      {exp_a, exp_b} = {exp_b, exp_a};
      {sig_a, sig_b} = {sig_b, sig_a};
    end
    diff = exp_a - exp_b;

    // Both operands gain fraction_bits + 4 guard bits, and whatever the smaller one shifts out below them is kept
    // as a sticky bit. That is enough for an exact round to nearest even.
    wide_a = sig_a << (fraction_bits + 4);
    wide_b = sig_b << (fraction_bits + 4);
    if (diff > 2 * fraction_bits + 6) begin
      sticky = (sig_b != 0);
      wide_b = 0;
    end else begin
      mask = (64'd1 << diff) - 1;
      sticky = ((wide_b & mask) != 0);
      wide_b = wide_b >> diff;
    end
    wide_b = wide_b | 64'(sticky);

    // ADD
    result = (sign_a == sign_b) ? wide_a + wide_b : wide_a - wide_b;
    if (result == 0)
      return (sign_a & sign_b) ? (32'd1 << (fraction_bits + 8)) : 32'd0;
    result_sign = sign_a;

    // NORMALIZE AND ROUND
    leading_one = 63;
    while (!result[leading_one])
      leading_one--;
    shift = leading_one - fraction_bits;
    if (fraction_bits + 5 - exp_a > shift)
      shift = fraction_bits + 5 - exp_a;
    if (shift > 0) begin
      mask = (64'd1 << shift) - 1;
      remainder = result & mask;
      half = 64'd1 << (shift - 1);
      quotient = result >> shift;
      if (remainder > half || (remainder == half && quotient[0]))
        quotient = quotient + 1;
    end else begin
      quotient = result << (-shift);
    end
    result_exponent = shift + exp_a - fraction_bits - 4;
    if (quotient >= (64'd1 << (fraction_bits + 1))) begin
      quotient = quotient >> 1;
      result_exponent++;
    end
    if (quotient < (64'd1 << fraction_bits))
      result_exponent = 0;
    if (result_exponent >= 255)
      return (32'(result_sign) << (fraction_bits + 8)) | (32'hFF << fraction_bits);
    return (32'(result_sign) << (fraction_bits + 8)) | (32'(result_exponent) << fraction_bits)
           | (32'(quotient) & ((32'd1 << fraction_bits) - 1));
  endfunction

  function automatic bit is_nan(logic [31:0] value, bit bf16);
    if (bf16)
      return value[14:7] == 8'hFF && value[6:0] != 0;
    return value[30:23] == 8'hFF && value[22:0] != 0;
  endfunction

  // A NaN among the three operands wins over an invalid operation in the first addition.
  function automatic logic [31:0] sum_element(logic [31:0] child0, logic [31:0] child1, logic [31:0] host, bit bf16);
    logic [31:0] quiet;
    quiet = bf16 ? 32'h0000_0040 : 32'h0040_0000;
    if (canonical_nan && (is_nan(child0, bf16) || is_nan(child1, bf16) || is_nan(host, bf16)))
      return bf16 ? 32'h0000_7FC0 : 32'h7FC0_0000;
    if (is_nan(child0, bf16))
      return child0 | quiet;
    if (is_nan(child1, bf16))
      return child1 | quiet;
    if (is_nan(host, bf16))
      return host | quiet;
    return add_element(add_element(child0, child1, bf16), host, bf16);
  endfunction

  function automatic logic [511:0] sum_flit(logic [511:0] child0, logic [511:0] child1, logic [511:0] host, bit bf16);
    logic [511:0] result;
    if (bf16) begin
      for (int i = 0; i < 32; i++)
        result[16*i +: 16] = 16'(sum_element(32'(child0[16*i +: 16]), 32'(child1[16*i +: 16]), 32'(host[16*i +: 16]),
                                             1'b1));
    end else begin
      for (int i = 0; i < 16; i++)
        result[32*i +: 32] = sum_element(child0[32*i +: 32], child1[32*i +: 32], host[32*i +: 32], 1'b0);
    end
    return result;
  endfunction

endpackage
