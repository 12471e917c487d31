// Testbench of reduction_slice that runs every line of an FP vector file as one sum in both 32-bit halves.
`timescale 1ns/1ps
module slice_vector_tb;

  localparam int          SUM_TO_TRANSMIT = 8;
  localparam logic [63:0] POISON          = 64'hDEAD_BEEF_0BAD_F00D;

  // CLOCK
  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // DESIGN
  logic [63:0] rx_word;
  logic [63:0] dma_word;
  logic [3:0]  bank_enable;
  logic [3:0]  bank_write;
  logic [3:0]  bank_write_dma;
  logic [31:0] bank_address;
  logic [2:0]  operand_load;
  logic [5:0]  operand_bank;
  logic [5:0]  operand_write_index;
  logic        sum_start;
  logic        sum_bf16;
  logic [5:0]  operand_read_index;
  logic [2:0]  sum_write_index;
  logic [1:0]  tx_select;
  logic [1:0]  tx_bank;
  logic [2:0]  sum_read_index;
  logic [1:0]  hw_select;
  logic [1:0]  hw_bank;
  logic [63:0] tx_word;
  logic [63:0] hw_word;
  logic [3:0]  scan_out;

  reduction_slice dut (
    .clk                 (clk),
    .rx_word             (rx_word),
    .dma_word            (dma_word),
    .bank_enable         (bank_enable),
    .bank_write          (bank_write),
    .bank_write_dma      (bank_write_dma),
    .bank_address        (bank_address),
    .operand_load        (operand_load),
    .operand_bank        (operand_bank),
    .operand_write_index (operand_write_index),
    .sum_start           (sum_start),
    .sum_bf16            (sum_bf16),
    .operand_read_index  (operand_read_index),
    .sum_write_index     (sum_write_index),
    .tx_select           (tx_select),
    .tx_bank             (tx_bank),
    .sum_read_index      (sum_read_index),
    .hw_select           (hw_select),
    .hw_bank             (hw_bank),
    .tx_word             (tx_word),
    .hw_word             (hw_word),
    .scan_en             (1'b0),
    .scan_in             (4'b0000),
    .scan_out            (scan_out)
  );

  // WATCHDOG
  initial begin
    #200000.0;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // COMMANDS
  task automatic idle();
    rx_word             = '0;
    dma_word            = '0;
    bank_enable         = '0;
    bank_write          = '0;
    bank_write_dma      = '0;
    bank_address        = '0;
    operand_load        = '0;
    operand_bank        = '0;
    operand_write_index = '0;
    sum_start           = '0;
    sum_bf16            = '0;
    operand_read_index  = '0;
    sum_write_index     = '0;
    tx_select           = '0;
    tx_bank             = '0;
    sum_read_index      = '0;
    hw_select           = '0;
    hw_bank             = '0;
  endtask

  task automatic next_command();
    @(negedge clk);
    idle();
  endtask

  // Operands go to row 0x30 of banks 0 to 2, into queue entry 0 of each role, and the sum to FIFO entry 0.
  task automatic run_sum(input bit bf16, input logic [31:0] child0, input logic [31:0] child1,
                         input logic [31:0] host, output logic [63:0] result);
    next_command();
    rx_word   = POISON;
    tx_select = 2'd1;

    next_command();
    rx_word        = {2{child0}};
    dma_word       = {2{child1}};
    bank_enable    = 4'b0111;
    bank_write     = 4'b0111;
    bank_write_dma = 4'b0010;
    bank_address   = 32'h0030_3030;

    next_command();
    rx_word      = {2{host}};
    bank_enable  = 4'b0100;
    bank_write   = 4'b0100;
    bank_address = 32'h0030_3030;

    next_command();
    bank_enable  = 4'b0111;
    bank_address = 32'h0030_3030;
    operand_load = 3'b111;
    operand_bank = 6'b10_01_00;

    next_command();
    sum_start = 1'b1;
    sum_bf16  = bf16;

    repeat (SUM_TO_TRANSMIT + 1)
      next_command();
    tx_select = 2'd3;

    repeat (4)
      next_command();
    result = tx_word;
  endtask

  // VECTORS
  logic [159:0] vectors [1024];
  string        labels [$];
  string        path;
  string        line;
  int           file;
  int           marker;
  int           failed;
  int           index;
  logic [63:0]  result;
  logic [63:0]  expected;

  initial begin
    idle();
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("no +vectors=FILE given");
      $display("BENCH FAIL");
      $finish;
    end

    // Labels come from the trailing comments, values from $readmemh.
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      marker = 0;
      for (int i = 0; i + 1 < line.len(); i++)
        if (line.substr(i, i + 1) == "//") begin
          marker = i + 3;
          break;
        end
      labels.push_back((marker > 0 && marker < line.len()) ? line.substr(marker, line.len() - 2) : "");
    end
    $fclose(file);
    for (int i = 0; i < 1024; i++)
      vectors[i] = '1;
    $readmemh(path, vectors);
    if (labels.size() == 0 || labels.size() > 1024 || vectors[labels.size() - 1][159:129] != '0) begin
      $display("%s: %0d labelled lines do not match the values read", path, labels.size());
      $display("BENCH FAIL");
      $finish;
    end

    // The file runs forward and then backward, so that every format and lane follows NaNs of the other.
    failed = 0;
    repeat (4)
      next_command();
    for (int pass = 0; pass < 2; pass++)
      for (int step = 0; step < labels.size(); step++) begin
        index = pass ? labels.size() - 1 - step : step;
        run_sum(vectors[index][128], vectors[index][127:96], vectors[index][95:64], vectors[index][63:32], result);
        expected = {2{vectors[index][31:0]}};
        if (result !== expected)
          failed++;
        $display("CASE %0d %s %h_%h expected %h // %s", index + 1, (result === expected) ? "PASS" : "FAIL",
                 result[63:32], result[31:0], vectors[index][31:0], labels[index]);
      end

    $display("slice_vector_tb: %0d sums, %0d passed, %0d failed", 2 * labels.size(), 2 * labels.size() - failed,
             failed);
    if (failed == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
