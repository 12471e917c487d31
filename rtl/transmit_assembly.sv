// Carries the transmit sideband down to the column returns and drives the transmit port register.
module transmit_assembly (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,    // the strip's reset synchronizer, for the handshake gating
  input  logic         scan_en,
  input  logic [3:0]   message,

  // PICK REGISTER SIDEBAND
  input  logic         pick_valid,
  input  logic         pick_tree,
  input  logic [1:0]   pick_destination,
  input  logic [15:0]  pick_chunk,
  input  logic         pick_last,

  // COLUMN RETURNS
  output logic         return_load,
  input  logic [511:0] return_data,

  // TRANSMIT PORT
  output logic         trn_tx_tvalid,
  output logic [511:0] trn_tx_tdata,
  output logic         trn_tx_tlast,
  output logic [22:0]  trn_tx_tuser,
  output logic         empty
);

  // Column register, slice input, SRAM, slice output and column return stages
  localparam int STAGES = 5;

  logic        stage_valid       [STAGES];
  logic        stage_tree        [STAGES];
  logic [1:0]  stage_destination [STAGES];
  logic [15:0] stage_chunk       [STAGES];
  logic        stage_last        [STAGES];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int s = 0; s < STAGES; s++)
        stage_valid[s] <= 1'b0;
    end else begin
      stage_valid[0] <= pick_valid;
      for (int s = 1; s < STAGES; s++)
        stage_valid[s] <= stage_valid[s-1];
    end
  end

  always_ff @(posedge clk) begin
    stage_tree[0] <= pick_tree;
    stage_destination[0] <= pick_destination;
    stage_chunk[0] <= pick_chunk;
    stage_last[0] <= pick_last;
    for (int s = 1; s < STAGES; s++) begin
      stage_tree[s] <= stage_tree[s-1];
      stage_destination[s] <= stage_destination[s-1];
      stage_chunk[s] <= stage_chunk[s-1];
      stage_last[s] <= stage_last[s-1];
    end
  end

  assign return_load = stage_valid[STAGES-2];

  // PORT REGISTER
  logic valid;
  logic data_clk;

  assign trn_tx_tvalid = valid & port_reset_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= 1'b0;
      trn_tx_tlast <= 1'b0;
      trn_tx_tuser <= 23'd0;
    end else begin
      valid <= stage_valid[STAGES-1];
      if (stage_valid[STAGES-1]) begin
        trn_tx_tlast <= stage_last[STAGES-1];
        trn_tx_tuser <= {message, stage_tree[STAGES-1], stage_destination[STAGES-1], stage_chunk[STAGES-1]};
      end
    end
  end

  clock_gate u_gate_data (
    .clk         (clk),
    .enable      (stage_valid[STAGES-1]),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    trn_tx_tdata <= return_data;
  end

  assign empty = !pick_valid & !stage_valid[0] & !stage_valid[1] & !stage_valid[2] & !stage_valid[3] & !stage_valid[4];

  // The strip leaves reset within a cycle of the engine, before this register can be loaded, so the
  // handshake logic may read it ungated
  always_ff @(posedge clk) begin
    if (reset_n)
      assert (!valid || port_reset_n);
  end

endmodule
