// West strip input registers of the transport receive and credit ports.
module transport_ports (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,    // the strip's reset synchronizer, for the handshake gating

  // RECEIVE PINS
  input  logic         trn_rx_tvalid,
  output logic         trn_rx_tready,
  input  logic [511:0] trn_rx_tdata,
  input  logic         trn_rx_tlast,
  input  logic [22:0]  trn_rx_tuser,

  // CREDIT PINS
  input  logic         trn_tx_credit_valid,
  input  logic         trn_tx_credit_tree,
  input  logic [1:0]   trn_tx_credit_role,
  input  logic [5:0]   trn_tx_credit_count,
  input  logic [3:0]   trn_tx_credit_message,

  // RECEIVE PORT REGISTER
  output logic         rx_valid,
  output logic [511:0] rx_data,
  output logic         rx_last,
  output logic [22:0]  rx_user,

  // CREDIT PORT REGISTER
  output logic         grant_valid,
  output logic         grant_tree,
  output logic [1:0]   grant_role,
  output logic [5:0]   grant_count,
  output logic [3:0]   grant_message
);

  logic ready;

  // Gated by the asynchronously asserted reset, so no flit is taken at the first edge of a reset
  assign trn_rx_tready = ready & port_reset_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready <= 1'b0;
      rx_valid <= 1'b0;
      grant_valid <= 1'b0;
    end else begin
      ready <= 1'b1;
      rx_valid <= trn_rx_tvalid & trn_rx_tready;
      grant_valid <= trn_tx_credit_valid;
    end
  end

  always_ff @(posedge clk) begin
    rx_data <= trn_rx_tdata;
    rx_last <= trn_rx_tlast;
    rx_user <= trn_rx_tuser;
    grant_tree <= trn_tx_credit_tree;
    grant_role <= trn_tx_credit_role;
    grant_count <= trn_tx_credit_count;
    grant_message <= trn_tx_credit_message;
  end

endmodule
