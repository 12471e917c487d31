// Control registers of the engine on the fabric clock, with their crossings to the engine clock.
module control_registers (
  input  logic        fclk,
  input  logic        frst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // AHB-LITE SLAVE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,      // every size reads and writes the whole word
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  // ENGINE CLOCK DOMAIN
  output logic        engine_reset_n,
  output logic        start_request,
  output logic        config_bf16,
  output logic        config_interior_tree,
  output logic [3:0]  config_message,
  output logic [20:0] config_length,
  input  logic        start_accept,
  input  logic        engine_busy,
  input  logic        event_done,
  input  logic        event_rx_mismatch,
  input  logic        event_credit_overflow,
  input  logic        event_dma_mismatch,
  input  logic        event_stale_rx,
  input  logic        event_stale_credit,
  input  logic        event_stale_dma
);

  logic             fabric_reset_n;
  logic             engine_reset_fabric_n;
  logic             engine_in_reset;         // fclk
  logic             start;
  logic             start_pending_next;
  logic             format_bf16;
  logic             interior_tree;
  logic [3:0]       message;
  logic [20:0]      length;
  logic [6:0]       event_pulse;
  logic [6:0][15:0] event_count;
  logic             busy_aligned;
  logic             status_busy;
  logic [6:0][15:0] status_count;
  logic [7:0]       event_set;

  // RESET SYNCHRONIZERS
  reset_sync u_sync_engine_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (engine_reset_n)
  );

  reset_sync u_sync_fabric_reset (
    .clk         (fclk),
    .reset_in_n  (frst_n),
    .test_mode   (test_mode),
    .reset_out_n (fabric_reset_n)
  );

  reset_sync u_sync_engine_reset_fabric (
    .clk         (fclk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (engine_reset_fabric_n)
  );

  // The synchronizer asserts asynchronously, so it is registered once before the fabric logic decides on it
  always_ff @(posedge fclk) begin
    engine_in_reset <= !engine_reset_fabric_n;
  end

  // REGISTER FILE
  ahb_register_slave u_slave (
    .fclk               (fclk),
    .fabric_reset_n     (fabric_reset_n),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .ahb_irq            (ahb_irq),
    .engine_in_reset    (engine_in_reset),
    .start_pending_next (start_pending_next),
    .start              (start),
    .format_bf16        (format_bf16),
    .interior_tree      (interior_tree),
    .message            (message),
    .length             (length),
    .status_busy        (status_busy),
    .status_count       (status_count),
    .event_set          (event_set)
  );

  // START CROSSING
  start_crossing u_start (
    .fclk                 (fclk),
    .fabric_reset_n       (fabric_reset_n),
    .engine_in_reset      (engine_in_reset),
    .scan_en              (scan_en),
    .start                (start),
    .format_bf16          (format_bf16),
    .interior_tree        (interior_tree),
    .message              (message),
    .length               (length),
    .start_pending_next   (start_pending_next),
    .clk                  (clk),
    .engine_reset_n       (engine_reset_n),
    .start_accept         (start_accept),
    .start_request        (start_request),
    .config_bf16          (config_bf16),
    .config_interior_tree (config_interior_tree),
    .config_message       (config_message),
    .config_length        (config_length)
  );

  // EVENT COUNTERS
  assign event_pulse = {
    event_stale_dma,
    event_stale_credit,
    event_stale_rx,
    event_dma_mismatch,
    event_credit_overflow,
    event_rx_mismatch,
    event_done
  };

  event_counters u_counters (
    .clk            (clk),
    .engine_reset_n (engine_reset_n),
    .scan_en        (scan_en),
    .event_pulse    (event_pulse),
    .engine_busy    (engine_busy),
    .event_count    (event_count),
    .busy_aligned   (busy_aligned)
  );

  // STATUS CROSSING
  status_crossing u_status (
    .clk             (clk),
    .engine_reset_n  (engine_reset_n),
    .scan_en         (scan_en),
    .engine_busy     (busy_aligned),
    .event_count     (event_count),
    .fclk            (fclk),
    .fabric_reset_n  (fabric_reset_n),
    .engine_in_reset (engine_in_reset),
    .status_busy     (status_busy),
    .status_count    (status_count),
    .event_set       (event_set)
  );

endmodule
