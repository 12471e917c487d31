// Counters of the engine's events, with the busy level delayed to match them. COUNT_DONE (index 0) counts modulo
// 65,536, so that every completed message changes it; the error counters saturate at 0xFFFF.
module event_counters (
  input  logic             clk,
  input  logic             engine_reset_n,
  input  logic             scan_en,
  input  logic [6:0]       event_pulse,  // in EVENTS bit order, DONE at bit 0
  input  logic             engine_busy,
  output logic [6:0][15:0] event_count,
  output logic             busy_aligned
);

  logic [6:0] event_sampled;
  logic       busy_sampled;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!engine_reset_n) begin
      event_sampled <= '0;
      busy_sampled <= 1'b0;
      busy_aligned <= 1'b0;
    end else begin
      event_sampled <= event_pulse;
      busy_sampled <= engine_busy;
      busy_aligned <= busy_sampled;
    end
  end

  // COUNTERS
  for (genvar k = 0; k < 7; k++) begin : g_counter
    logic        count_clk;
    logic [15:0] count;

    // The gate opens for a sampled event or for the reset, so each clock edge of count_clk is one step
    clock_gate u_gate (
      .clk         (clk),
      .enable      (event_sampled[k] | !engine_reset_n),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!engine_reset_n) begin
        count <= '0;
      end else if (k == 0 || count != 16'hFFFF) begin
        count <= count + 16'd1;
      end
    end

    assign event_count[k] = count;
  end

endmodule
