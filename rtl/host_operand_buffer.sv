// East strip host operand port register and the four-flit buffer in front of the SRAM writes.
module host_operand_buffer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,    // the strip's reset synchronizer, for the handshake gating
  input  logic         scan_en,

  // DMA READ DATA PINS
  input  logic         dma_rd_tvalid,
  output logic         dma_rd_tready,
  input  logic [511:0] dma_rd_tdata,
  input  logic         dma_rd_tlast,
  input  logic [19:0]  dma_rd_tuser,

  // PORT REGISTER, CHECKED BY THE REQUESTER
  output logic         port_valid,
  output logic         port_last,
  output logic [19:0]  port_user,
  input  logic         accept,
  input  logic         accept_interior,
  input  logic [2:0]   accept_entry,
  input  logic [1:0]   accept_bank,
  input  logic [7:0]   accept_row,

  // BUFFER HEAD
  output logic         head_valid,
  output logic         head_interior,
  output logic [2:0]   head_entry,
  output logic [1:0]   head_bank,
  output logic [7:0]   head_row,
  input  logic         pop,

  // LANE OF THE FLIT POPPED IN THE PREVIOUS CYCLE
  output logic [511:0] pick_lane
);

  localparam int DEPTH = 4;

  // PORT REGISTER
  logic         ready;
  logic [511:0] port_data;

  assign dma_rd_tready = ready & port_reset_n;

  always_ff @(posedge clk) begin
    if (!reset_n)
      port_valid <= 1'b0;
    else
      port_valid <= dma_rd_tvalid & dma_rd_tready;
  end

  always_ff @(posedge clk) begin
    port_data <= dma_rd_tdata;
    port_last <= dma_rd_tlast;
    port_user <= dma_rd_tuser;
  end

  // BUFFER
  logic [1:0] write_index;
  logic [1:0] read_index;
  logic [1:0] lane_index;
  logic [2:0] count;
  logic [2:0] count_next;
  logic       write;

  logic         entry_interior [DEPTH];
  logic [2:0]   entry_slot     [DEPTH];
  logic [1:0]   entry_bank     [DEPTH];
  logic [7:0]   entry_row      [DEPTH];
  logic [511:0] entry_data     [DEPTH];

  assign write      = port_valid & accept;
  assign count_next = count + 3'(write) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
      lane_index <= 2'd0;
      count <= 3'd0;
      ready <= 1'b0;
    end else begin
      if (write)
        write_index <= write_index + 2'd1;
      if (pop) begin
        read_index <= read_index + 2'd1;
        lane_index <= read_index;
      end
      count <= count_next;
      // The port register can hold a flit while another is taken, so ready counts both against the free
      // entries; it leaves out this cycle's write and pop to stay off the pick path
      ready <= (count + 3'(port_valid) + 3'(ready)) <= 3'(DEPTH - 1);
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write & (write_index == 2'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic         interior;
    logic [2:0]   slot;
    logic [1:0]   bank;
    logic [7:0]   row;
    logic [511:0] data;

    always_ff @(posedge entry_clk) begin
      interior <= accept_interior;
      slot <= accept_entry;
      bank <= accept_bank;
      row <= accept_row;
      data <= port_data;
    end

    assign entry_interior[k] = interior;
    assign entry_slot[k]     = slot;
    assign entry_bank[k]     = bank;
    assign entry_row[k]      = row;
    assign entry_data[k]     = data;
  end

  // HEAD REGISTER
  // The head fields are kept in flops for the pick: the next entry on a pop, or the arriving flit when
  // it becomes the head
  logic [1:0] next_index;
  logic       take_arrival;

  assign next_index   = read_index + 2'd1;
  assign take_arrival = write & ((count == 3'd0) | (pop & (count == 3'd1)));

  always_ff @(posedge clk) begin
    if (!reset_n)
      head_valid <= 1'b0;
    else
      head_valid <= count_next != 3'd0;
  end

  always_ff @(posedge clk) begin
    if (take_arrival) begin
      head_interior <= accept_interior;
      head_entry <= accept_entry;
      head_bank <= accept_bank;
      head_row <= accept_row;
    end else if (pop) begin
      head_interior <= entry_interior[next_index];
      head_entry <= entry_slot[next_index];
      head_bank <= entry_bank[next_index];
      head_row <= entry_row[next_index];
    end
  end

  // The popped entry may be rewritten at the edge that the column registers take it, which is safe
  assign pick_lane = entry_data[lane_index];

  // A full buffer is never written, so the entry popped at this edge keeps its data for the column registers
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!write || count != 3'(DEPTH));
      assert (!pop || head_valid);
      assert (head_valid == (count != 3'd0));
    end
  end

endmodule
