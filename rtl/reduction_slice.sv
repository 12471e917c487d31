// One 64-bit lane of the allreduce datapath: SRAM banks, operand queues, adders and output muxes.
module reduction_slice (
  input  logic        clk,
  input  logic [63:0] rx_word,
  input  logic [63:0] dma_word,
  input  logic [3:0]  bank_enable,
  input  logic [3:0]  bank_write,
  input  logic [3:0]  bank_write_dma,
  input  logic [31:0] bank_address,
  input  logic [2:0]  operand_load,
  input  logic [5:0]  operand_bank,
  input  logic [5:0]  operand_write_index,
  input  logic        sum_start,
  input  logic        sum_bf16,
  input  logic [5:0]  operand_read_index,
  input  logic [2:0]  sum_write_index,
  input  logic [1:0]  tx_select,
  input  logic [1:0]  tx_bank,
  input  logic [2:0]  sum_read_index,
  input  logic [1:0]  hw_select,
  input  logic [1:0]  hw_bank,
  output logic [63:0] tx_word,
  output logic [63:0] hw_word,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // LATENCIES IN EDGES AFTER THE INPUT REGISTER
  localparam int ACCESS_LATENCY    = 1;   // SRAM write or read
  localparam int OUTPUT_LATENCY    = 2;   // tx_word, hw_word and operand queue writes
  localparam int SUM_INPUT_LATENCY = 2;   // adders sample the operand queues
  localparam int ADDER_STAGES      = 4;   // per adder, two adders in series
  localparam int SUM_WRITE_LATENCY = 10;  // sum FIFO entry written
  localparam int LOAD_TO_SUM       = 1;   // fewest commands from an operand load to its sum
  localparam int SUM_TO_TRANSMIT   = 8;   // fewest commands from a sum to its transmit

  localparam int SUM_PIPELINE = SUM_WRITE_LATENCY - SUM_INPUT_LATENCY;

  // INPUT REGISTER
  logic [63:0] rx_word_q;
  logic [63:0] dma_word_q;
  logic [3:0]  bank_enable_q;
  logic [3:0]  bank_write_q;
  logic [3:0]  bank_write_dma_q;
  logic [31:0] bank_address_q;
  logic [2:0]  operand_load_q;
  logic [5:0]  operand_bank_q;
  logic [5:0]  operand_write_index_q;
  logic        sum_start_q;
  logic        sum_bf16_q;
  logic [5:0]  operand_read_index_q;
  logic [2:0]  sum_write_index_q;
  logic [1:0]  tx_select_q;
  logic [1:0]  tx_bank_q;
  logic [2:0]  sum_read_index_q;
  logic [1:0]  hw_select_q;
  logic [1:0]  hw_bank_q;

  always_ff @(posedge clk) begin
    rx_word_q             <= rx_word;
    dma_word_q            <= dma_word;
    bank_enable_q         <= bank_enable;
    bank_write_q          <= bank_write;
    bank_write_dma_q      <= bank_write_dma;
    bank_address_q        <= bank_address;
    operand_load_q        <= operand_load;
    operand_bank_q        <= operand_bank;
    operand_write_index_q <= operand_write_index;
    sum_start_q           <= sum_start;
    sum_bf16_q            <= sum_bf16;
    operand_read_index_q  <= operand_read_index;
    sum_write_index_q     <= sum_write_index;
    tx_select_q           <= tx_select;
    tx_bank_q             <= tx_bank;
    sum_read_index_q      <= sum_read_index;
    hw_select_q           <= hw_select;
    hw_bank_q             <= hw_bank;
  end

  // SRAM BANKS
  logic [63:0] write_data [4];
  logic [63:0] read_data  [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_write_data
    assign write_data[bank] = bank_write_dma_q[bank] ? dma_word_q : rx_word_q;
  end

  sram_256x64 u_bank_0 (
    .clk        (clk),
    .enable     (bank_enable_q[0]),
    .write      (bank_write_q[0]),
    .address    (bank_address_q[7:0]),
    .write_data (write_data[0]),
    .read_data  (read_data[0])
  );

  sram_256x64 u_bank_1 (
    .clk        (clk),
    .enable     (bank_enable_q[1]),
    .write      (bank_write_q[1]),
    .address    (bank_address_q[15:8]),
    .write_data (write_data[1]),
    .read_data  (read_data[1])
  );

  sram_256x64 u_bank_2 (
    .clk        (clk),
    .enable     (bank_enable_q[2]),
    .write      (bank_write_q[2]),
    .address    (bank_address_q[23:16]),
    .write_data (write_data[2]),
    .read_data  (read_data[2])
  );

  sram_256x64 u_bank_3 (
    .clk        (clk),
    .enable     (bank_enable_q[3]),
    .write      (bank_write_q[3]),
    .address    (bank_address_q[31:24]),
    .write_data (write_data[3]),
    .read_data  (read_data[3])
  );

  // COMMAND AT THE SRAM EDGE
  logic [2:0] operand_load_qq;
  logic [5:0] operand_bank_qq;
  logic [5:0] operand_write_index_qq;
  logic       sum_start_qq;
  logic       sum_bf16_qq;
  logic [1:0] host_read_index_qq;
  logic [2:0] sum_write_index_qq;
  logic [1:0] tx_select_qq;
  logic [1:0] tx_bank_qq;
  logic [1:0] hw_select_qq;
  logic [1:0] hw_bank_qq;

  always_ff @(posedge clk) begin
    operand_load_qq        <= operand_load_q;
    operand_bank_qq        <= operand_bank_q;
    operand_write_index_qq <= operand_write_index_q;
    sum_start_qq           <= sum_start_q;
    sum_bf16_qq            <= sum_bf16_q;
    host_read_index_qq     <= operand_read_index_q[5:4];
    sum_write_index_qq     <= sum_write_index_q;
    tx_select_qq           <= tx_select_q;
    tx_bank_qq             <= tx_bank_q;
    hw_select_qq           <= hw_select_q;
    hw_bank_qq             <= hw_bank_q;
  end

  logic        bypass_clk;
  logic [63:0] rx_word_qq;

  clock_gate u_gate_bypass (
    .clk         (clk),
    .enable      ((tx_select_q == 2'd1) | (hw_select_q == 2'd1)),
    .test_enable (scan_en),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    rx_word_qq <= rx_word_q;
  end

  // OPERAND QUEUES (CHILD 0, CHILD 1, HOST)
  logic [63:0] operand_queue [3][4];
  logic [63:0] load_data     [3];

  for (genvar queue = 0; queue < 3; queue++) begin : g_queue
    assign load_data[queue] = read_data[operand_bank_qq[2*queue +: 2]];

    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
      logic        entry_clk;
      logic [63:0] value;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (operand_load_qq[queue] & (operand_write_index_qq[2*queue +: 2] == 2'(entry))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= load_data[queue];
      end

      assign operand_queue[queue][entry] = value;
    end
  end

  // CHILD OPERAND REGISTERS
  // Child operands are selected one edge early so that the first adders start
  // from a register. A queue write at that edge is forwarded to keep the
  // entries as they stand just before the sum edge.
  logic [63:0] child_operand [2];

  for (genvar queue = 0; queue < 2; queue++) begin : g_child_operand
    logic        forward;
    logic [63:0] selected;
    logic        operand_clk;
    logic [63:0] value;

    assign forward  = operand_load_qq[queue]
                    & (operand_write_index_qq[2*queue +: 2] == operand_read_index_q[2*queue +: 2]);
    assign selected = forward ? load_data[queue] : operand_queue[queue][operand_read_index_q[2*queue +: 2]];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (sum_start_q),
      .test_enable (scan_en),
      .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      value <= selected;
    end

    assign child_operand[queue] = value;
  end

  logic [63:0] host_operand;

  assign host_operand = operand_queue[2][host_read_index_qq];

  // SUM PIPELINE CONTROL
  logic [SUM_PIPELINE:1] sum_valid;
  logic [ADDER_STAGES:1] sum_format;
  logic [2:0]            sum_index [1:SUM_PIPELINE];

  always_ff @(posedge clk) begin
    sum_valid    <= {sum_valid[SUM_PIPELINE-1:1], sum_start_qq};
    sum_format   <= {sum_format[ADDER_STAGES-1:1], sum_bf16_qq};
    sum_index[1] <= sum_write_index_qq;
    for (int stage = 2; stage <= SUM_PIPELINE; stage++)
      sum_index[stage] <= sum_index[stage-1];
  end

  // HOST OPERAND DELAY
  logic [ADDER_STAGES-1:0] host_enable;
  logic [63:0]             host_delay [ADDER_STAGES];

  assign host_enable = {sum_valid[ADDER_STAGES-1:1], sum_start_qq};

  for (genvar stage = 0; stage < ADDER_STAGES; stage++) begin : g_host_delay
    logic        stage_clk;
    logic [63:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (host_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    if (stage == 0) begin : g_first
      always_ff @(posedge stage_clk) begin
        value <= host_operand;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk) begin
        value <= host_delay[stage-1];
      end
    end

    assign host_delay[stage] = value;
  end

  // ADDERS: CHILD 0 + CHILD 1, THEN + HOST
  logic [63:0] partial_sum;
  logic [3:0]  partial_nan;
  logic [63:0] result;
  logic [3:0]  result_nan;  // any operand NaN per BF16 lane, for the canonical NaN revision

  fp_add_dual u_adder_0 (
    .clk                (clk),
    .test_enable        (scan_en),
    .valid_in           (sum_start_qq),
    .bf16               (sum_bf16_qq),
    .a                  (child_operand[0][31:0]),
    .b                  (child_operand[1][31:0]),
    .a_nan_from_operand (2'b11),
    .sum                (partial_sum[31:0]),
    .nan                (partial_nan[1:0])
  );

  fp_add_dual u_adder_1 (
    .clk                (clk),
    .test_enable        (scan_en),
    .valid_in           (sum_start_qq),
    .bf16               (sum_bf16_qq),
    .a                  (child_operand[0][63:32]),
    .b                  (child_operand[1][63:32]),
    .a_nan_from_operand (2'b11),
    .sum                (partial_sum[63:32]),
    .nan                (partial_nan[3:2])
  );

  fp_add_dual u_adder_2 (
    .clk                (clk),
    .test_enable        (scan_en),
    .valid_in           (sum_valid[ADDER_STAGES]),
    .bf16               (sum_format[ADDER_STAGES]),
    .a                  (partial_sum[31:0]),
    .b                  (host_delay[ADDER_STAGES-1][31:0]),
    .a_nan_from_operand (partial_nan[1:0]),
    .sum                (result[31:0]),
    .nan                (result_nan[1:0])
  );

  fp_add_dual u_adder_3 (
    .clk                (clk),
    .test_enable        (scan_en),
    .valid_in           (sum_valid[ADDER_STAGES]),
    .bf16               (sum_format[ADDER_STAGES]),
    .a                  (partial_sum[63:32]),
    .b                  (host_delay[ADDER_STAGES-1][63:32]),
    .a_nan_from_operand (partial_nan[3:2]),
    .sum                (result[63:32]),
    .nan                (result_nan[3:2])
  );

  // SUM FIFO
  logic [63:0] sum_fifo [8];

  for (genvar entry = 0; entry < 8; entry++) begin : g_sum_fifo
    logic        entry_clk;
    logic [63:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (sum_valid[SUM_PIPELINE] & (sum_index[SUM_PIPELINE] == 3'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= result;
    end

    assign sum_fifo[entry] = value;
  end

  // A sum written at the output edge is forwarded to the transmit mux, so that a
  // transmit can follow its sum by SUM_TO_TRANSMIT commands. The match and a
  // one-hot entry select are found one edge early.
  logic       forward_next;
  logic       forward_sum;
  logic [7:0] fifo_select;

  assign forward_next = sum_valid[SUM_PIPELINE-1] & (sum_index[SUM_PIPELINE-1] == sum_read_index_q);

  always_ff @(posedge clk) begin
    forward_sum <= forward_next;
    fifo_select <= forward_next ? 8'h00 : 8'h01 << sum_read_index_q;
  end

  logic [63:0] fifo_word;

  always_comb begin
    fifo_word = forward_sum ? result : '0;
    for (int entry = 0; entry < 8; entry++)
      fifo_word = fifo_word | (sum_fifo[entry] & {64{fifo_select[entry]}});
  end

  // TRANSMIT LANE
  logic        tx_clk;
  logic [63:0] tx_next;

  clock_gate u_gate_tx (
    .clk         (clk),
    .enable      (|tx_select_qq),
    .test_enable (scan_en),
    .gated_clk   (tx_clk)
  );

  always_comb begin
    case (tx_select_qq)
      2'd1:    tx_next = rx_word_qq;
      2'd2:    tx_next = read_data[tx_bank_qq];
      default: tx_next = fifo_word;
    endcase
  end

  always_ff @(posedge tx_clk) begin
    tx_word <= tx_next;
  end

  // HOST-WRITE LANE
  logic hw_clk;

  clock_gate u_gate_hw (
    .clk         (clk),
    .enable      (|hw_select_qq),
    .test_enable (scan_en),
    .gated_clk   (hw_clk)
  );

  always_ff @(posedge hw_clk) begin
    hw_word <= hw_select_qq[1] ? read_data[hw_bank_qq] : rx_word_qq;
  end

  // SCAN
  assign scan_out = '0;

endmodule
