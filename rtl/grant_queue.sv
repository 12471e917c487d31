// Credit grants of reserved slots, sent one a cycle in order of reservation.
module grant_queue (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       port_reset_n,    // the strip's reset synchronizer, for the handshake gating
  input  logic [3:0] message,

  // RESERVATIONS
  input  logic       push,
  input  logic       push_tree,
  input  logic       push_reduce,   // reduce set: child 0 then child 1, else the parent
  input  logic [5:0] push_count,
  output logic       room,

  // GRANT PORT
  output logic       trn_rx_credit_valid,
  output logic       trn_rx_credit_tree,
  output logic [1:0] trn_rx_credit_role,
  output logic [5:0] trn_rx_credit_count,
  output logic [3:0] trn_rx_credit_message
);

  localparam int DEPTH = 4;

  logic       entry_tree   [DEPTH];
  logic       entry_reduce [DEPTH];
  logic [5:0] entry_count  [DEPTH];
  logic [1:0] write_index;
  logic [1:0] read_index;
  logic [2:0] count;
  logic       second;        // child 1 grant of a reduce set is next
  logic       valid;
  logic       pop;

  // A reservation reaches the queue one cycle after it is made, so one entry stays spare for it
  assign room = count < 3'(DEPTH - 1);
  assign pop  = (count != 3'd0) & (!entry_reduce[read_index] | second);

  // QUEUE
  always_ff @(posedge clk) begin
    if (push) begin
      entry_tree[write_index] <= push_tree;
      entry_reduce[write_index] <= push_reduce;
      entry_count[write_index] <= push_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
      count <= 3'd0;
      second <= 1'b0;
    end else begin
      if (push)
        write_index <= write_index + 2'd1;
      if (pop)
        read_index <= read_index + 2'd1;
      count <= count + 3'(push) - 3'(pop);
      if (count != 3'd0)
        second <= entry_reduce[read_index] & !second;
    end
  end

  // PORT REGISTER
  assign trn_rx_credit_valid = valid & port_reset_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= 1'b0;
      trn_rx_credit_tree <= 1'b0;
      trn_rx_credit_role <= 2'd0;
      trn_rx_credit_count <= 6'd0;
      trn_rx_credit_message <= 4'd0;
    end else begin
      valid <= count != 3'd0;
      if (count != 3'd0) begin
        trn_rx_credit_tree <= entry_tree[read_index];
        trn_rx_credit_role <= !entry_reduce[read_index] ? 2'd3 : {1'b0, second};
        trn_rx_credit_count <= entry_count[read_index];
        trn_rx_credit_message <= message;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n)
      assert (!push || room);
  end

  // The strip leaves reset within a cycle of the engine, before this register can be loaded, so the
  // handshake logic may read it ungated
  always_ff @(posedge clk) begin
    if (reset_n)
      assert (!valid || port_reset_n);
  end

endmodule
