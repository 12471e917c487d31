// Testbench of fp_add_dual against reference vectors, up to one operation per cycle.
module fp_add_dual_tb;

  // CLOCK
  real  period_ns = 1.0;
  logic clk       = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DESIGN
  logic        valid_in           = 1'b0;
  logic        bf16               = 1'b0;
  logic [31:0] a                  = '0;
  logic [31:0] b                  = '0;
  logic [1:0]  a_nan_from_operand = '0;
  logic [31:0] sum;
  logic [1:0]  nan;

  fp_add_dual dut (
    .clk                (clk),
    .test_enable        (1'b0),
    .valid_in           (valid_in),
    .bf16               (bf16),
    .a                  (a),
    .b                  (b),
    .a_nan_from_operand (a_nan_from_operand),
    .sum                (sum),
    .nan                (nan)
  );

  // WATCHDOG
  initial begin
    #(period_ns * 400000.0);
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // VECTORS
  string       path;
  int          file;
  int          fields;
  int          cycles;
  int          checked;
  int          failed;
  logic        valid_next;
  logic        bf16_next;
  logic [31:0] a_next;
  logic [31:0] b_next;
  logic [1:0]  a_nan_next;
  logic        check;
  logic [31:0] expected_sum;
  logic [1:0]  expected_nan;

  initial begin
    if (!$value$plusargs("vectors=%s", path))
      path = "build/slice_unit/adder_vectors.txt";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      $display("BENCH FAIL");
      $finish;
    end

    cycles  = 0;
    checked = 0;
    failed  = 0;
    fields = $fscanf(file, "%h %h %h %h %h %h %h %h\n", valid_next, bf16_next, a_next, b_next, a_nan_next,
                     check, expected_sum, expected_nan);
    while (fields == 8) begin
      @(negedge clk);
      if (check) begin
        checked++;
        if (sum !== expected_sum || nan !== expected_nan) begin
          failed++;
          if (failed <= 10)
            $display("cycle %0d: sum %08h nan %b, expected %08h nan %b", cycles, sum, nan, expected_sum,
                     expected_nan);
        end
      end
      valid_in           = valid_next;
      bf16               = bf16_next;
      a                  = a_next;
      b                  = b_next;
      a_nan_from_operand = a_nan_next;
      cycles++;

      fields = $fscanf(file, "%h %h %h %h %h %h %h %h\n", valid_next, bf16_next, a_next, b_next, a_nan_next,
                       check, expected_sum, expected_nan);
    end

    if (!$feof(file)) begin
      $display("unreadable vector line after cycle %0d", cycles);
      failed++;
    end
    if (checked == 0) begin
      $display("no result was checked");
      failed++;
    end
    $display("fp_add_dual: %0d cycles, %0d passed, %0d failed", cycles, checked - failed, failed);
    if (failed == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
