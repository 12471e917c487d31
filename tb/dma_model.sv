// Host DMA engine: answers host chunk requests in order and checks every result flit written back.
`timescale 1ns/1ps
module dma_model (
  input  logic         clk,
  input  logic         dma_rd_req_valid,
  output logic         dma_rd_req_ready,
  input  logic [19:0]  dma_rd_req_tag,
  output logic         dma_rd_tvalid,
  input  logic         dma_rd_tready,
  output logic [511:0] dma_rd_tdata,
  output logic         dma_rd_tlast,
  output logic [19:0]  dma_rd_tuser,
  input  logic         dma_wr_tvalid,
  output logic         dma_wr_tready,
  input  logic [511:0] dma_wr_tdata,
  input  logic         dma_wr_tlast,
  input  logic [19:0]  dma_wr_tuser
);
  import allreduce_bench_pkg::*;

  typedef struct {
    message_context message;
    int             chunk;
    int             epoch;
    int             session;
    int             ready_edge;
    int             word;
  } request_t;

  typedef struct {
    flit_t       data;
    logic        last;
    logic [19:0] user;
    int          counter;
  } injection_t;

  request_t   requests[$];
  injection_t injections[$];

  // READ OFFER
  bit offer_injected = 0;
  int offer_counter = -1;
  int request_epoch_seen = -1;

  // SESSION
  int             seen_session = 0;
  message_context message = null;
  message_context queued = null;
  int             next_request[2];
  int             next_write[2];
  int             write_chunk = -1;
  int             write_word = 0;
  int             chunks_written = 0;
  int             flits_written = 0;
  int             reads_accepted = 0;
  bit             wrong_tlast_pending = 0;
  int             write_edges[$];

  // WRITE STALL
  int  stall_left = 0;
  bit  stall_done = 0;

  // WRITE HOLD
  bit          held = 0;
  int          held_epoch = 0;
  flit_t       held_data;
  logic        held_last;
  logic [19:0] held_user;

  int edge_count = 0;

  initial begin
    dma_rd_req_ready = 0;
    dma_rd_tvalid = 0;
    dma_rd_tdata = '0;
    dma_rd_tlast = 0;
    dma_rd_tuser = '0;
    dma_wr_tready = 0;
    next_request[0] = 0;
    next_request[1] = 1;
    next_write[0] = 0;
    next_write[1] = 1;
    held_data = '0;
    held_last = 0;
    held_user = '0;
  end

  // TEST INTERFACE
  function automatic void inject_flit(flit_t data, logic last, logic [19:0] user, int counter);
    injections.push_back('{data: data, last: last, user: user, counter: counter});
  endfunction

  // A flit with the tag of the oldest open request and tlast disagreeing with its word number.
  function automatic void inject_wrong_tlast();
    wrong_tlast_pending = 1;
  endfunction

  // The next message starts as soon as this one is done, as a pending start does.
  function automatic void queue_message(message_context next);
    queued = next;
    if (message_done)
      switch_to_queued();
  endfunction

  function automatic void switch_to_queued();
    active = queued;
    queued = null;
    session++;
    message_running = 1;
    message_started = 0;
    message_done = 0;
    open_session();
  endfunction

  function automatic bit read_idle();
    return requests.size() == 0 && injections.size() == 0 && !dma_rd_tvalid;
  endfunction

  function automatic int written();
    return flits_written;
  endfunction

  function automatic int write_edge(int index);
    return write_edges[index];
  endfunction

  function automatic void open_session();
    seen_session = session;
    message = active;
    next_request[0] = 0;
    next_request[1] = 1;
    next_write[0] = 0;
    next_write[1] = 1;
    write_chunk = -1;
    write_word = 0;
    chunks_written = 0;
    flits_written = 0;
    write_edges.delete();
    stall_left = 0;
    stall_done = 0;
    reads_accepted = 0;
  endfunction

  // REQUESTS
  task automatic accept_request();
    int number;
    int chunk;
    int tree;
    number = int'(dma_rd_req_tag[19:16]);
    chunk = int'(dma_rd_req_tag[15:0]);
    last_activity_edge = edge_count;
    if (message == null || number != message.number || !message_running) begin
      report_error($sformatf("host read request for message %0d chunk %0d while message %0d runs", number, chunk,
                             (message == null || !message_running) ? -1 : message.number));
      return;
    end
    message_started = 1;
    request_epoch_seen = engine_epoch;
    tree = chunk % 2;
    if (chunk != next_request[tree] || chunk >= message.chunks) begin
      report_error($sformatf("host read request for chunk %0d, expected chunk %0d of tree %0d", chunk,
                             next_request[tree], tree));
      return;
    end
    next_request[tree] += 2;
    requests.push_back('{message: message, chunk: chunk, epoch: engine_epoch, session: session,
                         ready_edge: edge_count + $urandom_range(dma_read_latency_min, dma_read_latency_max),
                         word: 0});
  endtask

  // HOST OPERANDS
  task automatic accept_read();
    bit stale;
    last_activity_edge = edge_count;
    host_read_edge = edge_count;
    if (offer_injected) begin
      if (offer_counter >= 0)
        expected_count[offer_counter]++;
      return;
    end
    stale = requests[0].epoch != engine_epoch || requests[0].session != session || !message_running;
    if (stale)
      expected_count[STALE_DMA]++;
    else
      reads_accepted++;
    requests[0].word++;
    if (requests[0].word == requests[0].message.chunk_flits(requests[0].chunk))
      void'(requests.pop_front());
  endtask

  task automatic offer_next();
    int flit;
    bit stale;
    if (injections.size() > 0) begin
      injection_t item;
      item = injections.pop_front();
      offer_injected = 1;
      offer_counter = item.counter;
      dma_rd_tvalid <= 1;
      dma_rd_tdata <= item.data;
      dma_rd_tlast <= item.last;
      dma_rd_tuser <= item.user;
      return;
    end
    offer_injected = 0;
    if (wrong_tlast_pending && requests.size() > 0 && requests[0].epoch == engine_epoch &&
        requests[0].ready_edge <= edge_count) begin
      flit = requests[0].chunk * CHUNK_FLITS + requests[0].word;
      wrong_tlast_pending = 0;
      offer_injected = 1;
      offer_counter = DMA_MISMATCH;
      dma_rd_tvalid <= 1;
      dma_rd_tdata <= ~requests[0].message.host[flit];
      dma_rd_tlast <= requests[0].word != requests[0].message.chunk_flits(requests[0].chunk) - 1;
      dma_rd_tuser <= {4'(requests[0].message.number), 16'(requests[0].chunk)};
      return;
    end
    if (requests.size() == 0 || requests[0].ready_edge > edge_count || $urandom_range(1, 100) <= dma_read_gap_percent)
    begin
      dma_rd_tvalid <= 0;
      return;
    end
    stale = requests[0].epoch != engine_epoch;
    if (stale && dma_hold_stale && request_epoch_seen != engine_epoch) begin
      dma_rd_tvalid <= 0;
      return;
    end
    flit = requests[0].chunk * CHUNK_FLITS + requests[0].word;
    dma_rd_tvalid <= 1;
    dma_rd_tdata <= requests[0].message.host[flit];
    dma_rd_tlast <= requests[0].word == requests[0].message.chunk_flits(requests[0].chunk) - 1;
    dma_rd_tuser <= {4'(requests[0].message.number), 16'(requests[0].chunk)};
  endtask

  // RESULTS
  task automatic check_write();
    int number;
    int chunk;
    int tree;
    int flit;
    number = int'(dma_wr_tuser[19:16]);
    chunk = int'(dma_wr_tuser[15:0]);
    last_activity_edge = edge_count;
    if (message == null || number != message.number || message_done) begin
      report_error($sformatf("host write of message %0d chunk %0d while message %0d runs", number, chunk,
                             (message == null || message_done) ? -1 : message.number));
      return;
    end
    if (write_chunk < 0) begin
      tree = chunk % 2;
      if (chunk != next_write[tree] || chunk >= message.chunks) begin
        report_error($sformatf("host write starts chunk %0d, expected chunk %0d of tree %0d", chunk,
                               next_write[tree], tree));
        return;
      end
      write_chunk = chunk;
      write_word = 0;
    end else if (chunk != write_chunk) begin
      report_error($sformatf("host write of chunk %0d inside chunk %0d at word %0d", chunk, write_chunk, write_word));
      return;
    end
    flit = chunk * CHUNK_FLITS + write_word;
    if (dma_wr_tdata !== message.broadcast[flit])
      report_data_error($sformatf("host write of chunk %0d word %0d", chunk, write_word), dma_wr_tdata,
                        message.broadcast[flit], message.bf16);
    if (dma_wr_tlast != (write_word == message.chunk_flits(chunk) - 1))
      report_error($sformatf("host write of chunk %0d word %0d has tlast %0d", chunk, write_word, dma_wr_tlast));
    write_edges.push_back(edge_count);
    flits_written++;
    write_word++;
    if (write_word == message.chunk_flits(chunk)) begin
      next_write[chunk % 2] += 2;
      write_chunk = -1;
      chunks_written++;
      if (chunks_written == message.chunks)
        finish_message();
    end
  endtask

  task automatic finish_message();
    message_done = 1;
    message_running = 0;
    messages_completed++;
    done_time = $realtime;
    if (queued != null)
      switch_to_queued();
  endtask

  task automatic check_hold();
    if (!held || held_epoch != engine_epoch)
      return;
    if (!dma_wr_tvalid)
      report_error("host write flit withdrawn before its transfer");
    else if (dma_wr_tdata !== held_data || dma_wr_tlast != held_last || dma_wr_tuser != held_user)
      report_error("host write flit changed before its transfer");
  endtask

  // EDGE
  always @(posedge clk) begin
    edge_count++;
    if (seen_session != session)
      open_session();

    // handshakes completed at this edge
    check_hold();
    held = 0;
    if (dma_rd_req_valid && dma_rd_req_ready)
      accept_request();
    if (dma_rd_tvalid && dma_rd_tready)
      accept_read();
    if (dma_wr_tvalid && dma_wr_tready)
      check_write();
    else if (dma_wr_tvalid) begin
      held = 1;
      held_epoch = engine_epoch;
      held_data = dma_wr_tdata;
      held_last = dma_wr_tlast;
      held_user = dma_wr_tuser;
    end

    // drive the next cycle
    if (!dma_rd_tvalid || dma_rd_tready)
      offer_next();
    dma_rd_req_ready <= $urandom_range(1, 100) <= dma_request_ready_percent;
    if (!stall_done && dma_write_stall_after >= 0 && flits_written >= dma_write_stall_after) begin
      stall_done = 1;
      stall_left = dma_write_stall_cycles;
    end
    if (stall_left > 0) begin
      stall_left--;
      dma_wr_tready <= 0;
    end else begin
      dma_wr_tready <= $urandom_range(1, 100) <= dma_write_ready_percent;
    end
  end

endmodule
