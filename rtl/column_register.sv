// Command and lane registers beside one slice, outgoing and returning.
module column_register (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // PICK REGISTER COMMAND AND LANES
  input  logic [3:0]  bank_enable_in,
  input  logic [3:0]  bank_write_in,
  input  logic [3:0]  bank_write_dma_in,
  input  logic [31:0] bank_address_in,
  input  logic [2:0]  operand_load_in,
  input  logic [5:0]  operand_bank_in,
  input  logic [5:0]  operand_write_index_in,
  input  logic        sum_start_in,
  input  logic        sum_bf16_in,
  input  logic [5:0]  operand_read_index_in,
  input  logic [2:0]  sum_write_index_in,
  input  logic [1:0]  tx_select_in,
  input  logic [1:0]  tx_bank_in,
  input  logic [2:0]  sum_read_index_in,
  input  logic [1:0]  hw_select_in,
  input  logic [1:0]  hw_bank_in,
  input  logic        rx_load,
  input  logic [63:0] rx_lane,
  input  logic        dma_load,
  input  logic [63:0] dma_lane,

  // SLICE COMMAND
  output logic [63:0] rx_word,
  output logic [63:0] dma_word,
  output logic [3:0]  bank_enable,
  output logic [3:0]  bank_write,
  output logic [3:0]  bank_write_dma,
  output logic [31:0] bank_address,
  output logic [2:0]  operand_load,
  output logic [5:0]  operand_bank,
  output logic [5:0]  operand_write_index,
  output logic        sum_start,
  output logic        sum_bf16,
  output logic [5:0]  operand_read_index,
  output logic [2:0]  sum_write_index,
  output logic [1:0]  tx_select,
  output logic [1:0]  tx_bank,
  output logic [2:0]  sum_read_index,
  output logic [1:0]  hw_select,
  output logic [1:0]  hw_bank,

  // SLICE RETURNS
  input  logic [63:0] tx_word,
  input  logic [63:0] hw_word,
  input  logic        tx_return_load,
  input  logic        hw_return_load,
  output logic [63:0] tx_return,
  output logic [63:0] hw_return
);

  // COMMAND, HELD AT ZERO IN RESET
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_enable <= 4'd0;
      bank_write <= 4'd0;
      bank_write_dma <= 4'd0;
      bank_address <= 32'd0;
      operand_load <= 3'd0;
      operand_bank <= 6'd0;
      operand_write_index <= 6'd0;
      sum_start <= 1'b0;
      sum_bf16 <= 1'b0;
      operand_read_index <= 6'd0;
      sum_write_index <= 3'd0;
      tx_select <= 2'd0;
      tx_bank <= 2'd0;
      sum_read_index <= 3'd0;
      hw_select <= 2'd0;
      hw_bank <= 2'd0;
    end else begin
      bank_enable <= bank_enable_in;
      bank_write <= bank_write_in;
      bank_write_dma <= bank_write_dma_in;
      bank_address <= bank_address_in;
      operand_load <= operand_load_in;
      operand_bank <= operand_bank_in;
      operand_write_index <= operand_write_index_in;
      sum_start <= sum_start_in;
      sum_bf16 <= sum_bf16_in;
      operand_read_index <= operand_read_index_in;
      sum_write_index <= sum_write_index_in;
      tx_select <= tx_select_in;
      tx_bank <= tx_bank_in;
      sum_read_index <= sum_read_index_in;
      hw_select <= hw_select_in;
      hw_bank <= hw_bank_in;
    end
  end

  // LANES
  logic rx_clk;
  logic dma_clk;
  logic tx_return_clk;
  logic hw_return_clk;

  clock_gate u_gate_rx (
    .clk         (clk),
    .enable      (rx_load),
    .test_enable (scan_en),
    .gated_clk   (rx_clk)
  );

  clock_gate u_gate_dma (
    .clk         (clk),
    .enable      (dma_load),
    .test_enable (scan_en),
    .gated_clk   (dma_clk)
  );

  clock_gate u_gate_tx_return (
    .clk         (clk),
    .enable      (tx_return_load),
    .test_enable (scan_en),
    .gated_clk   (tx_return_clk)
  );

  clock_gate u_gate_hw_return (
    .clk         (clk),
    .enable      (hw_return_load),
    .test_enable (scan_en),
    .gated_clk   (hw_return_clk)
  );

  always_ff @(posedge rx_clk) begin
    rx_word <= rx_lane;
  end

  always_ff @(posedge dma_clk) begin
    dma_word <= dma_lane;
  end

  always_ff @(posedge tx_return_clk) begin
    tx_return <= tx_word;
  end

  always_ff @(posedge hw_return_clk) begin
    hw_return <= hw_word;
  end

endmodule
