// Self-checking top-level testbench of the allreduce engine.
`timescale 1ns/1ps
module allreduce_engine_tb;
  import allreduce_bench_pkg::*;
  import allreduce_bench_float_pkg::*;

  // REGISTERS
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] CONFIG = 12'h008;
  localparam logic [11:0] LENGTH = 12'h00C;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] EVENTS = 12'h014;
  localparam logic [11:0] IRQ_ENABLE = 12'h018;
  localparam logic [11:0] COUNT_BASE = 12'h020;
  localparam logic [11:0] COUNT_DONE = 12'h038;
  localparam logic [31:0] ID_VALUE = 32'h4152_0001;

  localparam int EVENT_DONE = 0;
  localparam int EVENT_ABORTED = 7;

  // CLOCKS AND RESETS
  real  clk_period = 0.943;
  real  fclk_period = 2.0;
  real  fclk_phase = 0.37;   // keeps fclk edges off the clk grid
  logic clk = 0;
  logic fclk = 0;
  logic rst_n = 1;
  logic frst_n = 1;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [55:0] scan_in = '0;
  logic [55:0] scan_out;

  // TRANSPORT
  logic         trn_rx_tvalid;
  logic         trn_rx_tready;
  logic [511:0] trn_rx_tdata;
  logic         trn_rx_tlast;
  logic [22:0]  trn_rx_tuser;
  logic         trn_rx_credit_valid;
  logic         trn_rx_credit_tree;
  logic [1:0]   trn_rx_credit_role;
  logic [5:0]   trn_rx_credit_count;
  logic [3:0]   trn_rx_credit_message;
  logic         trn_tx_tvalid;
  logic [511:0] trn_tx_tdata;
  logic         trn_tx_tlast;
  logic [22:0]  trn_tx_tuser;
  logic         trn_tx_credit_valid;
  logic         trn_tx_credit_tree;
  logic [1:0]   trn_tx_credit_role;
  logic [5:0]   trn_tx_credit_count;
  logic [3:0]   trn_tx_credit_message;

  // HOST STREAMS
  logic         dma_rd_req_valid;
  logic         dma_rd_req_ready;
  logic [19:0]  dma_rd_req_tag;
  logic         dma_rd_tvalid;
  logic         dma_rd_tready;
  logic [511:0] dma_rd_tdata;
  logic         dma_rd_tlast;
  logic [19:0]  dma_rd_tuser;
  logic         dma_wr_tvalid;
  logic         dma_wr_tready;
  logic [511:0] dma_wr_tdata;
  logic         dma_wr_tlast;
  logic [19:0]  dma_wr_tuser;

  // CONTROL
  logic         ahb_hsel = 0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         ahb_irq;

  assign ahb_hready = ahb_hreadyout;

  allreduce_engine dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .fclk                  (fclk),
    .frst_n                (frst_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out),
    .trn_rx_tvalid         (trn_rx_tvalid),
    .trn_rx_tready         (trn_rx_tready),
    .trn_rx_tdata          (trn_rx_tdata),
    .trn_rx_tlast          (trn_rx_tlast),
    .trn_rx_tuser          (trn_rx_tuser),
    .trn_rx_credit_valid   (trn_rx_credit_valid),
    .trn_rx_credit_tree    (trn_rx_credit_tree),
    .trn_rx_credit_role    (trn_rx_credit_role),
    .trn_rx_credit_count   (trn_rx_credit_count),
    .trn_rx_credit_message (trn_rx_credit_message),
    .trn_tx_tvalid         (trn_tx_tvalid),
    .trn_tx_tdata          (trn_tx_tdata),
    .trn_tx_tlast          (trn_tx_tlast),
    .trn_tx_tuser          (trn_tx_tuser),
    .trn_tx_credit_valid   (trn_tx_credit_valid),
    .trn_tx_credit_tree    (trn_tx_credit_tree),
    .trn_tx_credit_role    (trn_tx_credit_role),
    .trn_tx_credit_count   (trn_tx_credit_count),
    .trn_tx_credit_message (trn_tx_credit_message),
    .dma_rd_req_valid      (dma_rd_req_valid),
    .dma_rd_req_ready      (dma_rd_req_ready),
    .dma_rd_req_tag        (dma_rd_req_tag),
    .dma_rd_tvalid         (dma_rd_tvalid),
    .dma_rd_tready         (dma_rd_tready),
    .dma_rd_tdata          (dma_rd_tdata),
    .dma_rd_tlast          (dma_rd_tlast),
    .dma_rd_tuser          (dma_rd_tuser),
    .dma_wr_tvalid         (dma_wr_tvalid),
    .dma_wr_tready         (dma_wr_tready),
    .dma_wr_tdata          (dma_wr_tdata),
    .dma_wr_tlast          (dma_wr_tlast),
    .dma_wr_tuser          (dma_wr_tuser),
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
    .ahb_irq               (ahb_irq)
  );

  transport_peers u_transport (
    .clk                   (clk),
    .trn_rx_tvalid         (trn_rx_tvalid),
    .trn_rx_tready         (trn_rx_tready),
    .trn_rx_tdata          (trn_rx_tdata),
    .trn_rx_tlast          (trn_rx_tlast),
    .trn_rx_tuser          (trn_rx_tuser),
    .trn_rx_credit_valid   (trn_rx_credit_valid),
    .trn_rx_credit_tree    (trn_rx_credit_tree),
    .trn_rx_credit_role    (trn_rx_credit_role),
    .trn_rx_credit_count   (trn_rx_credit_count),
    .trn_rx_credit_message (trn_rx_credit_message),
    .trn_tx_tvalid         (trn_tx_tvalid),
    .trn_tx_tdata          (trn_tx_tdata),
    .trn_tx_tlast          (trn_tx_tlast),
    .trn_tx_tuser          (trn_tx_tuser),
    .trn_tx_credit_valid   (trn_tx_credit_valid),
    .trn_tx_credit_tree    (trn_tx_credit_tree),
    .trn_tx_credit_role    (trn_tx_credit_role),
    .trn_tx_credit_count   (trn_tx_credit_count),
    .trn_tx_credit_message (trn_tx_credit_message)
  );

  dma_model u_dma (
    .clk              (clk),
    .dma_rd_req_valid (dma_rd_req_valid),
    .dma_rd_req_ready (dma_rd_req_ready),
    .dma_rd_req_tag   (dma_rd_req_tag),
    .dma_rd_tvalid    (dma_rd_tvalid),
    .dma_rd_tready    (dma_rd_tready),
    .dma_rd_tdata     (dma_rd_tdata),
    .dma_rd_tlast     (dma_rd_tlast),
    .dma_rd_tuser     (dma_rd_tuser),
    .dma_wr_tvalid    (dma_wr_tvalid),
    .dma_wr_tready    (dma_wr_tready),
    .dma_wr_tdata     (dma_wr_tdata),
    .dma_wr_tlast     (dma_wr_tlast),
    .dma_wr_tuser     (dma_wr_tuser)
  );

  // CLOCK GENERATION
  // Edges are placed from absolute times so that a period of 0.943 ns does not drift on the 1 ps grid.
  initial begin
    int half_cycles;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.943;
    half_cycles = 0;
    forever begin
      half_cycles++;
      #(half_cycles * clk_period / 2.0 - $realtime);
      clk = ~clk;
    end
  end

  initial begin
    int half_cycles;
    half_cycles = 0;
    #(fclk_phase);
    forever begin
      half_cycles++;
      #(fclk_phase + half_cycles * fclk_period / 2.0 - $realtime);
      fclk = ~fclk;
    end
  end

  // RESET CHECKS
  // Two synchronizer stages keep a domain in reset for the first two edges after its reset rises.
  int engine_edges_out = 0;
  int fabric_edges_out = 0;

  function automatic bit engine_handshakes_low();
    return !(trn_rx_tready || trn_rx_credit_valid || trn_tx_tvalid || dma_rd_req_valid || dma_rd_tready ||
             dma_wr_tvalid);
  endfunction

  always @(posedge clk) begin
    clock_edge++;
    if (!rst_n)
      engine_edges_out = 0;
    else if (engine_edges_out < 1000)
      engine_edges_out++;
    if ((!rst_n || (!test_mode && engine_edges_out <= 2)) && !engine_handshakes_low())
      report_error($sformatf("handshake high in engine reset: tready %0d grant %0d tx %0d request %0d rd %0d wr %0d",
                             trn_rx_tready, trn_rx_credit_valid, trn_tx_tvalid, dma_rd_req_valid, dma_rd_tready,
                             dma_wr_tvalid));
    if (rst_n && engine_edges_out >= 4 && !trn_rx_tready)
      report_error("trn_rx_tready low out of reset");
  end

  always @(posedge fclk) begin
    if (!frst_n)
      fabric_edges_out = 0;
    else if (fabric_edges_out < 1000)
      fabric_edges_out++;
    if ((!frst_n || (!test_mode && fabric_edges_out <= 2)) && ahb_hreadyout)
      report_error("ahb_hreadyout high in fabric reset");
  end

  always @(negedge rst_n) begin
    #0.001;
    if (!engine_handshakes_low())
      report_error("engine handshake output still high after rst_n fell");
  end

  always @(negedge frst_n) begin
    #0.001;
    if (ahb_hreadyout)
      report_error("ahb_hreadyout still high after frst_n fell");
  end

  // AHB-LITE MASTER
  int ahb_address_waits = 0;

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [2:0] size, output logic [31:0] read_data, output bit error);
    bit previous_error;
    ahb_hsel <= 1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    ahb_address_waits = 0;
    @(posedge fclk);
    while (!ahb_hreadyout) begin
      ahb_address_waits++;
      @(posedge fclk);
    end
    ahb_hsel <= 0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 0;
    ahb_hwdata <= write ? data : 32'h0;
    previous_error = 0;
    @(posedge fclk);
    while (!ahb_hreadyout) begin
      previous_error = ahb_hresp;
      @(posedge fclk);
    end
    read_data = ahb_hrdata;
    error = ahb_hresp;
    if (error && !previous_error)
      report_error($sformatf("ERROR response at 0x%03h without its first cycle", address));
    if (!error && previous_error)
      report_error($sformatf("OKAY response at 0x%03h after an ERROR cycle", address));
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, bit expect_error = 0);
    logic [31:0] unused;
    bit error;
    ahb_access(1, address, data, 3'd2, unused, error);
    if (error != expect_error)
      report_error($sformatf("write of 0x%08h to 0x%03h answered %s", data, address, error ? "ERROR" : "OKAY"));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_access(0, address, 32'h0, 3'd2, data, error);
    if (error)
      report_error($sformatf("read of 0x%03h answered ERROR", address));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string name);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      report_error($sformatf("%s reads 0x%08h, expected 0x%08h under mask 0x%08h", name, data, expected, mask));
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge fclk);
  endtask

  task automatic engine_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Status and counters follow the engine within about twenty fclk cycles.
  task automatic settle();
    fabric_cycles(30);
  endtask

  // MESSAGES
  int             next_number = 1;
  int             done_base = 0;
  int             completions_target = 0;
  int             count_snapshot[COUNTERS];
  int             done_snapshot = 0;

  real            start_time = 0.0;
  message_context current = null;

  function automatic int expected_done();
    return messages_completed - done_base;
  endfunction

  function automatic message_context new_message(int length, int bf16, int interior_tree, int kind);
    message_context message;
    message = new(next_number, length, bf16 != 0, interior_tree != 0);
    next_number = (next_number + 1) % 16;
    message.fill(kind);
    return message;
  endfunction

  task automatic open_session(message_context message);
    @(negedge clk);
    current = message;
    active = message;
    session++;
    message_running = 0;
    message_started = 0;
    message_done = 0;
    @(negedge clk);
  endtask

  task automatic write_config(message_context message);
    reg_write(CONFIG, message.config_word());
    reg_write(LENGTH, 32'(message.length));
  endtask

  task automatic start_message(message_context message);
    write_config(message);
    message_running = 1;
    completions_target++;
    reg_write(CONTROL, 32'h1);
    start_time = $realtime;
  endtask

  task automatic wait_start_taken();
    logic [31:0] data;
    int polls;
    polls = 0;
    data = 32'h1;
    while (data[0] && polls < 40) begin
      reg_read(CONTROL, data);
      polls++;
    end
    if (data[0])
      report_error("CONTROL.START_PENDING still set 40 reads after the start");
  endtask

  // Waits until every started message but the last `queued` ones is done.
  task automatic wait_done(int limit_cycles, int queued = 0);
    int waited;
    waited = 0;
    while (messages_completed < completions_target - queued && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (messages_completed < completions_target - queued) begin
      report_error($sformatf("message %0d not done after %0d cycles: %0d of %0d flits written", current.number,
                             limit_cycles, u_dma.written(), current.length));
      finish_bench();
    end
    check_transmitted();
  endtask

  task automatic check_transmitted();
    int waited;
    waited = 0;
    while (!u_transport.record_complete(current.number) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!u_transport.record_complete(current.number))
      report_error($sformatf("message %0d incomplete at the transmit port", current.number));
    if (u_transport.message == current)
      u_transport.check_complete();
    $display("[%0.3f ns] message %0d done: %0d flits, %s, interior tree %0d", $realtime, current.number,
             current.length, current.bf16 ? "BF16" : "FP32", current.interior_tree);
  endtask

  task automatic run_message(message_context message, int limit_cycles);
    open_session(message);
    start_message(message);
    wait_done(limit_cycles);
  endtask

  // EVENTS AND COUNTERS
  task automatic snapshot_events();
    for (int i = 0; i < COUNTERS; i++)
      count_snapshot[i] = expected_count[i];
    done_snapshot = expected_done();
  endtask

  task automatic clear_events();
    reg_write(EVENTS, 32'hFF);
    snapshot_events();
  endtask

  function automatic logic [31:0] expected_events(bit aborted);
    logic [31:0] events;
    events = 32'(aborted) << EVENT_ABORTED;
    if (expected_done() != done_snapshot)
      events[EVENT_DONE] = 1;
    for (int i = 0; i < COUNTERS; i++)
      if (expected_count[i] != count_snapshot[i])
        events[i + 1] = 1;
    return events;
  endfunction

  task automatic check_counters();
    logic [31:0] data;
    string counts;
    settle();
    counts = $sformatf("DONE %0d", expected_done());
    for (int i = 0; i < COUNTERS; i++)
      if (expected_count[i] != 0)
        counts = {counts, $sformatf(", %s %0d", counter_name(i), expected_count[i])};
    $display("[%0.3f ns] counters expected: %s", $realtime, counts);
    for (int i = 0; i < COUNTERS; i++) begin
      reg_read(COUNT_BASE + 12'(4 * i), data);
      if (data != 32'(expected_count[i]))
        report_error($sformatf("COUNT_%s is %0d, expected %0d", counter_name(i), data, expected_count[i]));
    end
    reg_read(COUNT_DONE, data);
    if (data != 32'(expected_done()))
      report_error($sformatf("COUNT_DONE is %0d, expected %0d", data, expected_done()));
  endtask

  task automatic check_events(bit aborted);
    reg_expect(EVENTS, expected_events(aborted), 32'hFFFF_FFFF, "EVENTS");
  endtask

  // ENGINE RESET
  task automatic assert_engine_reset();
    rst_n = 0;
    engine_epoch++;
    message_running = 0;
    clear_expected_counts();
    done_base = messages_completed;
    completions_target = messages_completed;
  endtask

  task automatic pulse_engine_reset(real length_ns);
    assert_engine_reset();
    #(length_ns);
    rst_n = 1;
  endtask

  task automatic pulse_fabric_reset(real length_ns);
    frst_n = 0;
    #(length_ns);
    frst_n = 1;
  endtask

  // Returns at a random point of the next clock cycle, at least a tenth of a period from either rising edge.
  task automatic wait_cycle_fraction();
    @(posedge clk);
    #(clk_period * (0.1 + 0.8 * real'($urandom_range(0, 1000)) / 1000.0));
  endtask

  task automatic wait_fabric_fraction();
    @(posedge fclk);
    #(fclk_period * (0.1 + 0.8 * real'($urandom_range(0, 1000)) / 1000.0));
  endtask

  task automatic wait_transport_idle(int limit_cycles);
    int waited;
    waited = 0;
    while (!u_transport.links_idle() && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (!u_transport.links_idle())
      report_error($sformatf("transport links still busy after %0d cycles", limit_cycles));
    engine_cycles(4);
  endtask

  task automatic wait_links_idle(int limit_cycles);
    int waited;
    waited = 0;
    while (!(u_transport.links_idle() && u_dma.read_idle()) && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (!(u_transport.links_idle() && u_dma.read_idle()))
      report_error($sformatf("transport links or host reads still busy after %0d cycles", limit_cycles));
    engine_cycles(4);
  endtask

  // RUN END
  task automatic finish_bench();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // WATCHDOG
  real watchdog_ns = 200000.0;

  initial begin
    #(1.0);
    #(watchdog_ns);
    report_error($sformatf("watchdog expired at %0.1f ns", $realtime));
    finish_bench();
  end

  always @(posedge clk) begin
    if (message_running && clock_edge - last_activity_edge > 20000) begin
      report_error($sformatf("no transfer for 20000 cycles while message %0d runs", current.number));
      finish_bench();
    end
    if (error_count > 40)
      finish_bench();
  end

  // SPECIAL VALUES
  logic [159:0] vectors[0:1023];
  int           vector_count = 0;

  task automatic load_vectors(string path);
    int handle;
    vector_count = 0;
    for (int i = 0; i < 1024; i++)
      vectors[i] = '1;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      report_error($sformatf("no vector file %s", path));
      return;
    end
    $fclose(handle);
    $readmemh(path, vectors);
    while (vector_count < 1024 && vectors[vector_count][159:128] <= 32'd1)
      vector_count++;
    if (vector_count == 0)
      report_error($sformatf("no vector read from %s", path));
    $display("%0d lines of special-value vectors from %s", vector_count, path);
  endtask

  // Puts every vector case of the message's format into its interior flits, and checks the reference against
  // the expected sums of the file.
  task automatic place_vectors(message_context message);
    int          per_flit;
    int          slot;
    int          flit;
    int          lane;
    int          cases;
    int          lanes[$];
    int          flits[$];
    logic [31:0] expected[$];
    logic [31:0] got;
    per_flit = message.bf16 ? 32 : 16;
    slot = 0;
    for (int i = 0; i < vector_count; i++) begin
      if (vectors[i][159:128] != 32'(message.bf16))
        continue;
      for (int half = 0; half < (message.bf16 ? 2 : 1); half++) begin
        if (slot / per_flit >= message.tree_flits(message.interior_tree))
          break;
        flit = message.stream_flit(message.interior_tree, slot / per_flit);
        lane = slot % per_flit;
        if (message.bf16) begin
          message.child0[flit][16 * lane +: 16] = vectors[i][96 + 16 * half +: 16];
          message.child1[flit][16 * lane +: 16] = vectors[i][64 + 16 * half +: 16];
          message.host[flit][16 * lane +: 16] = vectors[i][32 + 16 * half +: 16];
          expected.push_back(32'(vectors[i][16 * half +: 16]));
        end else begin
          message.child0[flit][32 * lane +: 32] = vectors[i][127:96];
          message.child1[flit][32 * lane +: 32] = vectors[i][95:64];
          message.host[flit][32 * lane +: 32] = vectors[i][63:32];
          expected.push_back(vectors[i][31:0]);
        end
        flits.push_back(flit);
        lanes.push_back(lane);
        slot++;
      end
    end
    message.compute_sums();
    cases = expected.size();
    for (int i = 0; i < cases; i++) begin
      if (message.bf16)
        got = 32'(message.sum[flits[i]][16 * lanes[i] +: 16]);
      else
        got = message.sum[flits[i]][32 * lanes[i] +: 32];
      if (got != expected[i])
        report_error($sformatf("reference sum %h differs from vector %0d expected %h", got, i, expected[i]));
    end
    $display("message %0d carries %0d %s vector cases", message.number, cases, message.bf16 ? "BF16" : "FP32");
  endtask

  function automatic logic [511:0] special_flit(bit bf16);
    logic [31:0] single[16];
    logic [15:0] half[16];
    logic [511:0] flit;
    single = '{32'h8000_0000, 32'h7F80_0001, 32'hFF80_0001, 32'h7FBF_FFFF, 32'hFFC1_2345, 32'h7F80_0000,
               32'hFF80_0000, 32'h0000_0001, 32'h8000_0001, 32'h7FC0_0000, 32'hFFFF_FFFF, 32'h7F81_2345,
               32'h807F_FFFF, 32'h0000_0000, 32'hFFC0_0000, 32'h7FFF_FFFF};
    half = '{16'h8000, 16'h7F81, 16'hFF81, 16'h7FBF, 16'hFFC1, 16'h7F80, 16'hFF80, 16'h0001,
             16'h8001, 16'h7FC0, 16'hFFFF, 16'h7F85, 16'h807F, 16'h0000, 16'hFFC0, 16'h7FFF};
    for (int i = 0; i < 16; i++)
      if (bf16) begin
        flit[32 * i +: 16] = half[i];
        flit[32 * i + 16 +: 16] = half[15 - i];
      end else begin
        flit[32 * i +: 32] = single[i];
      end
    return flit;
  endfunction

  // Leaf sends, forwards and host writes must carry -0 and NaN payloads unchanged.
  task automatic place_special_copies(message_context message);
    int leaf_flit;
    int interior_flit;
    leaf_flit = message.stream_flit(!message.interior_tree, 0);
    interior_flit = message.stream_flit(message.interior_tree, 0);
    if (leaf_flit < message.length)
      message.host[leaf_flit] = special_flit(message.bf16);
    if (interior_flit < message.length)
      message.broadcast[interior_flit] = special_flit(message.bf16);
    if (leaf_flit < message.length)
      message.broadcast[leaf_flit] = ~special_flit(message.bf16);
  endtask

  // ROUNDING ON THE STICKY BIT
  // Pairs whose exact sum lies on a rounding tie, or just beside it by what alignment shifts out of the smaller
  // operand. The lowest one bit of the smaller significand sits one to three places below the exponent gap, so a
  // trailing-zero count that is off in either direction moves the sum onto the tie or off it.
  function automatic logic significand_bit(logic [31:0] significand, int index);
    return (index >= 0) ? significand[index] : 1'b0;
  endfunction

  // Shape 0 puts the gap one place above the lowest one and shape 1 two places. Shapes 2 to 4 put it three places
  // above, with 00, 01 and 10 at the round and guard places.
  task automatic sticky_pair(input int fraction_bits, input int lowest, input int shape, output logic [31:0] larger,
                             output logic [31:0] smaller);
    int          gap;
    int          large_exponent;
    int          small_exponent;
    logic [31:0] significand;
    logic [31:0] aligned;
    logic [31:0] large_fraction;
    logic        sign;
    logic        guard;
    logic        round;
    bit          subtract;
    bit          denormal;
    gap = lowest + ((shape < 2) ? shape + 1 : 3);
    significand = ($urandom & ((32'd1 << fraction_bits) - 1)) | (32'd1 << fraction_bits);
    significand = ((significand >> lowest) << lowest) | (32'd1 << lowest);

    // SMALLER SIGNIFICAND
    if (shape == 1 && lowest + 1 < fraction_bits)
      significand[lowest + 1] = 1'b0;
    if (shape >= 2 && lowest + 1 < fraction_bits)
      significand[lowest + 1] = shape == 3;
    if (shape >= 2 && lowest + 2 < fraction_bits)
      significand[lowest + 2] = shape == 4;

    // With the lowest one just below the hidden bit, only a subnormal puts a zero at the guard place.
    denormal = shape == 1 && lowest + 1 == fraction_bits;
    if (denormal)
      significand[fraction_bits] = 1'b0;

    // LARGER OPERAND
    // Guard and round places at 10: a sum with an even last bit, so that the tie rounds down. At 01: a difference
    // that loses its leading bit, so the larger significand exceeds its power of two by less than the aligned
    // smaller one. At 00: a sum that carries out, with the larger fraction's two last bits set to put the guard
    // bit at one and the last bit even.
    guard = significand_bit(significand, gap - 1);
    round = significand_bit(significand, gap - 2);
    aligned = (significand << 3) >> gap;
    large_fraction = $urandom & ((32'd1 << (fraction_bits - 1)) - 1);
    subtract = 0;
    if (guard && !round) begin
      large_fraction[0] = significand_bit(significand, gap);
    end else if (!guard && round) begin
      subtract = 1;
      large_fraction = (aligned >= 32'd8) ? $urandom_range(0, (aligned - 1) / 8) : 32'd0;
    end else if (!guard && !round) begin
      large_fraction = ((32'd1 << fraction_bits) - 4) | 32'(!significand_bit(significand, gap))
                       | (32'(significand_bit(significand, gap + 1)) << 1);
    end
    large_exponent = denormal ? gap + 1 : $urandom_range(gap + 20, 200);
    small_exponent = denormal ? 0 : large_exponent - gap;
    sign = 1'($urandom_range(0, 1));
    larger = (32'(sign) << (fraction_bits + 8)) | (32'(large_exponent) << fraction_bits) | large_fraction;
    smaller = (32'(sign ^ subtract) << (fraction_bits + 8)) | (32'(small_exponent) << fraction_bits)
            | (significand & ((32'd1 << fraction_bits) - 1));
  endtask

  // Every lane of every adder sees each position of the lowest one in each shape, with the smaller operand first
  // and second, in the first addition (host +0) and in the second (child 1 +0).
  task automatic place_sticky_cases(message_context message);
    int          fraction_bits;
    int          per_flit;
    int          cases;
    int          flit;
    int          index;
    int          variant;
    logic [31:0] larger;
    logic [31:0] smaller;
    logic [31:0] first;
    logic [31:0] second;
    fraction_bits = message.bf16 ? 7 : 23;
    per_flit = message.bf16 ? 32 : 16;
    cases = 5 * (fraction_bits + 1);
    if (message.tree_flits(message.interior_tree) < 4 * cases)
      report_error($sformatf("message %0d is too short for the rounding cases", message.number));
    for (int position = 0; position < message.tree_flits(message.interior_tree); position++) begin
      flit = message.stream_flit(message.interior_tree, position);
      index = position % cases;
      for (int i = 0; i < per_flit; i++) begin
        variant = (i + position / cases) % 4;
        sticky_pair(fraction_bits, index / 5, index % 5, larger, smaller);
        first = variant[0] ? smaller : larger;
        second = variant[0] ? larger : smaller;
        if (message.bf16) begin
          message.child0[flit][16 * i +: 16] = first[15:0];
          message.child1[flit][16 * i +: 16] = variant[1] ? 16'd0 : second[15:0];
          message.host[flit][16 * i +: 16] = variant[1] ? second[15:0] : 16'd0;
        end else begin
          message.child0[flit][32 * i +: 32] = first;
          message.child1[flit][32 * i +: 32] = variant[1] ? 32'd0 : second;
          message.host[flit][32 * i +: 32] = variant[1] ? second : 32'd0;
        end
      end
    end
    message.compute_sums();
  endtask

  // WORKLOAD
  task automatic test_workload();
    message_context message;
    int  cycles;
    pregrant = 1;
    child_window = 256;
    parent_window = 256;
    message = new_message(2048, 0, 0, DATA_NUMERIC);
    reg_write(IRQ_ENABLE, 32'h1);
    open_session(message);
    engine_cycles(2 * credit_latency + 8);
    start_message(message);
    wait_done(20000);
    cycles = int'((done_time - start_time) / clk_period);
    $display("FIGURE allreduce_cycles %0d", cycles);
    $display("FIGURE allreduce_flits %0d", message.length);
    $display("cycles per flit %0.3f, goal 2.25", real'(cycles) / real'(message.length));
    $display("receive link busy %0d cycles, transmit port %0d, some peer without credit %0d, a parent waiting %0d",
             u_transport.receive_busy, u_transport.transmit_busy, u_transport.peers_without_credit,
             u_transport.parents_waiting);
    check_counters();
    check_events(0);
    if (!ahb_irq)
      report_error("ahb_irq low with EVENTS.DONE enabled");
    reg_write(EVENTS, 32'h1);
    fabric_cycles(4);
    if (ahb_irq)
      report_error("ahb_irq high after EVENTS.DONE was cleared");
    reg_expect(EVENTS, 32'h0, 32'hFF, "EVENTS after clearing DONE");
  endtask

  // +vectors names the vector file (fp_vectors.hex by default); +vectors2 names a second one, whose cases run
  // after the first file's in the same run.
  task automatic test_special();
    message_context message;
    string path;
    string paths[$];
    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/fp_vectors.hex";
    paths.push_back(path);
    if ($value$plusargs("vectors2=%s", path))
      paths.push_back(path);
    broadcast_delay = 2;
    foreach (paths[p]) begin
      load_vectors(paths[p]);
      for (int i = 0; i < 4; i++) begin
        message = new_message((i == 0) ? 100 : (i == 1) ? 70 : 64, i % 2, i == 1 || i == 2, DATA_SPECIAL);
        if (i < 2)
          place_vectors(message);
        place_special_copies(message);
        run_message(message, 5000);
      end
    end

    // sticky-bit rounding in every adder lane
    message = new_message(960, 0, 0, DATA_NUMERIC);
    place_sticky_cases(message);
    run_message(message, 10000);
    message = new_message(320, 1, 1, DATA_NUMERIC);
    place_sticky_cases(message);
    run_message(message, 5000);
    check_counters();
  endtask

  // SHORT CHUNKS ON TREE 1
  task automatic test_short_tree1();
    int lengths[4];
    message_context message;
    lengths = '{200, 1, 33, 700};
    child_grant_min = 1;
    child_grant_max = 32;
    for (int i = 0; i < 4; i++) begin
      message = new_message(lengths[i], i % 2, 1, DATA_NUMERIC);
      run_message(message, 10000);
    end
    check_counters();
  endtask

  // CHILDREN SHORT OF CREDIT
  localparam int QUEUE_DEPTH = 4;

  task automatic test_starve();
    message_context message;
    int waited;
    int checks;
    child_grant_min = 1;
    child_grant_max = 3;
    child_window = 5;
    broadcast_delay = 0;
    message = new_message(384, 0, $urandom_range(0, 1), DATA_NUMERIC);
    run_message(message, 40000);
    child_window = 40;
    message = new_message(256, 1, $urandom_range(0, 1), DATA_NUMERIC);
    run_message(message, 20000);
    $display("broadcast bound armed for %0d of %0d interior broadcast words", u_transport.bound_armed,
             u_transport.bound_words);

    // Forwards held for want of child credit while the last chunk's sums wait for the parent's. Both grants come
    // back together, and the held forwards must leave ahead of those sums. Three interior chunks leave the fourth
    // broadcast slot unused while a child moves from the first chunk to the second.
    child_grant_min = 32;
    child_grant_max = 32;
    child_window = 128;
    broadcast_delay = 2;
    for (int child = 0; child < 2; child++) begin
      message = new_message(192, child, 1, DATA_NUMERIC);
      u_transport.limit_grants(child, 0);
      u_transport.limit_grants(2, 64);
      open_session(message);
      start_message(message);
      waited = 0;
      while (!(u_transport.broadcast_words(message.number) == 64 && u_transport.links_idle() && u_dma.read_idle())
             && waited < 20000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 20000)
        report_error($sformatf("broadcast of message %0d not held at child %0d", message.number, child));
      engine_cycles(30);
      @(negedge clk);
      checks = u_transport.priority_checks;
      u_transport.limit_grants(child, NEVER);
      u_transport.limit_grants(2, NEVER);
      wait_done(20000);
      $display("forward priority checked at %0d sums after the release of child %0d",
               u_transport.priority_checks - checks, child);
    end

    // SUMS AFTER A LATE PARENT GRANT
    // The parent grants nothing until every operand of a one-chunk interior message is in the node, so each operand
    // queue fills with landed words and the sum FIFO stays empty. Its grant then lets a sum start in each of the next
    // QUEUE_DEPTH cycles, and with no forward or leaf send waiting those sums leave on consecutive edges.
    message = new_message(32, 0, 0, DATA_NUMERIC);
    u_transport.limit_grants(2, 0);
    open_session(message);
    start_message(message);
    waited = 0;
    while (!(u_transport.send_position[0] == 32 && u_transport.send_position[1] == 32 && u_dma.reads_accepted == 32
             && u_transport.links_idle() && u_dma.read_idle()) && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 5000)
      report_error($sformatf("operands of message %0d not all received", message.number));
    engine_cycles(40);
    @(negedge clk);
    u_transport.limit_grants(2, NEVER);
    wait_done(5000);
    for (int i = 1; i < QUEUE_DEPTH; i++)
      if (u_transport.sum_edge(message.number, i) != u_transport.sum_edge(message.number, 0) + i)
        report_error($sformatf("sum %0d left at edge %0d, %0d edges after the first, expected %0d", i,
                               u_transport.sum_edge(message.number, i),
                               u_transport.sum_edge(message.number, i) - u_transport.sum_edge(message.number, 0),
                               i));
    $display("first %0d sums after the late parent grant left at edges %0d to %0d", QUEUE_DEPTH,
             u_transport.sum_edge(message.number, 0), u_transport.sum_edge(message.number, QUEUE_DEPTH - 1));
    check_counters();
  endtask

  // HOST WRITE STALL
  // The receive link carries two flits for every flit of the message (three per interior flit, one per leaf
  // flit), so two cycles a flit is full rate. The bound allows the 2.25 of the throughput goal.
  task automatic test_dma_stall();
    message_context message;
    int first;
    int last;
    int bound;
    int gap;
    pregrant = 1;
    child_window = 256;
    parent_window = 256;
    broadcast_delay = 4;
    dma_read_gap_percent = 20;
    dma_request_ready_percent = 70;
    dma_write_stall_after = 256;
    dma_write_stall_cycles = 200;
    message = new_message(1024, 0, $urandom_range(0, 1), DATA_NUMERIC);
    run_message(message, 20000);
    gap = u_dma.write_edge(256) - u_dma.write_edge(255);
    if (gap < 200)
      report_error($sformatf("host writes paused %0d cycles, expected a stall of at least 200", gap));
    first = u_dma.write_edge(message.length - 256);
    last = u_dma.write_edge(message.length - 1);
    bound = 256 * 9 / 4;
    $display("last 256 host writes took %0d cycles after the stall, bound %0d", last - first, bound);
    if (last - first > bound)
      report_error($sformatf("rate not recovered after the stall: %0d cycles for 256 flits", last - first));
    check_counters();
  endtask

  // ENGINE RESET
  task automatic test_reset_engine();
    message_context first;
    message_context pending;
    message_context message;
    int waited;
    broadcast_delay = 2;
    reg_write(IRQ_ENABLE, 32'h80);
    first = new_message(512, 0, 1, DATA_NUMERIC);
    open_session(first);
    start_message(first);
    pending = new_message(64, 1, 0, DATA_NUMERIC);
    wait_start_taken();
    write_config(pending);
    reg_write(CONTROL, 32'h1);
    reg_expect(CONTROL, 32'h1, 32'h1, "CONTROL.START_PENDING while a message runs");
    while (u_dma.written() < 128)
      @(posedge clk);
    wait_cycle_fraction();
    fork
      pulse_engine_reset(20.0);
      begin
        #(5.0);
        reg_expect(STATUS, 32'h2, 32'h2, "STATUS.ENGINE_RESET in engine reset");
        reg_write(CONTROL, 32'h1, 1);
      end
    join
    settle();
    reg_expect(STATUS, 32'h0, 32'h3, "STATUS after the engine reset");
    reg_expect(CONTROL, 32'h0, 32'h1, "CONTROL.START_PENDING after the engine reset");
    reg_expect(CONFIG, pending.config_word(), 32'hF3, "CONFIG kept through the engine reset");
    reg_expect(LENGTH, 32'(pending.length), 32'h1F_FFFF, "LENGTH kept through the engine reset");
    reg_expect(IRQ_ENABLE, 32'h80, 32'hFF, "IRQ_ENABLE kept through the engine reset");
    reg_expect(EVENTS, 32'h80, 32'h80, "EVENTS.ABORTED");
    if (!ahb_irq)
      report_error("ahb_irq low with EVENTS.ABORTED enabled");
    wait_links_idle(2000);
    engine_cycles(100);
    check_counters();
    clear_events();
    message = new_message(96, 0, 0, DATA_NUMERIC);
    run_message(message, 5000);
    check_counters();
    check_events(0);
    reg_write(IRQ_ENABLE, 32'h0);

    // reset in each cycle of one host chunk transfer
    dma_read_latency_min = 2;
    dma_read_latency_max = 2;
    for (int offset = 0; offset < 36; offset++) begin
      dma_hold_stale = 1'(offset % 2);
      message = new_message(96, offset % 3 == 0, offset % 2, DATA_NUMERIC);
      open_session(message);
      start_message(message);
      waited = 0;
      while (u_dma.reads_accepted < 32 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      engine_cycles(offset);
      wait_cycle_fraction();
      if (u_transport.links_idle())
        u_transport.inject_now(random_flit(DATA_RAW, 0), 1'b1, {4'(message.number), 1'b0, 2'd0, 16'd0}, STALE_RX);
      pulse_engine_reset(20.0);
      wait_transport_idle(2000);
      settle();
      reg_expect(EVENTS, 32'h80, 32'h80, "EVENTS.ABORTED");
      clear_events();
      message = new_message(40, offset % 2, offset % 3 == 1, DATA_NUMERIC);
      run_message(message, 5000);
      wait_links_idle(2000);
      check_counters();
      check_events(0);
    end
    dma_hold_stale = 0;
  endtask

  // Grants from different peers arrive in any order. After an engine reset the interior parent grants for the new
  // message, the leaf parent's grant of the aborted message arrives, and then the leaf parent's grant for the new
  // message. Only the aborted message's grant is dropped and counted, and the new message sends the sum of chunk 0
  // with the interior parent's credits and completes.
  task automatic test_reset_kept_grants();
    message_context first;
    message_context message;
    int waited;
    link_latency = 2;
    credit_latency = 2;
    first = new_message(2048, 0, 0, DATA_NUMERIC);
    open_session(first);
    start_message(first);
    engine_cycles(600);

    // the peers stop granting the first message, so that no grant of it is in flight at the reset
    for (int p = 0; p < 4; p++)
      u_transport.limit_grants(p, u_transport.granted_to_engine[p]);
    waited = 0;
    while (u_transport.credit_link.size() > 0 && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    engine_cycles(4);
    wait_cycle_fraction();
    pulse_engine_reset(20.0);
    wait_links_idle(4000);
    settle();
    reg_expect(EVENTS, 32'h80, 32'h80, "EVENTS.ABORTED");
    clear_events();

    message = new_message(64, 0, 0, DATA_NUMERIC);
    @(negedge clk);
    u_transport.inject_grant(1'b0, 2'd2, 32, message.number, -1);
    engine_cycles(6);
    @(negedge clk);
    u_transport.inject_grant(1'b1, 2'd2, 32, first.number, STALE_CREDIT);
    engine_cycles(6);
    @(negedge clk);
    u_transport.inject_grant(1'b1, 2'd2, 32, message.number, -1);
    engine_cycles(8);
    open_session(message);
    for (int p = 0; p < 4; p++)
      u_transport.limit_grants(p, NEVER);
    u_transport.take_grants(2, 32);
    u_transport.take_grants(3, 32);
    start_message(message);
    wait_done(5000);
    check_counters();
    check_events(0);
  endtask

  // FABRIC RESET
  task automatic test_reset_fabric();
    message_context message;
    message_context next;
    logic [31:0] data;
    bit error;
    bit taken;
    int starts_taken;
    starts_taken = 0;
    broadcast_delay = 2;
    reg_write(IRQ_ENABLE, 32'h1);
    message = new_message(512, 0, 0, DATA_NUMERIC);
    open_session(message);
    start_message(message);
    while (u_dma.written() < 100)
      @(posedge clk);
    wait_fabric_fraction();
    fork
      pulse_fabric_reset(20.0);
      begin
        #(7.0);
        reg_expect(ID, ID_VALUE, 32'hFFFF_FFFF, "ID read in the first cycle after frst_n");
        if (ahb_address_waits == 0)
          report_error("read during frst_n taken without waiting for the reset to end");
      end
    join
    reg_expect(CONFIG, 32'h0, 32'hFFFF_FFFF, "CONFIG after frst_n");
    reg_expect(LENGTH, 32'h0, 32'hFFFF_FFFF, "LENGTH after frst_n");
    reg_expect(IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after frst_n");
    reg_expect(CONTROL, 32'h0, 32'h1, "CONTROL after frst_n");
    wait_fabric_fraction();
    fork
      pulse_fabric_reset(20.0);
      begin
        #(9.0);
        reg_write(IRQ_ENABLE, 32'h7F);
      end
    join
    reg_expect(IRQ_ENABLE, 32'h7F, 32'hFF, "IRQ_ENABLE written in the first cycle after frst_n");
    settle();
    if (!message_done)
      reg_expect(STATUS, 32'h1, 32'h3, "STATUS.BUSY after frst_n");
    clear_events();
    wait_done(10000);
    check_counters();
    check_events(0);
    reg_write(IRQ_ENABLE, 32'h0);

    // reset in each half cycle of the start write and its crossing
    for (int offset = 0; offset < 26; offset++) begin
      message = new_message(128, offset % 2, offset % 3 == 0, DATA_NUMERIC);
      open_session(message);
      write_config(message);
      message_running = 1;
      completions_target++;
      fork
        ahb_access(1, CONTROL, 32'h1, 3'd2, data, error);
        begin
          #(fclk_period * (real'(offset) + 0.1 + 0.8 * real'($urandom_range(0, 100)) / 100.0) / 2.0);
          pulse_fabric_reset(20.0);
        end
      join
      settle();
      reg_read(STATUS, data);
      taken = message_started;
      if (data[0] != taken)
        report_error($sformatf("STATUS.BUSY %0d after frst_n at half cycle %0d of the start, engine activity %0d",
                               data[0], offset, taken));
      reg_expect(CONTROL, 32'h0, 32'h1, "CONTROL.START_PENDING after frst_n");
      if (taken) begin
        wait_done(5000);
        starts_taken++;
      end else begin
        message_running = 0;
        completions_target--;
        engine_cycles(200);
      end
    end
    $display("start taken in %0d of 26 fabric resets", starts_taken);
    check_counters();

    // configuration writes while a start is pending
    message = new_message(256, 0, 1, DATA_NUMERIC);
    next = new_message(96, 1, 0, DATA_NUMERIC);
    open_session(message);
    start_message(message);
    wait_start_taken();
    write_config(next);
    @(negedge clk);
    u_dma.queue_message(next);
    completions_target++;
    reg_write(CONTROL, 32'h1);
    reg_expect(CONTROL, 32'h1, 32'h1, "CONTROL.START_PENDING while a message runs");
    reg_write(CONFIG, 32'h13, 1);
    reg_write(LENGTH, 32'h5, 1);
    reg_write(CONTROL, 32'h1, 1);
    reg_expect(CONFIG, next.config_word(), 32'hFFFF_FFFF, "CONFIG after a refused write");
    reg_expect(LENGTH, 32'(next.length), 32'hFFFF_FFFF, "LENGTH after a refused write");
    wait_done(10000);
    current = next;
    check_transmitted();
    check_counters();

    // a fabric reset just after a message is done: the registers read at once after it, or an engine reset soon
    // after it
    link_latency = 1;
    credit_latency = 1;
    for (int form = 0; form < 2; form++)
      for (int round = 0; round < 10; round++)
        status_after_fabric_reset(form, round);

    // an event counted in the first cycles after a fabric reset's release
    for (int form = 0; form < 2; form++)
      for (int offset = 0; offset < 10; offset++)
        event_after_fabric_release(form, offset);
  endtask

  // A message is done, and frst_n is asserted for 1 us from 0.1 ns after the first fclk edge that follows the
  // engine's count of the done, three clk cycles after the bench sees it. The message lengths differ so that the
  // status handshake is at a different point each round. Nothing from before the fabric reset's release may show.
  // Form 0 reads COUNT_DONE and STATUS as soon as ahb_hreadyout returns: STATUS.BUSY is 0 and COUNT_DONE is 0 or the
  // engine's count. Form 1 asserts rst_n for 20 ns a few fclk cycles after ahb_hreadyout returns: EVENTS.ABORTED
  // stays 0. In both, EVENTS.ABORTED stays 0 and no bit but DONE is set: the done was counted less than the status
  // lag before the reset, so it may set DONE after the release.
  task automatic status_after_fabric_reset(int form, int round);
    message_context message;
    logic [31:0] data;
    message = new_message(200 + 7 * round, 0, 0, DATA_NUMERIC);
    run_message(message, 5000);
    #(3.0 * clk_period);
    @(posedge fclk);
    #(0.1);
    frst_n = 0;
    #(1000.0);
    frst_n = 1;
    @(posedge fclk);
    while (!ahb_hreadyout)
      @(posedge fclk);
    if (form == 0) begin
      reg_read(COUNT_DONE, data);
      if (data != 0 && data != 32'(expected_done()))
        report_error($sformatf("COUNT_DONE reads %0d after frst_n in round %0d, expected 0 or %0d", data, round,
                               expected_done()));
      reg_read(STATUS, data);
      if (data[0])
        report_error($sformatf("STATUS.BUSY reads 1 after frst_n in round %0d", round));
    end else begin
      repeat (1 + round % 3) @(posedge fclk);
      @(posedge clk);
      #(0.1);
      pulse_engine_reset(20.0);
    end
    settle();
    reg_read(EVENTS, data);
    if (data[7:1] != 7'h0)
      report_error($sformatf("EVENTS reads 0x%02h after frst_n (form %0d) in round %0d, expected 0x00 or 0x01",
                             data[7:0], form, round));
    else
      $display("EVENTS 0x%02h after frst_n (form %0d) in round %0d", data[7:0], form, round);
    check_counters();
  endtask

  // An event is counted in the first clk cycles after a fabric reset's release, `offset` clk cycles after the first
  // clk edge at which ahb_hreadyout is 1 again. Form 0: the engine is idle, frst_n alone is asserted for 20 ns from
  // 0.1 ns after an fclk edge, and the event is a trn_rx flit (role 0) of a message that is not running
  // (STALE_RX). Form 1: both resets are asserted and rst_n is released a few ns before frst_n, as at power-up, and
  // the event is a dma_rd beat that belongs to no open request (STALE_DMA). IRQ_ENABLE is written with the event's
  // bit after the event; 150 clk cycles after the event the counter reads one more, its EVENTS bit is set and
  // ahb_irq is 1.
  task automatic event_after_fabric_release(int form, int offset);
    logic [31:0] data;
    int counter;
    counter = (form == 0) ? STALE_RX : STALE_DMA;
    settle();
    clear_events();
    @(posedge fclk);
    #(0.1);
    frst_n = 0;
    if (form == 0) begin
      #(20.0);
    end else begin
      assert_engine_reset();
      snapshot_events();
      #(17.0 - real'(offset % 4));
      rst_n = 1;
      #(3.0 + real'(offset % 4));
    end
    frst_n = 1;
    @(posedge clk);
    while (!ahb_hreadyout)
      @(posedge clk);
    repeat (offset)
      @(posedge clk);
    if (form == 0)
      u_transport.inject_now(random_flit(DATA_RAW, 0), 1'b1, {4'(next_number), 1'b0, 2'd0, 16'd0}, STALE_RX);
    else
      u_dma.inject_flit(random_flit(DATA_RAW, 0), 1'b1, {4'(next_number), 16'd0}, STALE_DMA);
    reg_write(IRQ_ENABLE, 32'h1 << (counter + 1));
    engine_cycles(150);
    reg_read(COUNT_BASE + 12'(4 * counter), data);
    if (data != 32'(expected_count[counter]))
      report_error($sformatf("COUNT_%s reads %0d after an event %0d cycles after frst_n (form %0d), expected %0d",
                             counter_name(counter), data, offset, form, expected_count[counter]));
    reg_read(EVENTS, data);
    if (data != expected_events(0))
      report_error($sformatf("EVENTS reads 0x%02h after an event %0d cycles after frst_n (form %0d), expected 0x%02h",
                             data[7:0], offset, form, expected_events(0)));
    if (!ahb_irq)
      report_error($sformatf("ahb_irq low after an event %0d cycles after frst_n (form %0d)", offset, form));
    reg_write(IRQ_ENABLE, 32'h0);
    check_counters();
  endtask

  // BOTH RESETS
  task automatic test_reset_both();
    message_context message;
    logic [31:0] data;
    bit error;
    int edges_functional;
    int edges_bypass;
    broadcast_delay = 2;
    for (int i = 0; i < 3; i++) begin
      message = new_message($urandom_range(64, 320), $urandom_range(0, 1), $urandom_range(0, 1), DATA_NUMERIC);
      open_session(message);
      start_message(message);
      engine_cycles($urandom_range(30, 400));
      wait_cycle_fraction();
      fork
        pulse_engine_reset(20.0);
        pulse_fabric_reset(20.0);
      join
      reg_expect(CONFIG, 32'h0, 32'hFFFF_FFFF, "CONFIG after both resets");
      reg_expect(IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after both resets");
      wait_links_idle(2000);
      settle();
      clear_events();
      message = new_message($urandom_range(1, 100), $urandom_range(0, 1), $urandom_range(0, 1), DATA_NUMERIC);
      run_message(message, 5000);
      check_counters();
      check_events(0);
    end

    // engine reset in each half cycle of the start write and its crossing
    for (int offset = 0; offset < 26; offset++) begin
      message = new_message(64, offset % 2, offset % 3 == 2, DATA_NUMERIC);
      open_session(message);
      write_config(message);
      message_running = 1;
      fork
        ahb_access(1, CONTROL, 32'h1, 3'd2, data, error);
        begin
          #(fclk_period * (real'(offset) + 0.1 + 0.8 * real'($urandom_range(0, 100)) / 100.0) / 2.0);
          pulse_engine_reset(20.0);
        end
        begin
          #(fclk_period * real'(offset) / 2.0 + 8.0);
          if (offset >= 6)
            reg_write(CONTROL, 32'h1, 1);
        end
      join
      settle();
      reg_expect(STATUS, 32'h0, 32'h3, "STATUS after an engine reset during the start");
      reg_expect(CONTROL, 32'h0, 32'h1, "CONTROL.START_PENDING after an engine reset during the start");
      wait_links_idle(2000);
      message = new_message(40, offset % 2, offset % 2, DATA_NUMERIC);
      run_message(message, 5000);
      wait_links_idle(2000);
      check_counters();
    end

    // reset synchronizer bypass
    engine_cycles(3);
    wait_cycle_fraction();
    fork
      pulse_engine_reset(20.0);
      pulse_fabric_reset(20.0);
    join
    edges_functional = 0;
    while (!trn_rx_tready && edges_functional < 20) begin
      @(posedge clk);
      edges_functional++;
    end
    fabric_cycles(4);
    test_mode = 1;
    engine_cycles(3);
    wait_cycle_fraction();
    fork
      pulse_engine_reset(20.0);
      pulse_fabric_reset(20.0);
    join
    edges_bypass = 0;
    while (!trn_rx_tready && edges_bypass < 20) begin
      @(posedge clk);
      edges_bypass++;
    end
    engine_cycles(3);
    test_mode = 0;
    $display("trn_rx_tready rose %0d edges after rst_n, %0d with test_mode", edges_functional, edges_bypass);
    if (edges_bypass >= edges_functional)
      report_error("test_mode did not shorten the reset release");
    settle();
    message = new_message(64, 0, 1, DATA_NUMERIC);
    run_message(message, 5000);
    check_counters();
  endtask

  // PROTOCOL ERRORS
  task automatic wait_paused(int peer);
    int waited;
    waited = 0;
    while (!(u_transport.paused(peer) && u_transport.links_idle()) && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 5000)
      report_error($sformatf("peer %0d never reached its pause", peer));
    @(negedge clk);
  endtask

  task automatic test_errors();
    message_context message;
    logic [31:0] data;
    bit error;
    bit tree;
    int chunk;
    int waited;
    logic [3:0] number;
    broadcast_delay = 400;
    message = new_message(320, 0, $urandom_range(0, 1), DATA_NUMERIC);
    tree = message.interior_tree;
    number = 4'(message.number);
    open_session(message);
    u_transport.take_grants(1, 511);
    start_message(message);
    waited = 0;
    while (!message_started && waited < 1000) begin
      @(posedge clk);
      waited++;
    end

    // credit overflow on child 1, which gets no flit before the first broadcast returns
    @(negedge clk);
    for (int i = 0; i < 15; i++)
      u_transport.inject_grant(1'(tree), 2'd1, 32, message.number, -1);
    u_transport.inject_grant(1'(tree), 2'd1, 31, message.number, -1);
    u_transport.inject_grant(1'(tree), 2'd1, 1, message.number, CREDIT_OVERFLOW);

    // a kept grant for the next message, then one for a third message number
    u_transport.inject_grant(1'(tree), 2'd0, 4, (message.number + 1) % 16, -1);
    u_transport.inject_grant(1'(tree), 2'd0, 4, (message.number + 2) % 16, STALE_CREDIT);

    // receive flits that match no slot
    u_transport.inject_flit(random_flit(DATA_RAW, 0), 1'b0, {number, 1'(tree), 2'd2, 16'(tree)}, RX_MISMATCH);
    u_transport.inject_flit(random_flit(DATA_RAW, 0), 1'b0, {number, 1'(!tree), 2'd0, 16'(!tree)}, RX_MISMATCH);
    u_transport.inject_flit(random_flit(DATA_RAW, 0), 1'b0, {number, 1'(tree), 2'd1, 16'(tree + 40)}, RX_MISMATCH);
    u_transport.inject_flit(random_flit(DATA_RAW, 0), 1'b0, {number, 1'(tree), 2'd0, 16'(!tree)}, RX_MISMATCH);
    u_transport.inject_flit(random_flit(DATA_RAW, 0), 1'b0, {4'(number + 4'd5), 1'(tree), 2'd0, 16'(tree)},
                            STALE_RX);

    // tlast set inside a chunk, and clear on its last word
    u_transport.pause(0, 37);
    wait_paused(0);
    chunk = int'(tree) + 2;
    u_transport.inject_flit(random_flit(DATA_RAW, 0), 1'b1, {number, 1'(tree), 2'd0, 16'(chunk)}, RX_MISMATCH);
    u_transport.pause(0, 63);
    wait_paused(0);
    u_transport.inject_flit(random_flit(DATA_RAW, 0), 1'b0, {number, 1'(tree), 2'd0, 16'(chunk)}, RX_MISMATCH);
    u_transport.pause(0, 64);
    wait_paused(0);
    u_transport.inject_flit(random_flit(DATA_RAW, 0), 1'b1, {number, 1'(tree), 2'd0, 16'(chunk)}, RX_MISMATCH);
    u_transport.pause(0, -1);

    // host operands with a wrong tag, a wrong tlast and an old message
    u_dma.inject_flit(random_flit(DATA_RAW, 0), 1'b0, {number, 16'd99}, DMA_MISMATCH);
    u_dma.inject_wrong_tlast();
    u_dma.inject_flit(random_flit(DATA_RAW, 0), 1'b1, {4'(number + 4'd7), 16'd0}, STALE_DMA);

    wait_done(20000);
    wait_links_idle(2000);
    check_counters();
    check_events(0);

    // interrupt enables and write-one-to-clear
    reg_write(IRQ_ENABLE, 32'h4);
    fabric_cycles(3);
    if (!ahb_irq)
      report_error("ahb_irq low with EVENTS.CREDIT_OVERFLOW set and enabled");
    reg_write(EVENTS, 32'h4);
    fabric_cycles(3);
    if (ahb_irq)
      report_error("ahb_irq high after EVENTS.CREDIT_OVERFLOW was cleared");
    reg_expect(EVENTS, expected_events(0) & ~32'h4, 32'hFF, "EVENTS after clearing CREDIT_OVERFLOW");
    reg_write(IRQ_ENABLE, 32'hFF);
    fabric_cycles(3);
    if (!ahb_irq)
      report_error("ahb_irq low with events set and every enable on");
    reg_write(EVENTS, 32'h0);
    reg_expect(EVENTS, expected_events(0) & ~32'h4, 32'hFF, "EVENTS after writing zeros");
    clear_events();
    fabric_cycles(3);
    if (ahb_irq)
      report_error("ahb_irq high with EVENTS cleared");
    reg_expect(EVENTS, 32'h0, 32'hFF, "EVENTS after clearing all");

    // a flit of the finished message and a grant that overflows a kept counter are both dropped
    @(negedge clk);
    u_transport.inject_flit(random_flit(DATA_RAW, 0), 1'b0, {number, 1'(tree), 2'd3, 16'(tree)}, STALE_RX);
    wait_links_idle(500);
    check_counters();
    check_events(0);
    reg_write(IRQ_ENABLE, 32'h0);

    // register map
    reg_expect(ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_write(12'h01C, 32'hFFFF_FFFF);
    reg_expect(12'h01C, 32'h0, 32'hFFFF_FFFF, "unmapped 0x01C");
    reg_write(12'h3F0, 32'hFFFF_FFFF);
    reg_expect(12'h3F0, 32'h0, 32'hFFFF_FFFF, "unmapped 0x3F0");
    reg_expect(12'hFFC, 32'h0, 32'hFFFF_FFFF, "unmapped 0xFFC");
    reg_write(CONFIG, 32'hFFFF_FFFF);
    reg_expect(CONFIG, 32'hF3, 32'hFFFF_FFFF, "CONFIG fields");
    reg_write(LENGTH, 32'hFFFF_FFFF);
    reg_expect(LENGTH, 32'h1F_FFFF, 32'hFFFF_FFFF, "LENGTH field");
    reg_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(IRQ_ENABLE, 32'hFF, 32'hFFFF_FFFF, "IRQ_ENABLE field");
    reg_write(IRQ_ENABLE, 32'h0);
    ahb_access(1, CONFIG, 32'h0000_0052, 3'd0, data, error);
    if (error)
      report_error("byte write of CONFIG answered ERROR");
    ahb_access(0, CONFIG, 32'h0, 3'd1, data, error);
    if (error || data != 32'h52)
      report_error($sformatf("halfword read of CONFIG gave 0x%08h", data));
    ahb_access(0, ID, 32'h0, 3'd0, data, error);
    if (error || data != ID_VALUE)
      report_error($sformatf("byte read of ID gave 0x%08h", data));
    reg_write(LENGTH, 32'h0);
    reg_write(CONTROL, 32'h1, 1);
    reg_expect(STATUS, 32'h0, 32'h3, "STATUS after a start with LENGTH 0");
    engine_cycles(100);

    // the engine still runs a clean message
    message = new_message(64, 1, 1, DATA_NUMERIC);
    run_message(message, 5000);
    check_counters();
  endtask

  // BACK-TO-BACK MESSAGES
  // Each start is written while the previous message runs, and the peers grant for it before it starts.
  task automatic queue_next(message_context next);
    @(negedge clk);
    u_transport.pregrant_next(next);
    wait_start_taken();
    write_config(next);
    @(negedge clk);
    u_dma.queue_message(next);
    completions_target++;
    reg_write(CONTROL, 32'h1);
    wait_done(10000, 1);
    current = next;
  endtask

  task automatic test_back_to_back();
    message_context message;
    int stale_number;
    int lengths[6];
    lengths = '{150, 1, 64, 97, 2, 260};
    pregrant = 1;
    child_grant_min = 8;
    child_grant_max = 32;
    parent_grant_min = 1;
    parent_grant_max = 32;
    child_window = 64;
    parent_window = 96;
    message = new_message(lengths[0], 0, 0, DATA_NUMERIC);
    open_session(message);
    start_message(message);
    for (int i = 1; i < 6; i++)
      queue_next(new_message(lengths[i], i % 2, i % 3 == 1, DATA_NUMERIC));
    wait_done(10000);
    check_counters();

    // Kept grants serve one start only. The second message is granted whole before it starts, and the third gets
    // a few credits ahead and small windows, so that it waits for each grant and would run ahead on stale ones.
    child_grant_min = 32;
    child_grant_max = 32;
    parent_grant_min = 32;
    parent_grant_max = 32;
    child_window = 128;
    parent_window = 128;
    message = new_message(64, 0, 1, DATA_NUMERIC);
    open_session(message);
    start_message(message);
    queue_next(new_message(256, 1, 1, DATA_NUMERIC));
    child_grant_min = 1;
    child_grant_max = 4;
    parent_grant_min = 1;
    parent_grant_max = 4;
    child_window = 4;
    parent_window = 4;
    queue_next(new_message(256, 0, 1, DATA_NUMERIC));
    wait_done(40000);
    check_counters();

    // A grant for another message number than its destination's kept one replaces that destination's kept grant,
    // which counts once as STALE_CREDIT. Grants of a message that never starts are kept first for all six
    // destinations. The next message's own grants then arrive ahead of its start and replace them at the four
    // destinations that they reach, and the start drops the two leaf-child ones without counting them.
    message = new_message(256, 1, 0, DATA_NUMERIC);
    stale_number = (message.number + 1) % 16;
    @(negedge clk);
    for (int tree = 0; tree < 2; tree++)
      for (int role = 0; role < 3; role++)
        u_transport.inject_grant(1'(tree), 2'(role), 32, stale_number,
                                 (tree == int'(message.interior_tree) || role == 2) ? STALE_CREDIT : -1);
    engine_cycles(20);
    @(negedge clk);
    u_transport.pregrant_next(message);
    engine_cycles(2 * credit_latency + 8);
    open_session(message);
    start_message(message);
    wait_done(40000);
    check_counters();
  endtask

  // RANDOM LATENCIES
  task automatic test_random_latency();
    message_context message;
    for (int i = 0; i < 4; i++) begin
      link_latency = $urandom_range(2, 40);
      credit_latency = $urandom_range(2, 40);
      broadcast_delay = $urandom_range(0, 30);
      child_window = $urandom_range(32, 200);
      parent_window = $urandom_range(32, 200);
      child_grant_min = $urandom_range(1, 16);
      child_grant_max = $urandom_range(child_grant_min, 32);
      parent_grant_min = $urandom_range(1, 16);
      parent_grant_max = $urandom_range(parent_grant_min, 32);
      pregrant = 1'($urandom_range(0, 1));
      dma_read_gap_percent = $urandom_range(0, 40);
      dma_request_ready_percent = $urandom_range(40, 100);
      dma_read_latency_min = $urandom_range(1, 10);
      dma_read_latency_max = dma_read_latency_min + $urandom_range(0, 20);
      dma_write_ready_percent = $urandom_range(40, 100);
      $display("message %0d: link latency %0d, credit latency %0d, windows %0d and %0d", next_number,
               link_latency, credit_latency, child_window, parent_window);
      message = new_message($urandom_range(32, 400), $urandom_range(0, 1), $urandom_range(0, 1), DATA_NUMERIC);
      run_message(message, 40000);
      wait_links_idle(4000);
    end
    check_counters();
  endtask

  initial begin
    string test;
    for (int i = 0; i < COUNTERS; i++)
      count_snapshot[i] = 0;
    clear_expected_counts();
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($test$plusargs("canonical_nan"))
      canonical_nan = 1;
    if ($value$plusargs("latency=%d", link_latency))
      credit_latency = link_latency;
    void'($value$plusargs("broadcast_delay=%d", broadcast_delay));
    $display("test %s, clk period %0.3f ns", test, clk_period);
    // Both resets fall after time zero, so that their asynchronous assertion acts on a random initial state.
    #(0.1);
    rst_n = 0;
    frst_n = 0;
    #(24.2);
    rst_n = 1;
    frst_n = 1;
    engine_cycles(4);
    fabric_cycles(4);
    case (test)
      "workload": test_workload();
      "special": test_special();
      "short_tree1": test_short_tree1();
      "starve": test_starve();
      "dma_stall": test_dma_stall();
      "reset_engine": test_reset_engine();
      "reset_fabric": test_reset_fabric();
      "reset_both": test_reset_both();
      "reset_kept_grants": test_reset_kept_grants();
      "errors": test_errors();
      "back_to_back": test_back_to_back();
      "random_latency": test_random_latency();
      default: report_error($sformatf("unknown test %s", test));
    endcase
    finish_bench();
  end

endmodule
