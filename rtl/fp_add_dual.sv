// Floating-point adder for one FP32 lane or two BF16 lanes, four pipeline stages.
module fp_add_dual (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        valid_in,
  input  logic        bf16,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [1:0]  a_nan_from_operand,  // per BF16 lane, bit 1 for FP32
  output logic [31:0] sum,
  output logic [1:0]  nan                  // per BF16 lane, both bits for FP32
);

  // FP32 LANE, ALSO THE UPPER BF16 LANE
  // A BF16 value padded with 16 zero bits is the FP32 value of the same number,
  // so the upper BF16 lane runs through the FP32 datapath and rounds at bit 16.
  logic [31:0] wide_a;
  logic [31:0] wide_b;
  logic        wide_valid;
  logic [31:0] wide_result;
  logic        wide_bf16;
  logic        wide_nan;

  assign wide_a = bf16 ? {a[31:16], 16'h0000} : a;
  assign wide_b = bf16 ? {b[31:16], 16'h0000} : b;

  fp_add_lane #(
    .MANTISSA         (23),
    .REDUCED_MANTISSA (7)
  ) u_wide (
    .clk                (clk),
    .test_enable        (test_enable),
    .valid_in           (valid_in),
    .reduced            (bf16),
    .a                  (wide_a),
    .b                  (wide_b),
    .a_nan_from_operand (a_nan_from_operand[1]),
    .result_valid       (wide_valid),
    .result             (wide_result),
    .result_reduced     (wide_bf16),
    .result_nan         (wide_nan)
  );

  // LOWER BF16 LANE
  logic [15:0] narrow_result;
  logic        narrow_nan;

  fp_add_lane #(
    .MANTISSA         (7),
    .REDUCED_MANTISSA (7)
  ) u_narrow (
    .clk                (clk),
    .test_enable        (test_enable),
    .valid_in           (valid_in & bf16),
    .reduced            (1'b0),
    .a                  (a[15:0]),
    .b                  (b[15:0]),
    .a_nan_from_operand (a_nan_from_operand[0]),
    .result_valid       (),
    .result             (narrow_result),
    .result_reduced     (),
    .result_nan         (narrow_nan)
  );

  // STAGE 4 REGISTER
  logic output_clk;

  clock_gate u_gate_output (
    .clk         (clk),
    .enable      (wide_valid),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    sum <= wide_bf16 ? {wide_result[31:16], narrow_result} : wide_result;
    nan <= wide_bf16 ? {wide_nan, narrow_nan} : {wide_nan, wide_nan};
  end

endmodule
