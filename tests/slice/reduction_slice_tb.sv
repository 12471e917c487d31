// Testbench of reduction_slice: commands from a vector file, both output lanes checked every cycle.
module reduction_slice_tb;

  // CLOCK
  real  period_ns = 1.0;
  logic clk       = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DESIGN
  logic [63:0] rx_word             = '0;
  logic [63:0] dma_word            = '0;
  logic [3:0]  bank_enable         = '0;
  logic [3:0]  bank_write          = '0;
  logic [3:0]  bank_write_dma      = '0;
  logic [31:0] bank_address        = '0;
  logic [2:0]  operand_load        = '0;
  logic [5:0]  operand_bank        = '0;
  logic [5:0]  operand_write_index = '0;
  logic        sum_start           = '0;
  logic        sum_bf16            = '0;
  logic [5:0]  operand_read_index  = '0;
  logic [2:0]  sum_write_index     = '0;
  logic [1:0]  tx_select           = '0;
  logic [1:0]  tx_bank             = '0;
  logic [2:0]  sum_read_index      = '0;
  logic [1:0]  hw_select           = '0;
  logic [1:0]  hw_bank             = '0;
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
    #(period_ns * 100000.0);
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // VECTORS
  typedef struct packed {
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
  } command_t;

  string       path;
  int          file;
  int          fields;
  int          cycles;
  int          checked;
  int          failed;
  command_t    command;
  logic [1:0]  check;
  logic [63:0] expected_tx;
  logic [63:0] expected_hw;

  task automatic read_line();
    fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                     command.rx_word, command.dma_word, command.bank_enable, command.bank_write,
                     command.bank_write_dma, command.bank_address, command.operand_load, command.operand_bank,
                     command.operand_write_index, command.sum_start, command.sum_bf16, command.operand_read_index,
                     command.sum_write_index, command.tx_select, command.tx_bank, command.sum_read_index,
                     command.hw_select, command.hw_bank, check, expected_tx, expected_hw);
  endtask

  task automatic compare(input string lane, input logic [63:0] actual, input logic [63:0] expected);
    checked++;
    if (actual !== expected) begin
      failed++;
      if (failed <= 10)
        $display("cycle %0d: %s %016h, expected %016h", cycles, lane, actual, expected);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path))
      path = "build/slice_unit/slice_vectors.txt";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      $display("BENCH FAIL");
      $finish;
    end

    cycles  = 0;
    checked = 0;
    failed  = 0;
    read_line();
    while (fields == 21) begin
      @(negedge clk);
      if (check[1])
        compare("tx_word", tx_word, expected_tx);
      if (check[0])
        compare("hw_word", hw_word, expected_hw);
      compare("scan_out", 64'(scan_out), 64'h0);

      rx_word             = command.rx_word;
      dma_word            = command.dma_word;
      bank_enable         = command.bank_enable;
      bank_write          = command.bank_write;
      bank_write_dma      = command.bank_write_dma;
      bank_address        = command.bank_address;
      operand_load        = command.operand_load;
      operand_bank        = command.operand_bank;
      operand_write_index = command.operand_write_index;
      sum_start           = command.sum_start;
      sum_bf16            = command.sum_bf16;
      operand_read_index  = command.operand_read_index;
      sum_write_index     = command.sum_write_index;
      tx_select           = command.tx_select;
      tx_bank             = command.tx_bank;
      sum_read_index      = command.sum_read_index;
      hw_select           = command.hw_select;
      hw_bank             = command.hw_bank;
      cycles++;

      read_line();
    end

    if (!$feof(file)) begin
      $display("unreadable vector line after cycle %0d", cycles);
      failed++;
    end
    if (checked <= cycles) begin
      $display("no output word was checked");
      failed++;
    end
    $display("reduction_slice: %0d cycles, %0d passed, %0d failed", cycles, checked - failed, failed);
    if (failed == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
