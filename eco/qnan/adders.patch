--- a/rtl/fp_add_dual.sv
+++ b/rtl/fp_add_dual.sv
@@ -1,5 +1,7 @@
 // Floating-point adder for one FP32 lane or two BF16 lanes, four pipeline stages.
-module fp_add_dual (
+module fp_add_dual #(
+  parameter bit CANONICAL_NAN = 1'b0  // a NaN result is 0x7FC00000, or 0x7FC0 in a BF16 lane
+) (
   input  logic        clk,
   input  logic        test_enable,
   input  logic        valid_in,
@@ -72,9 +74,26 @@
     .gated_clk   (output_clk)
   );
 
+  logic [31:0] merged;
+  logic [1:0]  merged_nan;
+
+  assign merged_nan = wide_bf16 ? {wide_nan, narrow_nan} : {wide_nan, wide_nan};
+
+  // The NaN flags come from stage 3 registers, so the canonical NaN select
+  // adds one gate after the rounding and no flop.
+  always_comb begin
+    merged = wide_bf16 ? {wide_result[31:16], narrow_result} : wide_result;
+    if (CANONICAL_NAN) begin
+      if (merged_nan[1])
+        merged[31:16] = 16'h7FC0;
+      if (merged_nan[0])
+        merged[15:0] = wide_bf16 ? 16'h7FC0 : 16'h0000;
+    end
+  end
+
   always_ff @(posedge output_clk) begin
-    sum <= wide_bf16 ? {wide_result[31:16], narrow_result} : wide_result;
-    nan <= wide_bf16 ? {wide_nan, narrow_nan} : {wide_nan, wide_nan};
+    sum <= merged;
+    nan <= merged_nan;
   end
 
 endmodule
--- a/rtl/reduction_slice.sv
+++ b/rtl/reduction_slice.sv
@@ -296,7 +296,9 @@
     .nan                (partial_nan[3:2])
   );
 
-  fp_add_dual u_adder_2 (
+  fp_add_dual #(
+    .CANONICAL_NAN (1'b1)
+  ) u_adder_2 (
     .clk                (clk),
     .test_enable        (scan_en),
     .valid_in           (sum_valid[ADDER_STAGES]),
@@ -308,7 +310,9 @@
     .nan                (result_nan[1:0])
   );
 
-  fp_add_dual u_adder_3 (
+  fp_add_dual #(
+    .CANONICAL_NAN (1'b1)
+  ) u_adder_3 (
     .clk                (clk),
     .test_enable        (scan_en),
     .valid_in           (sum_valid[ADDER_STAGES]),
