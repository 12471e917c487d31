// Transmit credits granted to this node, per destination, with grants kept for another message.
module credit_counters (
  input  logic       clk,
  input  logic       reset_n,

  // MESSAGE
  input  logic       start,
  input  logic [3:0] start_message,
  input  logic       start_interior_tree,
  input  logic       running,
  input  logic [3:0] message,
  input  logic       interior_tree,

  // CREDIT PORT REGISTER
  input  logic       grant_valid,
  input  logic       grant_tree,
  input  logic [1:0] grant_role,
  input  logic [5:0] grant_count,
  input  logic [3:0] grant_message,

  // SCHEDULER: INTERIOR CHILD 0, INTERIOR CHILD 1, INTERIOR PARENT, LEAF PARENT
  input  logic [3:0] consume,
  output logic [3:0] available,

  // EVENTS
  output logic       event_stale,
  output logic       event_overflow
);

  // Live counters by role of the tree: interior child 0, child 1, parent, then leaf child 0, child 1, parent
  logic [8:0] live [6];

  // Grants of one other message, by tree and destination, each with its own message number
  logic [8:0] kept [2][3];
  logic       kept_valid [2][3];
  logic [3:0] kept_message [2][3];
  logic       started;

  // GRANT CLASSIFICATION
  logic       role_legal;
  logic       effective_running;
  logic [3:0] effective_message;
  logic       effective_interior;
  logic       to_live;
  logic       to_kept;
  logic       replace;
  logic       finished;
  logic [2:0] live_index;
  logic       transfer [2][3];

  assign role_legal         = grant_role != 2'd3;
  assign effective_running  = running | start;
  assign effective_message  = start ? start_message : message;
  assign effective_interior = start ? start_interior_tree : interior_tree;

  // A grant for the message that has just finished is stale while no message runs. A grant for another message
  // number than its destination's kept one replaces that destination's kept grant, which is then stale: grants from
  // one peer arrive in order, so after an engine reset a grant of the aborted message can still arrive first, and
  // dropping the new message's grant instead would leave that message without credits. Grants from different peers
  // arrive in any order, so each destination keeps its own message number.
  assign finished = !effective_running & started & (grant_message == message);
  assign to_live  = grant_valid & role_legal & effective_running & (grant_message == effective_message);
  assign to_kept  = grant_valid & role_legal & !to_live & !finished;
  assign replace  = to_kept & !start & kept_valid[grant_tree][grant_role]
                  & (kept_message[grant_tree][grant_role] != grant_message);

  assign live_index = (grant_tree == effective_interior) ? {1'b0, grant_role} : 3'd3 + {1'b0, grant_role};

  for (genvar t = 0; t < 2; t++) begin : g_transfer_tree
    for (genvar d = 0; d < 3; d++) begin : g_transfer
      assign transfer[t][d] = kept_valid[t][d] & (kept_message[t][d] == start_message);
    end
  end

  // LIVE COUNTERS
  logic [5:0] live_overflow;
  logic [2:0] consume_index [4];

  assign consume_index[0] = 3'd0;
  assign consume_index[1] = 3'd1;
  assign consume_index[2] = 3'd2;
  assign consume_index[3] = 3'd5;

  for (genvar i = 0; i < 6; i++) begin : g_live
    logic       take;
    logic [9:0] base;
    logic [9:0] added;
    logic       fits;
    logic       fits_after_take;

    assign take = (i == 0) ? consume[0] :
                  (i == 1) ? consume[1] :
                  (i == 2) ? consume[2] :
                  (i == 5) ? consume[3] : 1'b0;

    logic kept_tree;

    assign kept_tree = (i < 3) ? start_interior_tree : !start_interior_tree;
    assign base      = start ? (transfer[kept_tree][i % 3] ? {1'b0, kept[kept_tree][i % 3]} : 10'd0)
                             : {1'b0, live[i]};
    assign added = base + ((to_live && live_index == 3'(i)) ? {4'd0, grant_count} : 10'd0);

    // Both outcomes of the pick are prepared, so that the consume select comes last
    assign fits            = added <= 10'd511;
    assign fits_after_take = added <= 10'd512;

    assign live_overflow[i] = to_live & (live_index == 3'(i)) & !(take ? fits_after_take : fits);

    always_ff @(posedge clk) begin
      if (!reset_n)
        live[i] <= 9'd0;
      else if (take)
        live[i] <= fits_after_take ? 9'(added - 10'd1) : 9'(base - 10'd1);
      else
        live[i] <= fits ? added[8:0] : base[8:0];
    end

    // Registered live != 0 for the counters that the pick reads
    if (i != 3 && i != 4) begin : g_available
      always_ff @(posedge clk) begin
        if (!reset_n)
          available[(i == 5) ? 3 : i] <= 1'b0;
        else if (take)
          available[(i == 5) ? 3 : i] <= fits_after_take ? (added > 10'd1) : (base > 10'd1);
        else
          available[(i == 5) ? 3 : i] <= fits ? (added != 10'd0) : (base != 10'd0);
      end
    end
  end

  // KEPT GRANTS
  logic [9:0] kept_sum;
  logic       kept_overflow;

  assign kept_sum      = ((start | replace) ? 10'd0 : {1'b0, kept[grant_tree][grant_role]}) + {4'd0, grant_count};
  assign kept_overflow = to_kept & (kept_sum > 10'd511);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      started <= 1'b0;
      for (int t = 0; t < 2; t++)
        for (int d = 0; d < 3; d++) begin
          kept_valid[t][d] <= 1'b0;
          kept_message[t][d] <= 4'd0;
          kept[t][d] <= 9'd0;
        end
    end else begin
      if (start) begin
        started <= 1'b1;
        for (int t = 0; t < 2; t++)
          for (int d = 0; d < 3; d++) begin
            kept_valid[t][d] <= 1'b0;
            kept[t][d] <= 9'd0;
          end
      end
      if (to_kept && !kept_overflow) begin
        kept_valid[grant_tree][grant_role] <= 1'b1;
        kept_message[grant_tree][grant_role] <= grant_message;
        kept[grant_tree][grant_role] <= kept_sum[8:0];
      end
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_stale <= 1'b0;
      event_overflow <= 1'b0;
    end else begin
      event_stale <= (grant_valid & !to_live & !to_kept) | replace;
      event_overflow <= (|live_overflow) | kept_overflow;
    end
  end

  // The pick never takes a credit that is not there
  always_ff @(posedge clk) begin
    if (reset_n)
      for (int j = 0; j < 4; j++)
        assert (!consume[j] || live[consume_index[j]] != 9'd0);
  end

endmodule
