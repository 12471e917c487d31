// Reset synchronizer with asynchronous assertion and release through two stages.
module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;

  // The only flops of the design with an asynchronous clear, so they stay out of the scan chains.
  // Kept, or synthesis merges the port strips' copies into one.
  (* keep *) always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Tester controls the reset directly
  assign reset_out_n = test_mode ? reset_in_n : stage2;

endmodule
