// Snapshot of the engine's busy level and event counters, carried to the fabric clock by a four-phase handshake.
module status_crossing (
  // ENGINE CLOCK SIDE
  input  logic             clk,
  input  logic             engine_reset_n,
  input  logic             scan_en,
  input  logic             engine_busy,
  input  logic [6:0][15:0] event_count,

  // FABRIC CLOCK SIDE
  input  logic             fclk,
  input  logic             fabric_reset_n,
  input  logic             engine_in_reset,
  output logic             status_busy,
  output logic [6:0][15:0] status_count,
  output logic [7:0]       event_set        // in EVENTS bit order, ABORTED at bit 7
);

  logic             snapshot_request;   // clk
  logic             acknowledge_sync;   // clk
  logic             snapshot_take;      // clk
  logic             snapshot_clk;
  logic             snapshot_busy;
  logic [6:0][15:0] snapshot_count;
  logic             request_sync;       // fclk
  logic             acknowledge;        // fclk
  logic             capture;            // fclk
  logic             settled;            // fclk
  logic             shown;              // fclk
  logic             primed;             // fclk
  logic             copy_clk;
  logic             copied_busy;        // copy_clk
  logic [6:0][15:0] copied_count;       // copy_clk
  logic [6:0]       count_differs;
  logic [6:0]       count_changed;      // copy_clk
  logic             compare_valid;      // fclk
  logic             aborted;            // fclk

  // ENGINE SIDE
  sync_2ff u_sync_snapshot_acknowledge (
    .clk      (clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  assign snapshot_take = engine_reset_n & !snapshot_request & !acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!engine_reset_n) begin
      snapshot_request <= 1'b0;
    end else begin
      snapshot_request <= !acknowledge_sync;
    end
  end

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_take),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  // No reset, so that an engine reset never changes the data under a capture on the fabric side
  always_ff @(posedge snapshot_clk) begin
    snapshot_busy <= engine_busy;
    snapshot_count <= event_count;
  end

  // FABRIC SIDE
  sync_2ff u_sync_snapshot_request (
    .clk      (fclk),
    .data_in  (snapshot_request),
    .data_out (request_sync)
  );

  assign capture = request_sync & !acknowledge;

  always_ff @(posedge fclk) begin
    if (!fabric_reset_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // SNAPSHOT COPIES
  for (genvar k = 0; k < 7; k++) begin : g_compare
    assign count_differs[k] = snapshot_count[k] != copied_count[k];
  end

  clock_gate u_copy_gate (
    .clk         (fclk),
    .enable      (capture | engine_in_reset | !fabric_reset_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  // The engine's data enters only these registers, whose clock gate opens on a capture
  always_ff @(posedge copy_clk) begin
    if (!fabric_reset_n || engine_in_reset) begin
      copied_busy <= 1'b0;
      copied_count <= '0;
      count_changed <= '0;
    end else begin
      copied_busy <= snapshot_busy;
      copied_count <= snapshot_count;
      count_changed <= count_differs;
    end
  end

  // The engine side cannot see a fabric reset, so the snapshot that it offers first after the release may have been
  // taken before that reset. That capture is only the baseline of the EVENTS comparison: STATUS and the counters
  // read 0 until the second capture after the release, whose snapshot the engine took after the release.
  assign status_busy = copied_busy & shown;
  assign status_count = copied_count & {(7 * 16){shown}};

  // EVENT FLAGS
  // The first capture after a fabric reset only sets the baseline, and an engine reset sets it to zero
  always_ff @(posedge fclk) begin
    if (!fabric_reset_n) begin
      settled <= 1'b0;
      shown <= 1'b0;
      primed <= 1'b0;
      compare_valid <= 1'b0;
      aborted <= 1'b0;
    end else begin
      settled <= settled | capture;
      shown <= shown | (capture & settled);
      primed <= primed | capture | engine_in_reset;
      compare_valid <= capture & primed & !engine_in_reset;
      aborted <= engine_in_reset & status_busy;
    end
  end

  assign event_set = {aborted, count_changed & {7{compare_valid}}};

endmodule
