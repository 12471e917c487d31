// Four-phase start handshake from the fabric clock to the engine clock, with the configuration shadow.
module start_crossing (
  // FABRIC CLOCK SIDE
  input  logic        fclk,
  input  logic        fabric_reset_n,
  input  logic        engine_in_reset,
  input  logic        scan_en,
  input  logic        start,               // accepted START write, end of its data phase
  input  logic        format_bf16,
  input  logic        interior_tree,
  input  logic [3:0]  message,
  input  logic [20:0] length,
  output logic        start_pending_next,

  // ENGINE CLOCK SIDE
  input  logic        clk,
  input  logic        engine_reset_n,
  input  logic        start_accept,
  output logic        start_request,
  output logic        config_bf16,
  output logic        config_interior_tree,
  output logic [3:0]  config_message,
  output logic [20:0] config_length
);

  logic request;           // fclk
  logic pending;           // fclk
  logic acknowledge_sync;  // fclk
  logic start_taken;       // fclk
  logic shadow_clk;
  logic request_sync;      // clk
  logic acknowledge;       // clk
  logic accepted;          // clk

  // FABRIC SIDE
  sync_2ff u_sync_start_acknowledge (
    .clk      (fclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  assign start_taken = start & !engine_in_reset;

  // A start written while the previous acknowledge is still up stays pending and raises its request later
  assign start_pending_next = !engine_in_reset & (start | (pending & !(request & acknowledge_sync)));

  always_ff @(posedge fclk) begin
    if (!fabric_reset_n) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      pending <= start_pending_next;
      request <= start_pending_next & !acknowledge_sync;
    end
  end

  // CONFIGURATION SHADOW
  clock_gate u_shadow_gate (
    .clk         (fclk),
    .enable      (start_taken),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  // No reset, so that a fabric reset cannot change the configuration while the engine copies it
  always_ff @(posedge shadow_clk) begin
    config_bf16 <= format_bf16;
    config_interior_tree <= interior_tree;
    config_message <= message;
    config_length <= length;
  end

  // ENGINE SIDE
  sync_2ff u_sync_start_request (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign accepted = start_accept & start_request;

  always_ff @(posedge clk) begin
    if (!engine_reset_n) begin
      acknowledge <= 1'b0;
      start_request <= 1'b0;
    end else begin
      acknowledge <= request_sync & (acknowledge | accepted);
      start_request <= request_sync & !acknowledge & !accepted;
    end
  end

endmodule
