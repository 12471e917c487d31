// Transport peers of both trees with their common receive link, and the checks of the transmit port and our grants.
`timescale 1ns/1ps
module transport_peers (
  input  logic         clk,
  output logic         trn_rx_tvalid,
  input  logic         trn_rx_tready,
  output logic [511:0] trn_rx_tdata,
  output logic         trn_rx_tlast,
  output logic [22:0]  trn_rx_tuser,
  input  logic         trn_rx_credit_valid,
  input  logic         trn_rx_credit_tree,
  input  logic [1:0]   trn_rx_credit_role,
  input  logic [5:0]   trn_rx_credit_count,
  input  logic [3:0]   trn_rx_credit_message,
  input  logic         trn_tx_tvalid,
  input  logic [511:0] trn_tx_tdata,
  input  logic         trn_tx_tlast,
  input  logic [22:0]  trn_tx_tuser,
  output logic         trn_tx_credit_valid,
  output logic         trn_tx_credit_tree,
  output logic [1:0]   trn_tx_credit_role,
  output logic [5:0]   trn_tx_credit_count,
  output logic [3:0]   trn_tx_credit_message
);
  import allreduce_bench_pkg::*;

  // Peers are 0 child 0, 1 child 1, 2 parent of the interior tree, 3 parent of the leaf tree.
  localparam int PEERS = 4;

  typedef struct {
    flit_t       data;
    logic        last;
    logic [22:0] user;
    int          arrival;
    int          epoch;
    int          session;
    int          peer;       // -1 for an injected flit
    int          counter;    // counter that an injected flit raises, -1 for none
  } link_flit_t;

  typedef struct {
    logic       tree;
    logic [1:0] role;
    int         count;
    int         message;
    int         due;
    int         counter;     // counter that an injected grant raises, -1 for none
  } credit_grant_t;

  typedef struct {
    int peer;
    int value;       // credits, or the chunk of a flit
    int session;
    int due;
  } peer_event_t;

  // LINKS
  link_flit_t    link[$];
  link_flit_t    injections[$];
  credit_grant_t credit_link[$];
  credit_grant_t credit_driven;
  peer_event_t   grant_arrivals[$];
  peer_event_t   flit_arrivals[$];

  // SESSION
  int             seen_session = 0;
  int             seen_epoch = 0;
  message_context message = null;
  transmit_record records[16];
  int             previous_number = -1;
  int             stream_length[PEERS];
  int             stream_chunks[PEERS];
  int             send_position[PEERS];
  int             send_credits[PEERS];
  int             grant_position[PEERS];
  int             granted_to_engine[PEERS];
  int             received_by_peer[PEERS];
  int             next_grant_size[PEERS];
  int             broadcast_ready[];
  int             contribution_words[];
  int             round_robin = 0;
  int             pause_at[PEERS];
  int             grant_limit[PEERS];   // total credits a peer may grant, NEVER for no limit

  // PREGRANTS FOR THE NEXT MESSAGE
  message_context pregranted_message = null;
  int             pregranted[PEERS];

  // ENGINE CREDITS
  // Grants the engine accepted, by message number and counter (tree * 3 + destination), since the last engine reset.
  int credit_accepted[16][6];

  int edge_count = 0;

  // LINK USE
  int receive_busy = 0;
  int transmit_busy = 0;
  int peers_without_credit = 0;
  int parents_waiting = 0;
  int bound_words = 0;
  int bound_armed = 0;
  int receive_edge = -1000;
  int priority_checks = 0;

  initial begin
    trn_rx_tvalid = 0;
    trn_rx_tdata = '0;
    trn_rx_tlast = 0;
    trn_rx_tuser = '0;
    trn_tx_credit_valid = 0;
    trn_tx_credit_tree = 0;
    trn_tx_credit_role = 0;
    trn_tx_credit_count = 0;
    trn_tx_credit_message = 0;
    credit_driven = '{tree: 0, role: 0, count: 0, message: 0, due: 0, counter: -1};
    for (int m = 0; m < 16; m++) begin
      records[m] = null;
      for (int d = 0; d < 6; d++)
        credit_accepted[m][d] = 0;
    end
    for (int p = 0; p < PEERS; p++) begin
      stream_length[p] = 0;
      stream_chunks[p] = 0;
      send_position[p] = 0;
      send_credits[p] = 0;
      grant_position[p] = 0;
      granted_to_engine[p] = 0;
      received_by_peer[p] = 0;
      next_grant_size[p] = 0;
      pregranted[p] = 0;
      pause_at[p] = -1;
      grant_limit[p] = NEVER;
    end
  end

  // PEERS
  function automatic bit peer_tree(int peer);
    return (peer == 3) ? !message.interior_tree : message.interior_tree;
  endfunction

  function automatic int peer_role(int peer);
    return (peer == 0) ? 0 : (peer == 1) ? 1 : 3;
  endfunction

  function automatic int destination(int peer);
    return (peer < 2) ? peer : 2;
  endfunction

  function automatic int credit_index(logic tree, int role);
    return 3 * int'(tree) + role;
  endfunction

  function automatic int pick_grant_size(int peer);
    if (peer < 2)
      return $urandom_range(child_grant_min, child_grant_max);
    return $urandom_range(parent_grant_min, parent_grant_max);
  endfunction

  function automatic int window(int peer);
    return (peer < 2) ? child_window : parent_window;
  endfunction

  // TEST INTERFACE
  // Flits and grants that a correct peer never sends, with the counter that they must raise.
  function automatic void inject_flit(flit_t data, logic last, logic [22:0] user, int counter);
    link_flit_t item;
    item = '{data: data, last: last, user: user, arrival: 0, epoch: engine_epoch, session: session, peer: -1,
             counter: counter};
    injections.push_back(item);
  endfunction

  // Straight onto the link, so that it waits at the port when the engine is in reset.
  function automatic void inject_now(flit_t data, logic last, logic [22:0] user, int counter);
    link_flit_t item;
    item = '{data: data, last: last, user: user, arrival: edge_count + 1, epoch: engine_epoch, session: session,
             peer: -1, counter: counter};
    link.push_back(item);
  endfunction

  function automatic void inject_grant(logic tree, logic [1:0] role, int count, int number, int counter);
    credit_grant_t grant;
    grant = '{tree: tree, role: role, count: count, message: number, due: edge_count + 1, counter: counter};
    credit_link.push_back(grant);
  endfunction

  // Peer grants of the next message, sent before its start while the running message goes on.
  function automatic void pregrant_next(message_context next);
    int   total;
    int   size;
    logic tree;
    pregranted_message = next;
    for (int p = 0; p < PEERS; p++) begin
      tree = (p == 3) ? !next.interior_tree : next.interior_tree;
      total = next.tree_flits(tree);
      pregranted[p] = 0;
      while (pregranted[p] < total && pregranted[p] < window(p)) begin
        size = pick_grant_size(p);
        if (size > total - pregranted[p])
          size = total - pregranted[p];
        credit_link.push_back('{tree: tree, role: 2'(destination(p)), count: size, message: next.number,
                                due: edge_count + credit_latency, counter: -1});
        pregranted[p] += size;
      end
    end
  endfunction

  // Holds a peer before it sends the flit at this position of its stream, -1 to release it.
  function automatic void pause(int peer, int position);
    pause_at[peer] = position;
  endfunction

  // Caps the credits that a peer grants for the running message. NEVER lifts the cap.
  function automatic void limit_grants(int peer, int total);
    grant_limit[peer] = total;
  endfunction

  function automatic int sum_edge(int number, int index);
    if (records[number] == null || index >= records[number].sum_appear.size())
      return NEVER;
    return records[number].sum_appear[index];
  endfunction

  function automatic int broadcast_words(int number);
    return (records[number] == null) ? 0 : records[number].broadcast_accept.size();
  endfunction

  function automatic bit paused(int peer);
    return pause_at[peer] >= 0 && send_position[peer] == pause_at[peer];
  endfunction

  function automatic bit record_complete(int number);
    return records[number] != null && records[number].complete();
  endfunction

  // Counts the grants of one peer as its own, so that it sends no more of them.
  function automatic void take_grants(int peer, int count);
    granted_to_engine[peer] += count;
  endfunction

  function automatic bit links_idle();
    return link.size() == 0 && injections.size() == 0 && credit_link.size() == 0 && !trn_rx_tvalid;
  endfunction

  function automatic bit transmit_complete();
    if (message == null || records[message.number] == null)
      return 0;
    return records[message.number].complete();
  endfunction

  // Called once the message is done and every peer has its flits.
  function automatic void check_complete();
    transmit_record record;
    if (message == null)
      return;
    record = records[message.number];
    for (int p = 0; p < PEERS; p++) begin
      if (grant_position[p] != stream_chunks[p])
        report_error($sformatf("peer %0d was granted %0d of %0d chunks of message %0d", p, grant_position[p],
                               stream_chunks[p], message.number));
      if (record.position[p] != stream_length[p])
        report_error($sformatf("peer %0d received %0d of %0d flits of message %0d", p, record.position[p],
                               stream_length[p], message.number));
      if (send_position[p] != stream_length[p])
        report_error($sformatf("peer %0d sent %0d of %0d flits of message %0d", p, send_position[p],
                               stream_length[p], message.number));
    end
  endfunction

  // SESSION START
  task automatic open_session();
    transmit_record record;
    seen_session = session;
    if (message != null)
      previous_number = message.number;
    message = active;
    for (int m = 0; m < 16; m++)
      if (m != message.number && m != previous_number) begin
        records[m] = null;
        for (int d = 0; d < 6; d++)
          credit_accepted[m][d] = 0;
      end
    record = new(message);
    records[message.number] = record;
    for (int c = 0; c < 2; c++)
      repeat (credit_accepted[message.number][credit_index(message.interior_tree, c)])
        record.credit_edge[c].push_back(edge_count);
    for (int p = 0; p < PEERS; p++) begin
      stream_length[p] = message.tree_flits(peer_tree(p));
      stream_chunks[p] = message.tree_chunks(peer_tree(p));
      send_position[p] = 0;
      send_credits[p] = 0;
      grant_position[p] = 0;
      received_by_peer[p] = 0;
      granted_to_engine[p] = (pregranted_message == message) ? pregranted[p] : 0;
      next_grant_size[p] = pick_grant_size(p);
    end
    pregranted_message = null;
    broadcast_ready = new[message.chunks];
    contribution_words = new[message.chunks];
    foreach (broadcast_ready[c]) begin
      broadcast_ready[c] = NEVER;
      contribution_words[c] = 0;
    end
  endtask

  // RECEIVE LINK
  task automatic accept_receive();
    link_flit_t item;
    transmit_record record;
    bit stale;
    item = link.pop_front();
    last_activity_edge = edge_count;
    if (item.counter >= 0) begin
      expected_count[item.counter]++;
      return;
    end
    stale = item.epoch != engine_epoch || item.session != session || !message_running;
    if (stale) begin
      expected_count[STALE_RX]++;
      return;
    end
    if (item.peer == 2) begin
      record = records[message.number];
      record.broadcast_accept.push_back(edge_count);
      record.broadcast_grants.push_back(credit_accepted[message.number][credit_index(message.interior_tree, 0)]);
    end
  endtask

  // OUR GRANTS
  task automatic check_engine_grant();
    int peer;
    int chunk;
    int expected;
    peer = -1;
    if (message == null || int'(trn_rx_credit_message) != message.number || !message_running) begin
      report_error($sformatf("grant for message %0d while the running message is %0d", trn_rx_credit_message,
                             (message == null || !message_running) ? -1 : message.number));
      return;
    end
    if (trn_rx_credit_role == 2'd3)
      peer = (trn_rx_credit_tree == message.interior_tree) ? 2 : 3;
    else if (trn_rx_credit_role != 2'd2 && trn_rx_credit_tree == message.interior_tree)
      peer = int'(trn_rx_credit_role);
    if (peer < 0) begin
      report_error($sformatf("grant to role %0d of tree %0d, which has no such peer", trn_rx_credit_role,
                             trn_rx_credit_tree));
      return;
    end
    message_started = 1;
    last_activity_edge = edge_count;
    if (grant_position[peer] >= stream_chunks[peer]) begin
      report_error($sformatf("grant of %0d to peer %0d beyond its %0d chunks", trn_rx_credit_count, peer,
                             stream_chunks[peer]));
      return;
    end
    chunk = int'(peer_tree(peer)) + 2 * grant_position[peer];
    expected = message.chunk_flits(chunk);
    if (int'(trn_rx_credit_count) != expected)
      report_error($sformatf("grant of %0d to peer %0d for chunk %0d of %0d flits", trn_rx_credit_count, peer,
                             chunk, expected));
    grant_position[peer]++;
    grant_arrivals.push_back('{peer: peer, value: int'(trn_rx_credit_count), session: session,
                               due: edge_count + credit_latency});
  endtask

  // GRANTS TO THE ENGINE
  task automatic account_driven_grant();
    int index;
    if (!trn_rx_tready)
      return;
    index = credit_index(credit_driven.tree, int'(credit_driven.role));
    if (credit_driven.counter >= 0) begin
      expected_count[credit_driven.counter]++;
      return;
    end
    credit_accepted[credit_driven.message][index] += credit_driven.count;
    if (records[credit_driven.message] != null && credit_driven.role < 2
        && credit_driven.tree == records[credit_driven.message].message.interior_tree)
      repeat (credit_driven.count)
        records[credit_driven.message].credit_edge[credit_driven.role[0]].push_back(edge_count);
  endtask

  // TRANSMIT PORT
  task automatic check_transmit();
    transmit_record record;
    message_context sent;
    int    number;
    int    dest;
    int    peer;
    int    position;
    int    flit;
    int    chunk;
    int    word;
    int    credit;
    logic  tree;
    flit_t expected;
    number = int'(trn_tx_tuser[22:19]);
    dest = int'(trn_tx_tuser[17:16]);
    tree = trn_tx_tuser[18];
    chunk = int'(trn_tx_tuser[15:0]);
    record = records[number];
    last_activity_edge = edge_count;
    if (record == null) begin
      report_error($sformatf("flit of message %0d chunk %0d to destination %0d, which is not running", number,
                             chunk, dest));
      return;
    end
    sent = record.message;
    peer = -1;
    if (dest == 2)
      peer = (tree == sent.interior_tree) ? 2 : 3;
    else if (dest < 2 && tree == sent.interior_tree)
      peer = dest;
    if (peer < 0) begin
      report_error($sformatf("flit to destination %0d of tree %0d, which has no such peer", dest, tree));
      return;
    end
    position = record.position[peer];
    if (position >= record.stream_length(peer)) begin
      report_error($sformatf("flit to peer %0d beyond its %0d flits", peer, record.stream_length(peer)));
      return;
    end
    flit = sent.stream_flit(tree, position);
    word = flit % CHUNK_FLITS;
    if (chunk != flit / CHUNK_FLITS) begin
      report_error($sformatf("peer %0d got chunk %0d, expected chunk %0d word %0d", peer, chunk,
                             flit / CHUNK_FLITS, word));
      return;
    end
    if (trn_tx_tlast != (word == sent.chunk_flits(chunk) - 1))
      report_error($sformatf("peer %0d chunk %0d word %0d has tlast %0d", peer, chunk, word, trn_tx_tlast));
    expected = (peer < 2) ? sent.broadcast[flit] : (peer == 2) ? sent.sum[flit] : sent.host[flit];
    if (trn_tx_tdata !== expected)
      report_data_error($sformatf("peer %0d chunk %0d word %0d", peer, chunk, word), trn_tx_tdata, expected,
                        sent.bf16);
    if (peer == 2)
      check_forward_priority(record);
    record.sent[peer]++;
    credit = credit_accepted[number][credit_index(tree, dest)];
    if (record.sent[peer] > credit)
      report_error($sformatf("flit %0d to peer %0d beyond its %0d credits", record.sent[peer], peer, credit));
    record.position[peer]++;
    if (peer == 0)
      record.forward_appear[position] = edge_count - 1;
    if (peer == 2)
      record.sum_appear.push_back(edge_count - 1);
    if (sent == message)
      flit_arrivals.push_back('{peer: peer, value: chunk, session: session, due: edge_count + link_latency});
  endtask

  // BROADCAST BOUND
  // A broadcast word of the interior tree reaches child 0 within nine edges when child 0 had credit for it at
  // acceptance and the word before it had left by the seventh edge.
  task automatic check_broadcast_bound(transmit_record record);
    int j;
    int k;
    bit armed;
    while (record.bound_checked < record.broadcast_accept.size()) begin
      j = record.bound_checked;
      k = record.broadcast_accept[j];
      if (edge_count - 1 < k + 9)
        return;
      armed = record.broadcast_grants[j] > j && (j == 0 || record.forward_appear[j - 1] <= k + 7);
      bound_words++;
      if (armed)
        bound_armed++;
      if (armed && record.forward_appear[j] > k + 9)
        report_error($sformatf("broadcast word %0d accepted at edge %0d had not reached child 0 by edge %0d", j, k,
                               k + 9));
      record.bound_checked++;
    end
  endtask

  // FORWARD PRIORITY
  // Broadcast forwards go ahead of sums. A sum may still pass a forward whose word or credit came in the last
  // SETTLED edges, or while receive and host operand writes may hold the forward's bank, so those are not checked.
  localparam int SETTLED = 24;

  task automatic check_forward_priority(transmit_record record);
    int appear;
    int word;
    appear = edge_count - 1;
    if (receive_edge > appear - SETTLED || host_read_edge > appear - SETTLED)
      return;
    priority_checks++;
    for (int c = 0; c < 2; c++) begin
      word = record.position[c];
      if (word >= record.broadcast_accept.size() || word >= record.credit_edge[c].size())
        continue;
      if (record.broadcast_accept[word] > appear - SETTLED || record.credit_edge[c][word] > appear - SETTLED)
        continue;
      report_error($sformatf("sum left at edge %0d ahead of forward word %0d to child %0d (received %0d, credited %0d)",
                             appear, word, c, record.broadcast_accept[word], record.credit_edge[c][word]));
    end
  endtask

  // PEER ACTIVITY
  task automatic deliver_to_peers();
    while (grant_arrivals.size() > 0 && grant_arrivals[0].due <= edge_count) begin
      if (grant_arrivals[0].session == session)
        send_credits[grant_arrivals[0].peer] += grant_arrivals[0].value;
      void'(grant_arrivals.pop_front());
    end
    while (flit_arrivals.size() > 0 && flit_arrivals[0].due <= edge_count) begin
      if (flit_arrivals[0].session == session) begin
        int peer;
        int chunk;
        peer = flit_arrivals[0].peer;
        chunk = flit_arrivals[0].value;
        received_by_peer[peer]++;
        if (peer >= 2) begin
          contribution_words[chunk]++;
          if (contribution_words[chunk] == message.chunk_flits(chunk))
            broadcast_ready[chunk] = edge_count + broadcast_delay;
        end
      end
      void'(flit_arrivals.pop_front());
    end
  endtask

  task automatic grant_to_engine();
    int size;
    int outstanding;
    if (message == null || !(pregrant || message_started))
      return;
    for (int p = 0; p < PEERS; p++) begin
      if (granted_to_engine[p] >= stream_length[p] || granted_to_engine[p] >= grant_limit[p])
        continue;
      size = next_grant_size[p];
      if (size > stream_length[p] - granted_to_engine[p])
        size = stream_length[p] - granted_to_engine[p];
      if (size > grant_limit[p] - granted_to_engine[p])
        size = grant_limit[p] - granted_to_engine[p];
      outstanding = granted_to_engine[p] - received_by_peer[p];
      if (outstanding + size > window(p))
        continue;
      credit_link.push_back('{tree: peer_tree(p), role: 2'(destination(p)), count: size, message: message.number,
                              due: edge_count + credit_latency, counter: -1});
      granted_to_engine[p] += size;
      next_grant_size[p] = pick_grant_size(p);
    end
  endtask

  function automatic link_flit_t peer_flit(int peer);
    link_flit_t item;
    int         flit;
    int         chunk;
    logic       tree;
    tree = peer_tree(peer);
    flit = message.stream_flit(tree, send_position[peer]);
    chunk = flit / CHUNK_FLITS;
    item.data = (peer == 0) ? message.child0[flit] : (peer == 1) ? message.child1[flit] : message.broadcast[flit];
    item.last = (flit % CHUNK_FLITS) == message.chunk_flits(chunk) - 1;
    item.user = {4'(message.number), tree, 2'(peer_role(peer)), 16'(chunk)};
    item.arrival = edge_count + link_latency;
    item.epoch = engine_epoch;
    item.session = session;
    item.peer = peer;
    item.counter = -1;
    return item;
  endfunction

  // Cycles in which a peer could not send for want of credit, or a parent waited for our contribution.
  task automatic count_link_use();
    int chunk;
    for (int p = 0; p < PEERS; p++)
      if (send_position[p] < stream_length[p] && send_credits[p] == 0) begin
        peers_without_credit++;
        break;
      end
    for (int p = 2; p < PEERS; p++) begin
      if (send_position[p] >= stream_length[p] || send_credits[p] == 0)
        continue;
      chunk = message.stream_flit(peer_tree(p), send_position[p]) / CHUNK_FLITS;
      if (broadcast_ready[chunk] > edge_count) begin
        parents_waiting++;
        break;
      end
    end
  endtask

  task automatic send_to_link();
    int  peer;
    int  chunk;
    link_flit_t item;
    if (injections.size() > 0) begin
      item = injections.pop_front();
      item.arrival = edge_count + link_latency;
      link.push_back(item);
      return;
    end
    if (message == null)
      return;
    for (int i = 0; i < PEERS; i++) begin
      peer = (round_robin + i) % PEERS;
      if (send_position[peer] >= stream_length[peer] || send_credits[peer] == 0)
        continue;
      if (send_position[peer] == pause_at[peer])
        continue;
      if (peer >= 2) begin
        chunk = message.stream_flit(peer_tree(peer), send_position[peer]) / CHUNK_FLITS;
        if (broadcast_ready[chunk] > edge_count)
          continue;
      end
      link.push_back(peer_flit(peer));
      send_position[peer]++;
      send_credits[peer]--;
      round_robin = (peer + 1) % PEERS;
      return;
    end
  endtask

  // EDGE
  always @(posedge clk) begin
    edge_count++;
    if (seen_epoch != engine_epoch) begin
      seen_epoch = engine_epoch;
      for (int m = 0; m < 16; m++) begin
        records[m] = null;
        for (int d = 0; d < 6; d++)
          credit_accepted[m][d] = 0;
      end
    end
    if (seen_session != session)
      open_session();

    // handshakes completed at this edge
    if (trn_tx_credit_valid)
      account_driven_grant();
    if (trn_rx_tvalid && trn_rx_tready) begin
      receive_busy++;
      receive_edge = edge_count;
      accept_receive();
    end
    if (trn_rx_credit_valid)
      check_engine_grant();
    if (trn_tx_tvalid) begin
      transmit_busy++;
      check_transmit();
    end
    for (int m = 0; m < 16; m++)
      if (records[m] != null)
        check_broadcast_bound(records[m]);

    // peers
    deliver_to_peers();
    grant_to_engine();
    if (message != null && message_running)
      count_link_use();
    send_to_link();

    // drive the next cycle
    if (!(trn_rx_tvalid && !trn_rx_tready)) begin
      if (link.size() > 0 && link[0].arrival <= edge_count + 1) begin
        trn_rx_tvalid <= 1;
        trn_rx_tdata <= link[0].data;
        trn_rx_tlast <= link[0].last;
        trn_rx_tuser <= link[0].user;
      end else begin
        trn_rx_tvalid <= 0;
      end
    end
    if (credit_link.size() > 0 && credit_link[0].due <= edge_count + 1) begin
      credit_driven = credit_link.pop_front();
      trn_tx_credit_valid <= 1;
      trn_tx_credit_tree <= credit_driven.tree;
      trn_tx_credit_role <= credit_driven.role;
      trn_tx_credit_count <= 6'(credit_driven.count);
      trn_tx_credit_message <= 4'(credit_driven.message);
    end else begin
      trn_tx_credit_valid <= 0;
    end
  end

endmodule
