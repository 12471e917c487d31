// Host chunk requests in order of reservation, and the check of the host data that answers them.
module host_read_requester (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        port_reset_n,    // the strip's reset synchronizer, for the handshake gating
  input  logic        scan_en,

  // MESSAGE
  input  logic        start,
  input  logic        running,
  input  logic [3:0]  message,

  // RESERVED HOST SLOTS
  input  logic        push,
  input  logic        push_interior,
  input  logic [2:0]  push_entry,
  input  logic [4:0]  push_slot,
  input  logic [15:0] push_chunk,
  input  logic [5:0]  push_words,

  // REQUEST PORT
  output logic        dma_rd_req_valid,
  input  logic        dma_rd_req_ready,
  output logic [19:0] dma_rd_req_tag,

  // HOST DATA PORT REGISTER
  input  logic        data_valid,
  input  logic        data_last,
  input  logic [19:0] data_user,
  output logic        accept,
  output logic        accept_interior,
  output logic [2:0]  accept_entry,
  output logic [1:0]  accept_bank,
  output logic [7:0]  accept_row,

  // EVENTS
  output logic        event_stale,
  output logic        event_mismatch
);

  // Reserved host slots never exceed three quarters of both trees' slots
  localparam int DEPTH = 16;

  logic        entry_interior   [DEPTH];
  logic [2:0]  entry_slot_index [DEPTH];
  logic [4:0]  entry_slot       [DEPTH];
  logic [15:0] entry_chunk      [DEPTH];
  logic [5:0]  entry_words      [DEPTH];

  logic [4:0]  write_pointer;     // one wrap bit above the index
  logic [4:0]  issue_pointer;
  logic [4:0]  granted_pointer;
  logic [4:0]  data_pointer;
  logic [5:0]  data_word;

  // ENTRIES
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        entry_clk;
    logic        interior;
    logic [2:0]  slot_index;
    logic [4:0]  slot;
    logic [15:0] chunk;
    logic [5:0]  words;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer[3:0] == 4'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      interior <= push_interior;
      slot_index <= push_entry;
      slot <= push_slot;
      chunk <= push_chunk;
      words <= push_words;
    end

    assign entry_interior[k]   = interior;
    assign entry_slot_index[k] = slot_index;
    assign entry_slot[k]       = slot;
    assign entry_chunk[k]      = chunk;
    assign entry_words[k]      = words;
  end

  // REQUEST PORT REGISTER
  // dma_rd_req_ready only steers the port register and its skid register. A request loads while the
  // skid register is empty, and a request that meets a stalled port waits there.
  logic        request_valid;
  logic        skid_valid;
  logic [19:0] skid_tag;
  logic [19:0] next_tag;
  logic        load;
  logic        taken;
  logic        taken_seen;   // a request was taken at the last edge
  logic        port_free;

  assign dma_rd_req_valid = request_valid & port_reset_n;
  assign taken     = request_valid & dma_rd_req_ready;
  assign port_free = !request_valid | dma_rd_req_ready;
  assign load      = (issue_pointer != write_pointer) & !skid_valid;
  assign next_tag  = {message, entry_chunk[issue_pointer[3:0]]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      skid_valid <= 1'b0;
      dma_rd_req_tag <= 20'd0;
      skid_tag <= 20'd0;
    end else if (port_free) begin
      request_valid <= skid_valid | load;
      skid_valid <= 1'b0;
      if (skid_valid)
        dma_rd_req_tag <= skid_tag;
      else if (load)
        dma_rd_req_tag <= next_tag;
    end else if (load) begin
      skid_valid <= 1'b1;
      skid_tag <= next_tag;
    end
  end

  // Host data reaches the port register one cycle after its request is taken at the earliest, and is
  // checked in the cycle after that, so the granted count may follow one cycle late
  always_ff @(posedge clk) begin
    if (!reset_n || start)
      taken_seen <= 1'b0;
    else
      taken_seen <= taken;
  end

  // OLDEST OPEN REQUEST
  // A copy of the oldest entry is reloaded every cycle, with the following entry when the current
  // request completes, so that the tag compare starts from flops
  logic        oldest_interior;
  logic [2:0]  oldest_slot_index;
  logic [4:0]  oldest_slot;
  logic [15:0] oldest_chunk;
  logic [5:0]  oldest_words;
  logic [3:0]  following;
  logic        open;
  logic        stale;
  logic        last_word;
  logic        complete;

  assign following = data_pointer[3:0] + 4'd1;
  assign open      = data_pointer != granted_pointer;
  assign stale     = !running | (data_user[19:16] != message);
  assign last_word = data_word == oldest_words - 6'd1;
  assign complete  = accept & last_word;

  assign accept          = data_valid & !stale & open & (data_user[15:0] == oldest_chunk) & (data_last == last_word);
  assign accept_interior = oldest_interior;
  assign accept_entry    = oldest_slot_index;
  assign accept_bank     = data_word[1:0] + 2'd2;
  assign accept_row      = {oldest_slot, data_word[4:2]};

  always_ff @(posedge clk) begin
    if (complete) begin
      oldest_interior <= entry_interior[following];
      oldest_slot_index <= entry_slot_index[following];
      oldest_slot <= entry_slot[following];
      oldest_chunk <= entry_chunk[following];
      oldest_words <= entry_words[following];
    end else begin
      oldest_interior <= entry_interior[data_pointer[3:0]];
      oldest_slot_index <= entry_slot_index[data_pointer[3:0]];
      oldest_slot <= entry_slot[data_pointer[3:0]];
      oldest_chunk <= entry_chunk[data_pointer[3:0]];
      oldest_words <= entry_words[data_pointer[3:0]];
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      write_pointer <= 5'd0;
      issue_pointer <= 5'd0;
      granted_pointer <= 5'd0;
      data_pointer <= 5'd0;
      data_word <= 6'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 5'd1;
      if (load)
        issue_pointer <= issue_pointer + 5'd1;
      if (taken_seen)
        granted_pointer <= granted_pointer + 5'd1;
      if (complete) begin
        data_pointer <= data_pointer + 5'd1;
        data_word <= 6'd0;
      end else if (accept) begin
        data_word <= data_word + 6'd1;
      end
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_stale <= 1'b0;
      event_mismatch <= 1'b0;
    end else begin
      event_stale <= data_valid & stale;
      event_mismatch <= data_valid & !stale & !accept;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n)
      assert (!push || (write_pointer - data_pointer) != 5'(DEPTH));
  end

  // The strip leaves reset within a cycle of the engine, before this register can be loaded, so the
  // handshake logic may read it ungated
  always_ff @(posedge clk) begin
    if (reset_n)
      assert (!request_valid || port_reset_n);
  end

endmodule
