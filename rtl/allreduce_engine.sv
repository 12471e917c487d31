// Two-tree allreduce engine: ports, control, scheduling and eight reduction slices.
module allreduce_engine #(
  parameter int SLOTS_PER_TREE = 16
) (
  // CLOCKS, RESETS AND TEST
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fclk,
  input  logic         frst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [55:0]  scan_in,
  output logic [55:0]  scan_out,

  // TRANSPORT RECEIVE
  input  logic         trn_rx_tvalid,
  output logic         trn_rx_tready,
  input  logic [511:0] trn_rx_tdata,
  input  logic         trn_rx_tlast,
  input  logic [22:0]  trn_rx_tuser,
  output logic         trn_rx_credit_valid,
  output logic         trn_rx_credit_tree,
  output logic [1:0]   trn_rx_credit_role,
  output logic [5:0]   trn_rx_credit_count,
  output logic [3:0]   trn_rx_credit_message,

  // TRANSPORT TRANSMIT
  output logic         trn_tx_tvalid,
  output logic [511:0] trn_tx_tdata,
  output logic         trn_tx_tlast,
  output logic [22:0]  trn_tx_tuser,
  input  logic         trn_tx_credit_valid,
  input  logic         trn_tx_credit_tree,
  input  logic [1:0]   trn_tx_credit_role,
  input  logic [5:0]   trn_tx_credit_count,
  input  logic [3:0]   trn_tx_credit_message,

  // HOST OPERAND READ
  output logic         dma_rd_req_valid,
  input  logic         dma_rd_req_ready,
  output logic [19:0]  dma_rd_req_tag,
  input  logic         dma_rd_tvalid,
  output logic         dma_rd_tready,
  input  logic [511:0] dma_rd_tdata,
  input  logic         dma_rd_tlast,
  input  logic [19:0]  dma_rd_tuser,

  // HOST RESULT WRITE
  output logic         dma_wr_tvalid,
  input  logic         dma_wr_tready,
  output logic [511:0] dma_wr_tdata,
  output logic         dma_wr_tlast,
  output logic [19:0]  dma_wr_tuser,

  // CONTROL
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         ahb_irq
);

  // CONTROL REGISTERS
  logic        engine_reset_n;
  logic        start_request;
  logic        config_bf16;
  logic        config_interior_tree;
  logic [3:0]  config_message;
  logic [20:0] config_length;
  logic        start_accept;
  logic        engine_busy;
  logic        event_done;
  logic        event_rx_mismatch;
  logic        event_credit_overflow;
  logic        event_dma_mismatch;
  logic        event_stale_rx;
  logic        event_stale_credit;
  logic        event_stale_dma;

  control_registers u_control (
    .fclk                  (fclk),
    .frst_n                (frst_n),
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hsize             (ahb_hsize),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hready),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hrdata            (ahb_hrdata),
    .ahb_hresp             (ahb_hresp),
    .ahb_irq               (ahb_irq),
    .engine_reset_n        (engine_reset_n),
    .start_request         (start_request),
    .config_bf16           (config_bf16),
    .config_interior_tree  (config_interior_tree),
    .config_message        (config_message),
    .config_length         (config_length),
    .start_accept          (start_accept),
    .engine_busy           (engine_busy),
    .event_done            (event_done),
    .event_rx_mismatch     (event_rx_mismatch),
    .event_credit_overflow (event_credit_overflow),
    .event_dma_mismatch    (event_dma_mismatch),
    .event_stale_rx        (event_stale_rx),
    .event_stale_credit    (event_stale_credit),
    .event_stale_dma       (event_stale_dma)
  );

  // PORT STRIP RESETS
  // Each port strip gates its handshake outputs with a reset synchronizer of its own, beside its
  // pins. A strip may leave reset a cycle before or after the engine, so the strips' handshake logic
  // reads the gated outputs.
  logic        west_reset_n;
  logic        east_reset_n;

  reset_sync u_west_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (west_reset_n)
  );

  reset_sync u_east_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (east_reset_n)
  );

  // RUNNING MESSAGE
  logic        running;
  logic [3:0]  message;
  logic        bf16;
  logic        interior_tree;
  logic [15:0] last_chunk;
  logic [5:0]  last_words;
  logic        chunk_written;
  logic        interior_idle;
  logic        leaf_idle;
  logic        scheduler_quiet;
  logic        transmit_empty;

  message_control u_message (
    .clk                  (clk),
    .reset_n              (engine_reset_n),
    .start_request        (start_request),
    .config_bf16          (config_bf16),
    .config_interior_tree (config_interior_tree),
    .config_message       (config_message),
    .config_length        (config_length),
    .start_accept         (start_accept),
    .engine_busy          (engine_busy),
    .event_done           (event_done),
    .running              (running),
    .message              (message),
    .bf16                 (bf16),
    .interior_tree        (interior_tree),
    .last_chunk           (last_chunk),
    .last_words           (last_words),
    .chunk_written        (chunk_written),
    .tables_idle          (interior_idle & leaf_idle),
    .scheduler_quiet      (scheduler_quiet),
    .transmit_empty       (transmit_empty)
  );

  // WEST STRIP INPUTS
  logic         rx_valid;
  logic [511:0] rx_data;
  logic         rx_last;
  logic [22:0]  rx_user;
  logic         grant_valid;
  logic         grant_tree;
  logic [1:0]   grant_role;
  logic [5:0]   grant_count;
  logic [3:0]   grant_message;

  transport_ports u_transport_ports (
    .clk                   (clk),
    .reset_n               (engine_reset_n),
    .port_reset_n          (west_reset_n),
    .trn_rx_tvalid         (trn_rx_tvalid),
    .trn_rx_tready         (trn_rx_tready),
    .trn_rx_tdata          (trn_rx_tdata),
    .trn_rx_tlast          (trn_rx_tlast),
    .trn_rx_tuser          (trn_rx_tuser),
    .trn_tx_credit_valid   (trn_tx_credit_valid),
    .trn_tx_credit_tree    (trn_tx_credit_tree),
    .trn_tx_credit_role    (trn_tx_credit_role),
    .trn_tx_credit_count   (trn_tx_credit_count),
    .trn_tx_credit_message (trn_tx_credit_message),
    .rx_valid              (rx_valid),
    .rx_data               (rx_data),
    .rx_last               (rx_last),
    .rx_user               (rx_user),
    .grant_valid           (grant_valid),
    .grant_tree            (grant_tree),
    .grant_role            (grant_role),
    .grant_count           (grant_count),
    .grant_message         (grant_message)
  );

  // RECEIVE DISPATCH
  logic         interior_lookup;
  logic         leaf_lookup;
  logic         lookup_broadcast;
  logic         lookup_child;
  logic [15:0]  lookup_chunk;
  logic         lookup_last;
  logic         interior_rx_accept;
  logic [2:0]   interior_rx_entry;
  logic [5:0]   interior_rx_word;
  logic [1:0]   interior_rx_bank;
  logic [7:0]   interior_rx_row;
  logic         leaf_rx_accept;
  logic [2:0]   leaf_rx_entry;
  logic [5:0]   leaf_rx_word;
  logic [1:0]   leaf_rx_bank;
  logic [7:0]   leaf_rx_row;
  logic         dispatch_valid;
  logic         dispatch_interior;
  logic         dispatch_broadcast;
  logic [2:0]   dispatch_entry;
  logic [5:0]   dispatch_word;
  logic [1:0]   dispatch_bank;
  logic [7:0]   dispatch_row;
  logic [15:0]  dispatch_chunk;
  logic         dispatch_last;
  logic [511:0] rx_lane;

  receive_dispatch u_dispatch (
    .clk                (clk),
    .reset_n            (engine_reset_n),
    .scan_en            (scan_en),
    .port_valid         (rx_valid),
    .port_data          (rx_data),
    .port_last          (rx_last),
    .port_user          (rx_user),
    .running            (running),
    .message            (message),
    .interior_tree      (interior_tree),
    .interior_lookup    (interior_lookup),
    .leaf_lookup        (leaf_lookup),
    .lookup_broadcast   (lookup_broadcast),
    .lookup_child       (lookup_child),
    .lookup_chunk       (lookup_chunk),
    .lookup_last        (lookup_last),
    .interior_accept    (interior_rx_accept),
    .interior_entry     (interior_rx_entry),
    .interior_word      (interior_rx_word),
    .interior_bank      (interior_rx_bank),
    .interior_row       (interior_rx_row),
    .leaf_accept        (leaf_rx_accept),
    .leaf_entry         (leaf_rx_entry),
    .leaf_word          (leaf_rx_word),
    .leaf_bank          (leaf_rx_bank),
    .leaf_row           (leaf_rx_row),
    .dispatch_valid     (dispatch_valid),
    .dispatch_interior  (dispatch_interior),
    .dispatch_broadcast (dispatch_broadcast),
    .dispatch_entry     (dispatch_entry),
    .dispatch_word      (dispatch_word),
    .dispatch_bank      (dispatch_bank),
    .dispatch_row       (dispatch_row),
    .dispatch_chunk     (dispatch_chunk),
    .dispatch_last      (dispatch_last),
    .pick_lane          (rx_lane),
    .event_stale        (event_stale_rx),
    .event_mismatch     (event_rx_mismatch)
  );

  // SLOT TABLES
  logic             interior_reserve_a_request;
  logic             interior_reserve_b_request;
  logic             interior_reserve_a;
  logic             interior_reserve_b;
  logic [15:0]      interior_reserve_a_chunk;
  logic [5:0]       interior_reserve_a_words;
  logic [2:0]       interior_reserve_a_entry;
  logic [4:0]       interior_reserve_a_host_slot;
  logic [5:0]       interior_reserve_b_words;
  logic             interior_host_fill;
  logic [2:0]       host_fill_entry;
  logic [2:0]       interior_read_present;
  logic [2:0][1:0]  interior_read_bank;
  logic [2:0][7:0]  interior_read_row;
  logic [2:0]       interior_read_advance;
  logic [15:0]      interior_head_chunk;
  logic             interior_head_last;
  logic             interior_head_advance;
  logic             interior_child0_active;
  logic [2:0]       interior_child0_entry;
  logic [5:0]       interior_child0_word;
  logic [1:0]       interior_forward_present;
  logic [1:0][15:0] interior_forward_chunk;
  logic [1:0]       interior_forward_last;
  logic [1:0][1:0]  interior_forward_bank;
  logic [1:0][7:0]  interior_forward_row;
  logic [1:0]       interior_forward_advance;
  logic             interior_write_candidate;
  logic [2:0]       interior_write_entry;
  logic [5:0]       interior_write_fill;
  logic [5:0]       interior_write_words;
  logic [15:0]      interior_write_chunk;
  logic [4:0]       interior_write_slot;
  logic             interior_write_finish;

  chunk_slot_table #(
    .SLOTS_PER_TREE (SLOTS_PER_TREE),
    .INTERIOR       (1'b1)
  ) u_interior_table (
    .clk                 (clk),
    .reset_n             (engine_reset_n),
    .scan_en             (scan_en),
    .start               (start_accept),
    .start_tree          (config_interior_tree),
    .running             (running),
    .last_chunk          (last_chunk),
    .last_words          (last_words),
    .idle                (interior_idle),
    .reserve_a_request   (interior_reserve_a_request),
    .reserve_b_request   (interior_reserve_b_request),
    .reserve_a           (interior_reserve_a),
    .reserve_b           (interior_reserve_b),
    .reserve_a_chunk     (interior_reserve_a_chunk),
    .reserve_a_words     (interior_reserve_a_words),
    .reserve_a_entry     (interior_reserve_a_entry),
    .reserve_a_host_slot (interior_reserve_a_host_slot),
    .reserve_b_words     (interior_reserve_b_words),
    .rx_lookup           (interior_lookup),
    .rx_broadcast        (lookup_broadcast),
    .rx_child            (lookup_child),
    .rx_chunk            (lookup_chunk),
    .rx_last             (lookup_last),
    .rx_accept           (interior_rx_accept),
    .rx_entry            (interior_rx_entry),
    .rx_word             (interior_rx_word),
    .rx_bank             (interior_rx_bank),
    .rx_row              (interior_rx_row),
    .host_fill           (interior_host_fill),
    .host_fill_entry     (host_fill_entry),
    .read_present        (interior_read_present),
    .read_bank           (interior_read_bank),
    .read_row            (interior_read_row),
    .read_advance        (interior_read_advance),
    .head_present        (),
    .head_chunk          (interior_head_chunk),
    .head_last           (interior_head_last),
    .head_bank           (),
    .head_row            (),
    .head_advance        (interior_head_advance),
    .child0_active       (interior_child0_active),
    .child0_entry        (interior_child0_entry),
    .child0_word         (interior_child0_word),
    .forward_present     (interior_forward_present),
    .forward_chunk       (interior_forward_chunk),
    .forward_last        (interior_forward_last),
    .forward_bank        (interior_forward_bank),
    .forward_row         (interior_forward_row),
    .forward_advance     (interior_forward_advance),
    .write_candidate     (interior_write_candidate),
    .write_entry         (interior_write_entry),
    .write_fill          (interior_write_fill),
    .write_words         (interior_write_words),
    .write_chunk         (interior_write_chunk),
    .write_slot          (interior_write_slot),
    .write_finish        (interior_write_finish)
  );

  logic             leaf_reserve_a_request;
  logic             leaf_reserve_b_request;
  logic             leaf_reserve_a;
  logic             leaf_reserve_b;
  logic [15:0]      leaf_reserve_a_chunk;
  logic [5:0]       leaf_reserve_a_words;
  logic [2:0]       leaf_reserve_a_entry;
  logic [4:0]       leaf_reserve_a_host_slot;
  logic [5:0]       leaf_reserve_b_words;
  logic             leaf_host_fill;
  logic             leaf_head_present;
  logic [15:0]      leaf_head_chunk;
  logic             leaf_head_last;
  logic [1:0]       leaf_head_bank;
  logic [7:0]       leaf_head_row;
  logic             leaf_head_advance;
  logic             leaf_write_candidate;
  logic [2:0]       leaf_write_entry;
  logic [5:0]       leaf_write_fill;
  logic [5:0]       leaf_write_words;
  logic [15:0]      leaf_write_chunk;
  logic [4:0]       leaf_write_slot;
  logic             leaf_write_finish;

  // The leaf table has no operand reads or forwards; those consumers stay at rest
  chunk_slot_table #(
    .SLOTS_PER_TREE (SLOTS_PER_TREE),
    .INTERIOR       (1'b0)
  ) u_leaf_table (
    .clk                 (clk),
    .reset_n             (engine_reset_n),
    .scan_en             (scan_en),
    .start               (start_accept),
    .start_tree          (!config_interior_tree),
    .running             (running),
    .last_chunk          (last_chunk),
    .last_words          (last_words),
    .idle                (leaf_idle),
    .reserve_a_request   (leaf_reserve_a_request),
    .reserve_b_request   (leaf_reserve_b_request),
    .reserve_a           (leaf_reserve_a),
    .reserve_b           (leaf_reserve_b),
    .reserve_a_chunk     (leaf_reserve_a_chunk),
    .reserve_a_words     (leaf_reserve_a_words),
    .reserve_a_entry     (leaf_reserve_a_entry),
    .reserve_a_host_slot (leaf_reserve_a_host_slot),
    .reserve_b_words     (leaf_reserve_b_words),
    .rx_lookup           (leaf_lookup),
    .rx_broadcast        (lookup_broadcast),
    .rx_child            (lookup_child),
    .rx_chunk            (lookup_chunk),
    .rx_last             (lookup_last),
    .rx_accept           (leaf_rx_accept),
    .rx_entry            (leaf_rx_entry),
    .rx_word             (leaf_rx_word),
    .rx_bank             (leaf_rx_bank),
    .rx_row              (leaf_rx_row),
    .host_fill           (leaf_host_fill),
    .host_fill_entry     (host_fill_entry),
    .read_present        (),
    .read_bank           (),
    .read_row            (),
    .read_advance        (3'd0),
    .head_present        (leaf_head_present),
    .head_chunk          (leaf_head_chunk),
    .head_last           (leaf_head_last),
    .head_bank           (leaf_head_bank),
    .head_row            (leaf_head_row),
    .head_advance        (leaf_head_advance),
    .child0_active       (),
    .child0_entry        (),
    .child0_word         (),
    .forward_present     (),
    .forward_chunk       (),
    .forward_last        (),
    .forward_bank        (),
    .forward_row         (),
    .forward_advance     (2'd0),
    .write_candidate     (leaf_write_candidate),
    .write_entry         (leaf_write_entry),
    .write_fill          (leaf_write_fill),
    .write_words         (leaf_write_words),
    .write_chunk         (leaf_write_chunk),
    .write_slot          (leaf_write_slot),
    .write_finish        (leaf_write_finish)
  );

  // EAST STRIP HOST OPERANDS
  logic         host_port_valid;
  logic         host_port_last;
  logic [19:0]  host_port_user;
  logic         host_accept;
  logic         host_accept_interior;
  logic [2:0]   host_accept_entry;
  logic [1:0]   host_accept_bank;
  logic [7:0]   host_accept_row;
  logic         host_valid;
  logic         host_interior;
  logic [2:0]   host_entry;
  logic [1:0]   host_bank;
  logic [7:0]   host_row;
  logic         host_pop;
  logic [511:0] dma_lane;

  host_operand_buffer u_host_buffer (
    .clk             (clk),
    .reset_n         (engine_reset_n),
    .port_reset_n    (east_reset_n),
    .scan_en         (scan_en),
    .dma_rd_tvalid   (dma_rd_tvalid),
    .dma_rd_tready   (dma_rd_tready),
    .dma_rd_tdata    (dma_rd_tdata),
    .dma_rd_tlast    (dma_rd_tlast),
    .dma_rd_tuser    (dma_rd_tuser),
    .port_valid      (host_port_valid),
    .port_last       (host_port_last),
    .port_user       (host_port_user),
    .accept          (host_accept),
    .accept_interior (host_accept_interior),
    .accept_entry    (host_accept_entry),
    .accept_bank     (host_accept_bank),
    .accept_row      (host_accept_row),
    .head_valid      (host_valid),
    .head_interior   (host_interior),
    .head_entry      (host_entry),
    .head_bank       (host_bank),
    .head_row        (host_row),
    .pop             (host_pop),
    .pick_lane       (dma_lane)
  );

  logic        request_push;
  logic        request_push_interior;
  logic [2:0]  request_push_entry;
  logic [4:0]  request_push_slot;
  logic [15:0] request_push_chunk;
  logic [5:0]  request_push_words;

  host_read_requester u_requester (
    .clk              (clk),
    .reset_n          (engine_reset_n),
    .port_reset_n     (east_reset_n),
    .scan_en          (scan_en),
    .start            (start_accept),
    .running          (running),
    .message          (message),
    .push             (request_push),
    .push_interior    (request_push_interior),
    .push_entry       (request_push_entry),
    .push_slot        (request_push_slot),
    .push_chunk       (request_push_chunk),
    .push_words       (request_push_words),
    .dma_rd_req_valid (dma_rd_req_valid),
    .dma_rd_req_ready (dma_rd_req_ready),
    .dma_rd_req_tag   (dma_rd_req_tag),
    .data_valid       (host_port_valid),
    .data_last        (host_port_last),
    .data_user        (host_port_user),
    .accept           (host_accept),
    .accept_interior  (host_accept_interior),
    .accept_entry     (host_accept_entry),
    .accept_bank      (host_accept_bank),
    .accept_row       (host_accept_row),
    .event_stale      (event_stale_dma),
    .event_mismatch   (event_dma_mismatch)
  );

  // TRANSMIT CREDITS AND GRANTS
  logic [3:0] credit_available;
  logic [3:0] credit_consume;

  credit_counters u_credits (
    .clk                 (clk),
    .reset_n             (engine_reset_n),
    .start               (start_accept),
    .start_message       (config_message),
    .start_interior_tree (config_interior_tree),
    .running             (running),
    .message             (message),
    .interior_tree       (interior_tree),
    .grant_valid         (grant_valid),
    .grant_tree          (grant_tree),
    .grant_role          (grant_role),
    .grant_count         (grant_count),
    .grant_message       (grant_message),
    .consume             (credit_consume),
    .available           (credit_available),
    .event_stale         (event_stale_credit),
    .event_overflow      (event_credit_overflow)
  );

  logic       grant_room;
  logic       grant_push;
  logic       grant_push_tree;
  logic       grant_push_reduce;
  logic [5:0] grant_push_count;

  grant_queue u_grants (
    .clk                   (clk),
    .reset_n               (engine_reset_n),
    .port_reset_n          (west_reset_n),
    .message               (message),
    .push                  (grant_push),
    .push_tree             (grant_push_tree),
    .push_reduce           (grant_push_reduce),
    .push_count            (grant_push_count),
    .room                  (grant_room),
    .trn_rx_credit_valid   (trn_rx_credit_valid),
    .trn_rx_credit_tree    (trn_rx_credit_tree),
    .trn_rx_credit_role    (trn_rx_credit_role),
    .trn_rx_credit_count   (trn_rx_credit_count),
    .trn_rx_credit_message (trn_rx_credit_message)
  );

  // ISSUE SCHEDULER
  logic [3:0]  command_bank_enable;
  logic [3:0]  command_bank_write;
  logic [3:0]  command_bank_write_dma;
  logic [31:0] command_bank_address;
  logic [2:0]  command_operand_load;
  logic [5:0]  command_operand_bank;
  logic [5:0]  command_operand_write_index;
  logic        command_sum_start;
  logic        command_sum_bf16;
  logic [5:0]  command_operand_read_index;
  logic [2:0]  command_sum_write_index;
  logic [1:0]  command_tx_select;
  logic [1:0]  command_tx_bank;
  logic [2:0]  command_sum_read_index;
  logic [1:0]  command_hw_select;
  logic [1:0]  command_hw_bank;
  logic        rx_lane_load;
  logic        dma_lane_load;
  logic        pick_tx_valid;
  logic        pick_tx_tree;
  logic [1:0]  pick_tx_destination;
  logic [15:0] pick_tx_chunk;
  logic        pick_tx_last;
  logic        pick_hw_valid;
  logic [15:0] pick_hw_chunk;
  logic        pick_hw_last;
  logic [2:0]  pick_hw_slot;
  logic        write_credit_return;

  issue_scheduler u_scheduler (
    .clk                          (clk),
    .reset_n                      (engine_reset_n),
    .start                        (start_accept),
    .bf16                         (bf16),
    .interior_tree                (interior_tree),
    .quiet                        (scheduler_quiet),
    .interior_reserve_a_request   (interior_reserve_a_request),
    .interior_reserve_b_request   (interior_reserve_b_request),
    .leaf_reserve_a_request       (leaf_reserve_a_request),
    .leaf_reserve_b_request       (leaf_reserve_b_request),
    .interior_reserve_a           (interior_reserve_a),
    .interior_reserve_b           (interior_reserve_b),
    .leaf_reserve_a               (leaf_reserve_a),
    .leaf_reserve_b               (leaf_reserve_b),
    .interior_reserve_a_chunk     (interior_reserve_a_chunk),
    .interior_reserve_a_words     (interior_reserve_a_words),
    .interior_reserve_a_entry     (interior_reserve_a_entry),
    .interior_reserve_a_host_slot (interior_reserve_a_host_slot),
    .interior_reserve_b_words     (interior_reserve_b_words),
    .leaf_reserve_a_chunk         (leaf_reserve_a_chunk),
    .leaf_reserve_a_words         (leaf_reserve_a_words),
    .leaf_reserve_a_entry         (leaf_reserve_a_entry),
    .leaf_reserve_a_host_slot     (leaf_reserve_a_host_slot),
    .leaf_reserve_b_words         (leaf_reserve_b_words),
    .grant_room                   (grant_room),
    .grant_push                   (grant_push),
    .grant_push_tree              (grant_push_tree),
    .grant_push_reduce            (grant_push_reduce),
    .grant_push_count             (grant_push_count),
    .request_push                 (request_push),
    .request_push_interior        (request_push_interior),
    .request_push_entry           (request_push_entry),
    .request_push_slot            (request_push_slot),
    .request_push_chunk           (request_push_chunk),
    .request_push_words           (request_push_words),
    .dispatch_valid               (dispatch_valid),
    .dispatch_interior            (dispatch_interior),
    .dispatch_broadcast           (dispatch_broadcast),
    .dispatch_entry               (dispatch_entry),
    .dispatch_word                (dispatch_word),
    .dispatch_bank                (dispatch_bank),
    .dispatch_row                 (dispatch_row),
    .dispatch_chunk               (dispatch_chunk),
    .dispatch_last                (dispatch_last),
    .host_valid                   (host_valid),
    .host_interior                (host_interior),
    .host_entry                   (host_entry),
    .host_bank                    (host_bank),
    .host_row                     (host_row),
    .host_pop                     (host_pop),
    .interior_host_fill           (interior_host_fill),
    .leaf_host_fill               (leaf_host_fill),
    .host_fill_entry              (host_fill_entry),
    .interior_read_present        (interior_read_present),
    .interior_read_bank           (interior_read_bank),
    .interior_read_row            (interior_read_row),
    .interior_read_advance        (interior_read_advance),
    .interior_head_chunk          (interior_head_chunk),
    .interior_head_last           (interior_head_last),
    .interior_head_advance        (interior_head_advance),
    .interior_child0_active       (interior_child0_active),
    .interior_child0_entry        (interior_child0_entry),
    .interior_child0_word         (interior_child0_word),
    .interior_forward_present     (interior_forward_present),
    .interior_forward_chunk       (interior_forward_chunk),
    .interior_forward_last        (interior_forward_last),
    .interior_forward_bank        (interior_forward_bank),
    .interior_forward_row         (interior_forward_row),
    .interior_forward_advance     (interior_forward_advance),
    .interior_write_candidate     (interior_write_candidate),
    .interior_write_entry         (interior_write_entry),
    .interior_write_fill          (interior_write_fill),
    .interior_write_words         (interior_write_words),
    .interior_write_chunk         (interior_write_chunk),
    .interior_write_slot          (interior_write_slot),
    .interior_write_finish        (interior_write_finish),
    .leaf_head_present            (leaf_head_present),
    .leaf_head_chunk              (leaf_head_chunk),
    .leaf_head_last               (leaf_head_last),
    .leaf_head_bank               (leaf_head_bank),
    .leaf_head_row                (leaf_head_row),
    .leaf_head_advance            (leaf_head_advance),
    .leaf_write_candidate         (leaf_write_candidate),
    .leaf_write_entry             (leaf_write_entry),
    .leaf_write_fill              (leaf_write_fill),
    .leaf_write_words             (leaf_write_words),
    .leaf_write_chunk             (leaf_write_chunk),
    .leaf_write_slot              (leaf_write_slot),
    .leaf_write_finish            (leaf_write_finish),
    .credit_available             (credit_available),
    .credit_consume               (credit_consume),
    .write_credit_return          (write_credit_return),
    .bank_enable                  (command_bank_enable),
    .bank_write                   (command_bank_write),
    .bank_write_dma               (command_bank_write_dma),
    .bank_address                 (command_bank_address),
    .operand_load                 (command_operand_load),
    .operand_bank                 (command_operand_bank),
    .operand_write_index          (command_operand_write_index),
    .sum_start                    (command_sum_start),
    .sum_bf16                     (command_sum_bf16),
    .operand_read_index           (command_operand_read_index),
    .sum_write_index              (command_sum_write_index),
    .tx_select                    (command_tx_select),
    .tx_bank                      (command_tx_bank),
    .sum_read_index               (command_sum_read_index),
    .hw_select                    (command_hw_select),
    .hw_bank                      (command_hw_bank),
    .rx_lane_load                 (rx_lane_load),
    .dma_lane_load                (dma_lane_load),
    .tx_valid                     (pick_tx_valid),
    .tx_tree                      (pick_tx_tree),
    .tx_destination               (pick_tx_destination),
    .tx_chunk                     (pick_tx_chunk),
    .tx_last                      (pick_tx_last),
    .hw_valid                     (pick_hw_valid),
    .hw_chunk                     (pick_hw_chunk),
    .hw_last                      (pick_hw_last),
    .hw_slot                      (pick_hw_slot)
  );

  // OUTPUT ASSEMBLY
  logic         tx_return_load;
  logic         hw_return_load;
  logic [511:0] tx_return;
  logic [511:0] hw_return;

  transmit_assembly u_transmit (
    .clk              (clk),
    .reset_n          (engine_reset_n),
    .port_reset_n     (west_reset_n),
    .scan_en          (scan_en),
    .message          (message),
    .pick_valid       (pick_tx_valid),
    .pick_tree        (pick_tx_tree),
    .pick_destination (pick_tx_destination),
    .pick_chunk       (pick_tx_chunk),
    .pick_last        (pick_tx_last),
    .return_load      (tx_return_load),
    .return_data      (tx_return),
    .trn_tx_tvalid    (trn_tx_tvalid),
    .trn_tx_tdata     (trn_tx_tdata),
    .trn_tx_tlast     (trn_tx_tlast),
    .trn_tx_tuser     (trn_tx_tuser),
    .empty            (transmit_empty)
  );

  host_write_assembly u_host_write (
    .clk           (clk),
    .reset_n       (engine_reset_n),
    .port_reset_n  (east_reset_n),
    .scan_en       (scan_en),
    .message       (message),
    .pick_valid    (pick_hw_valid),
    .pick_chunk    (pick_hw_chunk),
    .pick_last     (pick_hw_last),
    .pick_slot     (pick_hw_slot),
    .return_load   (hw_return_load),
    .return_data   (hw_return),
    .dma_wr_tvalid (dma_wr_tvalid),
    .dma_wr_tready (dma_wr_tready),
    .dma_wr_tdata  (dma_wr_tdata),
    .dma_wr_tlast  (dma_wr_tlast),
    .dma_wr_tuser  (dma_wr_tuser),
    .credit_return (write_credit_return),
    .chunk_written (chunk_written)
  );

  // COLUMNS
  // Slice i carries bits [64i+63:64i] of every flit; slices 0 to 3 form the north row, 4 to 7 the south row
  logic [63:0]  slice_rx_word [8];
  logic [63:0]  slice_dma_word [8];
  logic [3:0]   slice_bank_enable [8];
  logic [3:0]   slice_bank_write [8];
  logic [3:0]   slice_bank_write_dma [8];
  logic [31:0]  slice_bank_address [8];
  logic [2:0]   slice_operand_load [8];
  logic [5:0]   slice_operand_bank [8];
  logic [5:0]   slice_operand_write_index [8];
  logic         slice_sum_start [8];
  logic         slice_sum_bf16 [8];
  logic [5:0]   slice_operand_read_index [8];
  logic [2:0]   slice_sum_write_index [8];
  logic [1:0]   slice_tx_select [8];
  logic [1:0]   slice_tx_bank [8];
  logic [2:0]   slice_sum_read_index [8];
  logic [1:0]   slice_hw_select [8];
  logic [1:0]   slice_hw_bank [8];
  logic [63:0]  slice_tx_word [8];
  logic [63:0]  slice_hw_word [8];

  for (genvar i = 0; i < 8; i++) begin : g_column
    column_register u_column (
      .clk                    (clk),
      .reset_n                (engine_reset_n),
      .scan_en                (scan_en),
      .bank_enable_in         (command_bank_enable),
      .bank_write_in          (command_bank_write),
      .bank_write_dma_in      (command_bank_write_dma),
      .bank_address_in        (command_bank_address),
      .operand_load_in        (command_operand_load),
      .operand_bank_in        (command_operand_bank),
      .operand_write_index_in (command_operand_write_index),
      .sum_start_in           (command_sum_start),
      .sum_bf16_in            (command_sum_bf16),
      .operand_read_index_in  (command_operand_read_index),
      .sum_write_index_in     (command_sum_write_index),
      .tx_select_in           (command_tx_select),
      .tx_bank_in             (command_tx_bank),
      .sum_read_index_in      (command_sum_read_index),
      .hw_select_in           (command_hw_select),
      .hw_bank_in             (command_hw_bank),
      .rx_load                (rx_lane_load),
      .rx_lane                (rx_lane[64*i +: 64]),
      .dma_load               (dma_lane_load),
      .dma_lane               (dma_lane[64*i +: 64]),
      .rx_word                (slice_rx_word[i]),
      .dma_word               (slice_dma_word[i]),
      .bank_enable            (slice_bank_enable[i]),
      .bank_write             (slice_bank_write[i]),
      .bank_write_dma         (slice_bank_write_dma[i]),
      .bank_address           (slice_bank_address[i]),
      .operand_load           (slice_operand_load[i]),
      .operand_bank           (slice_operand_bank[i]),
      .operand_write_index    (slice_operand_write_index[i]),
      .sum_start              (slice_sum_start[i]),
      .sum_bf16               (slice_sum_bf16[i]),
      .operand_read_index     (slice_operand_read_index[i]),
      .sum_write_index        (slice_sum_write_index[i]),
      .tx_select              (slice_tx_select[i]),
      .tx_bank                (slice_tx_bank[i]),
      .sum_read_index         (slice_sum_read_index[i]),
      .hw_select              (slice_hw_select[i]),
      .hw_bank                (slice_hw_bank[i]),
      .tx_word                (slice_tx_word[i]),
      .hw_word                (slice_hw_word[i]),
      .tx_return_load         (tx_return_load),
      .hw_return_load         (hw_return_load),
      .tx_return              (tx_return[64*i +: 64]),
      .hw_return              (hw_return[64*i +: 64])
    );
  end

  // SLICES
  reduction_slice u_slice_0 (
    .clk                 (clk),
    .rx_word             (slice_rx_word[0]),
    .dma_word            (slice_dma_word[0]),
    .bank_enable         (slice_bank_enable[0]),
    .bank_write          (slice_bank_write[0]),
    .bank_write_dma      (slice_bank_write_dma[0]),
    .bank_address        (slice_bank_address[0]),
    .operand_load        (slice_operand_load[0]),
    .operand_bank        (slice_operand_bank[0]),
    .operand_write_index (slice_operand_write_index[0]),
    .sum_start           (slice_sum_start[0]),
    .sum_bf16            (slice_sum_bf16[0]),
    .operand_read_index  (slice_operand_read_index[0]),
    .sum_write_index     (slice_sum_write_index[0]),
    .tx_select           (slice_tx_select[0]),
    .tx_bank             (slice_tx_bank[0]),
    .sum_read_index      (slice_sum_read_index[0]),
    .hw_select           (slice_hw_select[0]),
    .hw_bank             (slice_hw_bank[0]),
    .tx_word             (slice_tx_word[0]),
    .hw_word             (slice_hw_word[0]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3:0]),
    .scan_out            (scan_out[3:0])
  );

  reduction_slice u_slice_1 (
    .clk                 (clk),
    .rx_word             (slice_rx_word[1]),
    .dma_word            (slice_dma_word[1]),
    .bank_enable         (slice_bank_enable[1]),
    .bank_write          (slice_bank_write[1]),
    .bank_write_dma      (slice_bank_write_dma[1]),
    .bank_address        (slice_bank_address[1]),
    .operand_load        (slice_operand_load[1]),
    .operand_bank        (slice_operand_bank[1]),
    .operand_write_index (slice_operand_write_index[1]),
    .sum_start           (slice_sum_start[1]),
    .sum_bf16            (slice_sum_bf16[1]),
    .operand_read_index  (slice_operand_read_index[1]),
    .sum_write_index     (slice_sum_write_index[1]),
    .tx_select           (slice_tx_select[1]),
    .tx_bank             (slice_tx_bank[1]),
    .sum_read_index      (slice_sum_read_index[1]),
    .hw_select           (slice_hw_select[1]),
    .hw_bank             (slice_hw_bank[1]),
    .tx_word             (slice_tx_word[1]),
    .hw_word             (slice_hw_word[1]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:4]),
    .scan_out            (scan_out[7:4])
  );

  reduction_slice u_slice_2 (
    .clk                 (clk),
    .rx_word             (slice_rx_word[2]),
    .dma_word            (slice_dma_word[2]),
    .bank_enable         (slice_bank_enable[2]),
    .bank_write          (slice_bank_write[2]),
    .bank_write_dma      (slice_bank_write_dma[2]),
    .bank_address        (slice_bank_address[2]),
    .operand_load        (slice_operand_load[2]),
    .operand_bank        (slice_operand_bank[2]),
    .operand_write_index (slice_operand_write_index[2]),
    .sum_start           (slice_sum_start[2]),
    .sum_bf16            (slice_sum_bf16[2]),
    .operand_read_index  (slice_operand_read_index[2]),
    .sum_write_index     (slice_sum_write_index[2]),
    .tx_select           (slice_tx_select[2]),
    .tx_bank             (slice_tx_bank[2]),
    .sum_read_index      (slice_sum_read_index[2]),
    .hw_select           (slice_hw_select[2]),
    .hw_bank             (slice_hw_bank[2]),
    .tx_word             (slice_tx_word[2]),
    .hw_word             (slice_hw_word[2]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[11:8]),
    .scan_out            (scan_out[11:8])
  );

  reduction_slice u_slice_3 (
    .clk                 (clk),
    .rx_word             (slice_rx_word[3]),
    .dma_word            (slice_dma_word[3]),
    .bank_enable         (slice_bank_enable[3]),
    .bank_write          (slice_bank_write[3]),
    .bank_write_dma      (slice_bank_write_dma[3]),
    .bank_address        (slice_bank_address[3]),
    .operand_load        (slice_operand_load[3]),
    .operand_bank        (slice_operand_bank[3]),
    .operand_write_index (slice_operand_write_index[3]),
    .sum_start           (slice_sum_start[3]),
    .sum_bf16            (slice_sum_bf16[3]),
    .operand_read_index  (slice_operand_read_index[3]),
    .sum_write_index     (slice_sum_write_index[3]),
    .tx_select           (slice_tx_select[3]),
    .tx_bank             (slice_tx_bank[3]),
    .sum_read_index      (slice_sum_read_index[3]),
    .hw_select           (slice_hw_select[3]),
    .hw_bank             (slice_hw_bank[3]),
    .tx_word             (slice_tx_word[3]),
    .hw_word             (slice_hw_word[3]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:12]),
    .scan_out            (scan_out[15:12])
  );

  reduction_slice u_slice_4 (
    .clk                 (clk),
    .rx_word             (slice_rx_word[4]),
    .dma_word            (slice_dma_word[4]),
    .bank_enable         (slice_bank_enable[4]),
    .bank_write          (slice_bank_write[4]),
    .bank_write_dma      (slice_bank_write_dma[4]),
    .bank_address        (slice_bank_address[4]),
    .operand_load        (slice_operand_load[4]),
    .operand_bank        (slice_operand_bank[4]),
    .operand_write_index (slice_operand_write_index[4]),
    .sum_start           (slice_sum_start[4]),
    .sum_bf16            (slice_sum_bf16[4]),
    .operand_read_index  (slice_operand_read_index[4]),
    .sum_write_index     (slice_sum_write_index[4]),
    .tx_select           (slice_tx_select[4]),
    .tx_bank             (slice_tx_bank[4]),
    .sum_read_index      (slice_sum_read_index[4]),
    .hw_select           (slice_hw_select[4]),
    .hw_bank             (slice_hw_bank[4]),
    .tx_word             (slice_tx_word[4]),
    .hw_word             (slice_hw_word[4]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[19:16]),
    .scan_out            (scan_out[19:16])
  );

  reduction_slice u_slice_5 (
    .clk                 (clk),
    .rx_word             (slice_rx_word[5]),
    .dma_word            (slice_dma_word[5]),
    .bank_enable         (slice_bank_enable[5]),
    .bank_write          (slice_bank_write[5]),
    .bank_write_dma      (slice_bank_write_dma[5]),
    .bank_address        (slice_bank_address[5]),
    .operand_load        (slice_operand_load[5]),
    .operand_bank        (slice_operand_bank[5]),
    .operand_write_index (slice_operand_write_index[5]),
    .sum_start           (slice_sum_start[5]),
    .sum_bf16            (slice_sum_bf16[5]),
    .operand_read_index  (slice_operand_read_index[5]),
    .sum_write_index     (slice_sum_write_index[5]),
    .tx_select           (slice_tx_select[5]),
    .tx_bank             (slice_tx_bank[5]),
    .sum_read_index      (slice_sum_read_index[5]),
    .hw_select           (slice_hw_select[5]),
    .hw_bank             (slice_hw_bank[5]),
    .tx_word             (slice_tx_word[5]),
    .hw_word             (slice_hw_word[5]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[23:20]),
    .scan_out            (scan_out[23:20])
  );

  reduction_slice u_slice_6 (
    .clk                 (clk),
    .rx_word             (slice_rx_word[6]),
    .dma_word            (slice_dma_word[6]),
    .bank_enable         (slice_bank_enable[6]),
    .bank_write          (slice_bank_write[6]),
    .bank_write_dma      (slice_bank_write_dma[6]),
    .bank_address        (slice_bank_address[6]),
    .operand_load        (slice_operand_load[6]),
    .operand_bank        (slice_operand_bank[6]),
    .operand_write_index (slice_operand_write_index[6]),
    .sum_start           (slice_sum_start[6]),
    .sum_bf16            (slice_sum_bf16[6]),
    .operand_read_index  (slice_operand_read_index[6]),
    .sum_write_index     (slice_sum_write_index[6]),
    .tx_select           (slice_tx_select[6]),
    .tx_bank             (slice_tx_bank[6]),
    .sum_read_index      (slice_sum_read_index[6]),
    .hw_select           (slice_hw_select[6]),
    .hw_bank             (slice_hw_bank[6]),
    .tx_word             (slice_tx_word[6]),
    .hw_word             (slice_hw_word[6]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[27:24]),
    .scan_out            (scan_out[27:24])
  );

  reduction_slice u_slice_7 (
    .clk                 (clk),
    .rx_word             (slice_rx_word[7]),
    .dma_word            (slice_dma_word[7]),
    .bank_enable         (slice_bank_enable[7]),
    .bank_write          (slice_bank_write[7]),
    .bank_write_dma      (slice_bank_write_dma[7]),
    .bank_address        (slice_bank_address[7]),
    .operand_load        (slice_operand_load[7]),
    .operand_bank        (slice_operand_bank[7]),
    .operand_write_index (slice_operand_write_index[7]),
    .sum_start           (slice_sum_start[7]),
    .sum_bf16            (slice_sum_bf16[7]),
    .operand_read_index  (slice_operand_read_index[7]),
    .sum_write_index     (slice_sum_write_index[7]),
    .tx_select           (slice_tx_select[7]),
    .tx_bank             (slice_tx_bank[7]),
    .sum_read_index      (slice_sum_read_index[7]),
    .hw_select           (slice_hw_select[7]),
    .hw_bank             (slice_hw_bank[7]),
    .tx_word             (slice_tx_word[7]),
    .hw_word             (slice_hw_word[7]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[31:28]),
    .scan_out            (scan_out[31:28])
  );

  // The flow stitches the chains of the top's own flops
  assign scan_out[55:32] = 24'd0;

endmodule
