// Takes the start configuration, keeps the running message and detects its completion.
module message_control (
  input  logic        clk,
  input  logic        reset_n,

  // CONTROL REGISTERS
  input  logic        start_request,
  input  logic        config_bf16,
  input  logic        config_interior_tree,
  input  logic [3:0]  config_message,
  input  logic [20:0] config_length,
  output logic        start_accept,
  output logic        engine_busy,
  output logic        event_done,

  // RUNNING MESSAGE
  output logic        running,
  output logic [3:0]  message,
  output logic        bf16,
  output logic        interior_tree,
  output logic [15:0] last_chunk,
  output logic [5:0]  last_words,

  // COMPLETION
  input  logic        chunk_written,
  input  logic        tables_idle,
  input  logic        scheduler_quiet,
  input  logic        transmit_empty
);

  logic [16:0] chunks;
  logic [16:0] written;
  logic        results_done;
  logic [16:0] config_chunks;

  assign config_chunks = 17'(({1'b0, config_length} + 22'd31) >> 5);
  assign engine_busy   = running;

  // The accept is a registered pulse, and the configuration is still held while it is high
  always_ff @(posedge clk) begin
    if (!reset_n)
      start_accept <= 1'b0;
    else
      start_accept <= start_request & !running & !start_accept;
  end

  // CONFIGURATION COPY
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      message <= 4'd0;
      bf16 <= 1'b0;
      interior_tree <= 1'b0;
      chunks <= 17'd0;
      last_chunk <= 16'd0;
      last_words <= 6'd0;
    end else if (start_accept) begin
      message <= config_message;
      bf16 <= config_bf16;
      interior_tree <= config_interior_tree;
      chunks <= config_chunks;
      last_chunk <= 16'(config_chunks - 17'd1);
      last_words <= (config_length[4:0] == 5'd0) ? 6'd32 : {1'b0, config_length[4:0]};
    end
  end

  // COMPLETION
  // The message is done when the last result flit and every forward have left, since a child short of credits can
  // hold a forward back after the host has its last chunk
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      written <= 17'd0;
      results_done <= 1'b0;
      event_done <= 1'b0;
    end else begin
      event_done <= 1'b0;
      if (start_accept) begin
        running <= 1'b1;
        written <= 17'd0;
        results_done <= 1'b0;
      end else if (running) begin
        if (chunk_written) begin
          written <= written + 17'd1;
          if (written + 17'd1 == chunks)
            results_done <= 1'b1;
        end
        if (results_done && tables_idle && scheduler_quiet && transmit_empty) begin
          running <= 1'b0;
          event_done <= 1'b1;
        end
      end
    end
  end

endmodule
