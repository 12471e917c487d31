// Matches each received flit to its chunk slot and holds its lane until the pick.
module receive_dispatch (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // PORT REGISTER
  input  logic         port_valid,
  input  logic [511:0] port_data,
  input  logic         port_last,
  input  logic [22:0]  port_user,

  // MESSAGE
  input  logic         running,
  input  logic [3:0]   message,
  input  logic         interior_tree,

  // SLOT TABLE LOOKUP
  output logic         interior_lookup,
  output logic         leaf_lookup,
  output logic         lookup_broadcast,
  output logic         lookup_child,
  output logic [15:0]  lookup_chunk,
  output logic         lookup_last,
  input  logic         interior_accept,
  input  logic [2:0]   interior_entry,
  input  logic [5:0]   interior_word,
  input  logic [1:0]   interior_bank,
  input  logic [7:0]   interior_row,
  input  logic         leaf_accept,
  input  logic [2:0]   leaf_entry,
  input  logic [5:0]   leaf_word,
  input  logic [1:0]   leaf_bank,
  input  logic [7:0]   leaf_row,

  // DISPATCH REGISTER
  output logic         dispatch_valid,
  output logic         dispatch_interior,
  output logic         dispatch_broadcast,
  output logic [2:0]   dispatch_entry,
  output logic [5:0]   dispatch_word,
  output logic [1:0]   dispatch_bank,
  output logic [7:0]   dispatch_row,
  output logic [15:0]  dispatch_chunk,
  output logic         dispatch_last,

  // LANE ALIGNED WITH THE PICK REGISTER
  output logic [511:0] pick_lane,

  // EVENTS
  output logic         event_stale,
  output logic         event_mismatch
);

  // DECODE
  logic [3:0] flit_message;
  logic       flit_tree;
  logic [1:0] flit_role;
  logic       current;
  logic       interior;
  logic       role_legal;
  logic       accept;

  assign flit_message = port_user[22:19];
  assign flit_tree    = port_user[18];
  assign flit_role    = port_user[17:16];
  assign lookup_chunk = port_user[15:0];
  assign lookup_last  = port_last;

  assign current    = running & (flit_message == message);
  assign interior   = flit_tree == interior_tree;
  assign role_legal = (flit_role == 2'd3) | (!flit_role[1] & interior);

  assign lookup_broadcast = flit_role == 2'd3;
  assign lookup_child     = flit_role[0];
  assign interior_lookup  = port_valid & current & role_legal & interior;
  assign leaf_lookup      = port_valid & current & role_legal & !interior;

  assign accept = interior_accept | leaf_accept;

  // DISPATCH REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dispatch_valid <= 1'b0;
      event_stale <= 1'b0;
      event_mismatch <= 1'b0;
    end else begin
      dispatch_valid <= accept;
      event_stale <= port_valid & !current;
      event_mismatch <= port_valid & current & !accept;
    end
  end

  always_ff @(posedge clk) begin
    dispatch_interior  <= interior;
    dispatch_broadcast <= lookup_broadcast;
    dispatch_entry     <= interior ? interior_entry : leaf_entry;
    dispatch_word      <= interior ? interior_word : leaf_word;
    dispatch_bank      <= interior ? interior_bank : leaf_bank;
    dispatch_row       <= interior ? interior_row : leaf_row;
    dispatch_chunk     <= lookup_chunk;
    dispatch_last      <= port_last;
  end

  // LANE HOLDING REGISTERS
  logic         dispatch_lane_clk;
  logic         pick_lane_clk;
  logic [511:0] dispatch_lane;

  clock_gate u_gate_dispatch_lane (
    .clk         (clk),
    .enable      (port_valid),
    .test_enable (scan_en),
    .gated_clk   (dispatch_lane_clk)
  );

  clock_gate u_gate_pick_lane (
    .clk         (clk),
    .enable      (dispatch_valid),
    .test_enable (scan_en),
    .gated_clk   (pick_lane_clk)
  );

  always_ff @(posedge dispatch_lane_clk) begin
    dispatch_lane <= port_data;
  end

  always_ff @(posedge pick_lane_clk) begin
    pick_lane <= dispatch_lane;
  end

endmodule
