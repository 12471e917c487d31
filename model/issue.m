-- Issue pipeline of the allreduce engine, one rule firing per engine clock cycle

const
  LENGTH: 5;                    -- flits in the message
  POOL: 1;                      -- slots in each pool of each tree
  PEER_POOL: 2;                 -- chunks a peer grants ahead
  OPERAND_QUEUE: 2;
  SUM_FIFO: 2;
  SUM_LATENCY: 2;               -- sum start to the sum FIFO
  HOST_BUFFER: 2;
  HOST_WRITE_FIFO: 2;
  HOST_WRITE_LATENCY: 1;        -- host-write read to the host-write FIFO
  PORT_LATENCY: 2;              -- pick to transmit port for transmit reads and drains
  MAX_LATENCY: 3;
  MAX_CHUNKS: 2;                -- chunks of one tree
  MAX_WORDS: 4;
  MAX_CREDIT: 4;

  -- Environment, one of the two held fixed in each run
  HOST_READ_STALLS: 1;          -- the DMA engine may hold back the first flit of a chunk
  HOST_WRITE_STALLS: 0;         -- dma_wr_tready may stay low

  -- Rule choices, each with its alternative for the fault runs in model.mk
  BYPASS_LATENCY: 2;            -- pick to transmit port for the bypass, equal to PORT_LATENCY
  SUM_TAKES_CREDIT: 1;          -- a sum starts only with a parent credit, which it takes
  WRITE_READ_WAITS_FOR_BANK: 1; -- host-write reads take only a free bank

type
  Tree: 0..1;
  Child: 0..1;
  Operand: 0..2;                -- child 0, child 1, host
  Bank: 0..3;
  Position: 0..POOL-1;
  Index: 0..MAX_CHUNKS;
  Word: 0..MAX_WORDS;
  Fill: 0..2;
  Credit: 0..MAX_CREDIT;
  Source: enum { NO_FLIT, FROM_CHILD0, FROM_CHILD1, FROM_PARENT0, FROM_PARENT1 };
  Granter: enum { NO_GRANT, BY_CHILD0, BY_CHILD1, BY_PARENT0, BY_PARENT1 };
  Destination: enum { CHILD0, CHILD1, PARENT0, PARENT1, NOBODY };
  Peer: enum { PEER_CHILD0, PEER_CHILD1, PEER_PARENT0, PEER_PARENT1 };

  Flit: record                  -- a flit in a stream, numbered in its tree's stream
    destination: Destination;
    index: Word;
  end;

  Received: record
    source: Source;
    index: Word;
  end;

  ReduceSlots: record
    fill: array [Operand] of Fill;
    read: array [Operand] of Fill;
  end;

  HostSlot: record
    fill: Fill;
    read: Fill;
  end;

  BroadcastSlot: record
    fill: Fill;
    forward: array [Child] of Fill;
    written: Fill;
  end;

  HostFlit: record
    tree: Tree;
    index: Word;
  end;

  PeerState: record
    granted: Index;             -- chunks we granted it
    sent: Word;                 -- words it sent us
    grants: Index;              -- chunks it granted us
    received: Word;             -- words we sent it
  end;

  State: record
    cycle_rx: Received;         -- flit at the pick stage

    -- slots, reserved chunks are base to next - 1
    reduce_base: Index;
    reduce_next: Index;
    reduce: array [Position] of ReduceSlots;
    host_base: Index;
    host_next: Index;
    host: array [Position] of HostSlot;
    broadcast_base: array [Tree] of Index;
    broadcast_next: array [Tree] of Index;
    broadcast: array [Tree] of array [Position] of BroadcastSlot;

    -- host operands
    requests: array [0..3] of HostFlit;     -- open DMA requests, index is the chunk
    request_count: 0..4;
    dma_word: Fill;
    host_buffer: array [0..HOST_BUFFER-1] of HostFlit;
    host_buffer_count: 0..HOST_BUFFER;

    -- sums
    queue: array [Operand] of 0..OPERAND_QUEUE;
    reading: array [Operand] of boolean;    -- read picked last cycle, in the queue next
    sum_pipe: array [1..SUM_LATENCY] of boolean;
    sum_fifo: 0..SUM_FIFO;
    sums_drained: Word;

    -- transmit
    credit: array [Destination] of Credit;
    turn: Tree;
    port: array [1..MAX_LATENCY] of Flit;

    -- host writes
    write_open: boolean;        -- a chunk's host-write reads have started and not ended
    write_tree: Tree;
    write_lane: array [1..HOST_WRITE_LATENCY] of Flit;
    write_fifo: array [0..HOST_WRITE_FIFO-1] of HostFlit;
    write_count: 0..HOST_WRITE_FIFO;
    write_credit: 0..HOST_WRITE_FIFO;
    write_credit_return: boolean;
    written: array [Tree] of Word;          -- flits accepted on dma_wr
    dma_wr_open: boolean;
    dma_wr_tree: Tree;

    -- our grants, one a cycle in order of reservation
    grant_queue: array [0..3] of Peer;
    grant_count: 0..4;

    peer: array [Peer] of PeerState;
  end;

var
  s: State;
  finished: boolean;

-- MESSAGE SHAPE

function chunk_total(): 0..2 * MAX_CHUNKS;
begin
  return (LENGTH + 1) / 2;
end;

function chunks(t: Tree): Index;
begin
  return (chunk_total() + 1 - t) / 2;
end;

function chunk_size(t: Tree; i: Index): Fill;
begin
  if 2 * i + t = chunk_total() - 1 & LENGTH % 2 = 1 then return 1; end;
  return 2;
end;

-- words of the first n chunks of a tree's stream, where only the message's last chunk is short
function words_of(t: Tree; n: Index): Word;
begin
  if n > 0 & chunk_size(t, n - 1) = 1 then return 2 * n - 1; end;
  return 2 * n;
end;

function words(t: Tree): Word;
begin
  return words_of(t, chunks(t));
end;

function chunks_done(t: Tree; w: Word): Index;
begin
  if w = words(t) then return chunks(t); end;
  return w / 2;
end;

function peer_tree(p: Peer): Tree;
begin
  if p = PEER_PARENT1 then return 1; end;
  return 0;
end;

function peer_of(d: Destination): Peer;
begin
  switch d
    case CHILD0: return PEER_CHILD0;
    case CHILD1: return PEER_CHILD1;
    case PARENT0: return PEER_PARENT0;
  else
    return PEER_PARENT1;
  end;
end;

function child_destination(k: Child): Destination;
begin
  if k = 0 then return CHILD0; end;
  return CHILD1;
end;

-- bank of word w of a chunk in role r (child 0, child 1, host, broadcast)
function bank(w: Word; r: 0..3): Bank;
begin
  return (w % 2 + r) % 4;
end;

-- RESERVATION

procedure grant(var n: State; p: Peer);
begin
  assert n.grant_count < 4 "grant queue overflow";
  n.grant_queue[n.grant_count] := p;
  n.grant_count := n.grant_count + 1;
end;

procedure request(var n: State; t: Tree; i: Index);
begin
  assert n.request_count < 4 "DMA request overflow";
  n.requests[n.request_count].tree := t;
  n.requests[n.request_count].index := i;
  n.request_count := n.request_count + 1;
end;

procedure reserve(var n: State);
var p: Position;
begin
  if n.reduce_next < chunks(0) & n.reduce_next - n.reduce_base < POOL then
    p := n.reduce_next - n.reduce_base;
    for r: Operand do
      n.reduce[p].fill[r] := 0;
      n.reduce[p].read[r] := 0;
    end;
    grant(n, PEER_CHILD0);
    grant(n, PEER_CHILD1);
    request(n, 0, n.reduce_next);
    n.reduce_next := n.reduce_next + 1;
  end;
  if n.host_next < chunks(1) & n.host_next - n.host_base < POOL then
    p := n.host_next - n.host_base;
    n.host[p].fill := 0;
    n.host[p].read := 0;
    request(n, 1, n.host_next);
    n.host_next := n.host_next + 1;
  end;
  for t: Tree do
    if n.broadcast_next[t] < chunks(t) & n.broadcast_next[t] - n.broadcast_base[t] < POOL then
      p := n.broadcast_next[t] - n.broadcast_base[t];
      n.broadcast[t][p].fill := 0;
      n.broadcast[t][p].written := 0;
      if t = 0 then
        n.broadcast[t][p].forward[0] := 0;
        n.broadcast[t][p].forward[1] := 0;
        grant(n, PEER_PARENT0);
      else
        undefine n.broadcast[t][p].forward;
        grant(n, PEER_PARENT1);
      end;
      n.broadcast_next[t] := n.broadcast_next[t] + 1;
    end;
  end;
end;

-- RELEASE

procedure release(var n: State);
var p: Position; done: boolean;
begin
  done := n.reduce_next > n.reduce_base;
  for r: Operand do
    if done & n.reduce[0].read[r] < chunk_size(0, n.reduce_base) then done := false; end;
  end;
  if done then
    for q: Position do
      if q < POOL - 1 then n.reduce[q] := n.reduce[q + 1]; end;
    end;
    undefine n.reduce[POOL - 1];
    n.reduce_base := n.reduce_base + 1;
  end;

  if n.host_next > n.host_base & n.host[0].read = chunk_size(1, n.host_base) then
    for q: Position do
      if q < POOL - 1 then n.host[q] := n.host[q + 1]; end;
    end;
    undefine n.host[POOL - 1];
    n.host_base := n.host_base + 1;
  end;

  for t: Tree do
    if n.broadcast_next[t] > n.broadcast_base[t]
       & n.broadcast[t][0].written = chunk_size(t, n.broadcast_base[t])
       & (t = 1 | (n.broadcast[t][0].forward[0] = chunk_size(t, n.broadcast_base[t])
                   & n.broadcast[t][0].forward[1] = chunk_size(t, n.broadcast_base[t]))) then
      for q: Position do
        if q < POOL - 1 then n.broadcast[t][q] := n.broadcast[t][q + 1]; end;
      end;
      undefine n.broadcast[t][POOL - 1];
      n.broadcast_base[t] := n.broadcast_base[t] + 1;
    end;
  end;

  reserve(n);
end;

-- STREAM POSITIONS
-- The next word of a stream, and whether a word is in its slot

function broadcast_present(x: State; t: Tree; w: Word): boolean;
var p: 0..MAX_CHUNKS;
begin
  if w >= words(t) | w / 2 < x.broadcast_base[t] | w / 2 >= x.broadcast_next[t] then return false; end;
  p := w / 2 - x.broadcast_base[t];
  return x.broadcast[t][p].fill > w % 2;
end;

-- next word of the forward stream to child k, counting bypassed and read words
function forward_next(x: State; k: Child): Word;
begin
  if x.broadcast_next[0] = x.broadcast_base[0] then return 2 * x.broadcast_base[0]; end;
  for p: Position do
    if p < x.broadcast_next[0] - x.broadcast_base[0]
       & x.broadcast[0][p].forward[k] < chunk_size(0, x.broadcast_base[0] + p) then
      return 2 * (x.broadcast_base[0] + p) + x.broadcast[0][p].forward[k];
    end;
  end;
  return 2 * x.broadcast_next[0];
end;

function write_next(x: State; t: Tree): Word;
begin
  if x.broadcast_next[t] = x.broadcast_base[t] then return 2 * x.broadcast_base[t]; end;
  for p: Position do
    if p < x.broadcast_next[t] - x.broadcast_base[t]
       & x.broadcast[t][p].written < chunk_size(t, x.broadcast_base[t] + p) then
      return 2 * (x.broadcast_base[t] + p) + x.broadcast[t][p].written;
    end;
  end;
  return 2 * x.broadcast_next[t];
end;

-- stream position of the word at the head of an operand queue
function operand_head(x: State; r: Operand): Word;
var w: Word;
begin
  w := words_of(0, x.reduce_base);
  if x.reduce_next > x.reduce_base then w := w + x.reduce[0].read[r]; end;
  return w - x.queue[r] - (x.reading[r] ? 1 : 0);
end;

function sums_started(x: State): Word;
var w: Word;
begin
  w := x.sums_drained + x.sum_fifo;
  for i: 1..SUM_LATENCY do
    if x.sum_pipe[i] then w := w + 1; end;
  end;
  return w;
end;

-- PORT

procedure schedule(var n: State; latency: 1..MAX_LATENCY; d: Destination; w: Word);
begin
  assert n.port[latency].destination = NOBODY "two flits for one transmit port cycle";
  n.port[latency].destination := d;
  n.port[latency].index := w;
end;

procedure deliver(var n: State; f: Flit);
var p: Peer; t: Tree;
begin
  p := peer_of(f.destination);
  t := peer_tree(p);
  assert f.index = n.peer[p].received "words to a destination out of order";
  assert f.index < words_of(t, n.peer[p].grants) "flit beyond the destination's credits";
  n.peer[p].received := n.peer[p].received + 1;
end;

-- ONE CYCLE

procedure claim(var used: array [Bank] of boolean; b: Bank);
begin
  assert !used[b] "two accesses to one bank in a cycle";
  used[b] := true;
end;

function step(x: State; arrival: Source; granter: Granter; write_ready: boolean; host_valid: boolean): State;
var
  n: State;
  used: array [Bank] of boolean;
  b: Bank;
  w: Word;
  p: 0..MAX_CHUNKS;
  picked: boolean;
  tree_ready: array [Tree] of boolean;
  forward_child: Child;
  forward_ok: array [Child] of boolean;
  leaf_ok: boolean;
  leaf_word: Word;
  write_pick: Flit;
  drain_ok: boolean;
  bypass: boolean;
  choice: Tree;
  h: HostFlit;
  started: boolean;
begin
  n := x;
  for i: Bank do used[i] := false; end;

  -- TRANSMIT PORT
  if x.port[1].destination != NOBODY then deliver(n, x.port[1]); end;
  for i: 1..MAX_LATENCY do
    if i < MAX_LATENCY then n.port[i] := n.port[i + 1]; end;
  end;
  n.port[MAX_LATENCY].destination := NOBODY;
  n.port[MAX_LATENCY].index := 0;

  -- DMA WRITE PORT
  if x.write_count > 0 & write_ready then
    h := x.write_fifo[0];
    assert !x.dma_wr_open | x.dma_wr_tree = h.tree "host-write chunks interleave";
    assert h.index = x.written[h.tree] "host-write words out of order";
    n.written[h.tree] := x.written[h.tree] + 1;
    n.dma_wr_open := h.index % 2 = 0 & n.written[h.tree] < words(h.tree);
    if n.dma_wr_open then n.dma_wr_tree := h.tree; else undefine n.dma_wr_tree; end;
    for i: 0..HOST_WRITE_FIFO-2 do
      if i + 1 < x.write_count then n.write_fifo[i] := x.write_fifo[i + 1]; end;
    end;
    undefine n.write_fifo[x.write_count - 1];
    n.write_count := n.write_count - 1;
  end;
  n.write_credit_return := x.write_count > 0 & write_ready;
  if x.write_credit_return then n.write_credit := n.write_credit + 1; end;

  -- RECEIVE WRITE
  -- It always wins its bank at the SRAM edge that the pick below reads at.
  bypass := false;
  if x.cycle_rx.source != NO_FLIT then
    w := x.cycle_rx.index;
    switch x.cycle_rx.source
      case FROM_CHILD0, FROM_CHILD1:
        assert w / 2 >= x.reduce_base & w / 2 < x.reduce_next "child flit without a slot";
        p := w / 2 - x.reduce_base;
        if x.cycle_rx.source = FROM_CHILD0 then
          assert x.reduce[p].fill[0] = w % 2 "child word out of order";
          n.reduce[p].fill[0] := n.reduce[p].fill[0] + 1;
          b := bank(w, 0);
        else
          assert x.reduce[p].fill[1] = w % 2 "child word out of order";
          n.reduce[p].fill[1] := n.reduce[p].fill[1] + 1;
          b := bank(w, 1);
        end;
      case FROM_PARENT0:
        assert w / 2 >= x.broadcast_base[0] & w / 2 < x.broadcast_next[0] "broadcast flit without a slot";
        p := w / 2 - x.broadcast_base[0];
        assert x.broadcast[0][p].fill = w % 2 "broadcast word out of order";
        n.broadcast[0][p].fill := n.broadcast[0][p].fill + 1;
        b := bank(w, 3);
        bypass := x.credit[CHILD0] > 0 & forward_next(x, 0) = w;
      case FROM_PARENT1:
        assert w / 2 >= x.broadcast_base[1] & w / 2 < x.broadcast_next[1] "broadcast flit without a slot";
        p := w / 2 - x.broadcast_base[1];
        assert x.broadcast[1][p].fill = w % 2 "broadcast word out of order";
        n.broadcast[1][p].fill := n.broadcast[1][p].fill + 1;
        b := bank(w, 3);
    end;
    claim(used, b);
  end;

  -- HOST OPERAND WRITE
  if x.host_buffer_count > 0 then
    h := x.host_buffer[0];
    b := bank(h.index, 2);
    if !used[b] then
      claim(used, b);
      if h.tree = 0 then
        assert h.index / 2 >= x.reduce_base & h.index / 2 < x.reduce_next "host flit without a slot";
        p := h.index / 2 - x.reduce_base;
        assert x.reduce[p].fill[2] = h.index % 2 "host word out of order";
        n.reduce[p].fill[2] := n.reduce[p].fill[2] + 1;
      else
        assert h.index / 2 >= x.host_base & h.index / 2 < x.host_next "host flit without a slot";
        p := h.index / 2 - x.host_base;
        assert x.host[p].fill = h.index % 2 "host word out of order";
        n.host[p].fill := n.host[p].fill + 1;
      end;
      for i: 0..HOST_BUFFER-2 do
        if i + 1 < x.host_buffer_count then n.host_buffer[i] := x.host_buffer[i + 1]; end;
      end;
      undefine n.host_buffer[x.host_buffer_count - 1];
      n.host_buffer_count := n.host_buffer_count - 1;
    end;
  end;

  -- PICK
  -- The straight forward of a broadcast to child 0 goes first. Otherwise the trees
  -- alternate, and within the interior tree forwards go ahead of sums.
  for k: Child do
    w := forward_next(x, k);
    forward_ok[k] := x.credit[child_destination(k)] > 0 & broadcast_present(x, 0, w)
                     & !used[bank(w, 3)];
  end;
  drain_ok := x.sum_fifo > 0;
  leaf_word := words_of(1, x.host_base);
  if x.host_next > x.host_base then leaf_word := leaf_word + x.host[0].read; end;
  leaf_ok := x.credit[PARENT1] > 0 & x.host_next > x.host_base & x.host[0].read < x.host[0].fill
             & !used[bank(leaf_word, 2)];
  tree_ready[0] := forward_ok[0] | forward_ok[1] | drain_ok;
  tree_ready[1] := leaf_ok;

  if bypass then
    schedule(n, BYPASS_LATENCY, CHILD0, x.cycle_rx.index);
    n.credit[CHILD0] := n.credit[CHILD0] - 1;
    p := x.cycle_rx.index / 2 - x.broadcast_base[0];
    n.broadcast[0][p].forward[0] := n.broadcast[0][p].forward[0] + 1;
  elsif tree_ready[0] | tree_ready[1] then
    if tree_ready[0] & tree_ready[1] then choice := x.turn;
    elsif tree_ready[0] then choice := 0;
    else choice := 1;
    end;
    n.turn := 1 - choice;
    if choice = 1 then
      schedule(n, PORT_LATENCY, PARENT1, leaf_word);
      claim(used, bank(leaf_word, 2));
      n.credit[PARENT1] := n.credit[PARENT1] - 1;
      n.host[0].read := n.host[0].read + 1;
    elsif forward_ok[0] | forward_ok[1] then
      if forward_ok[0] then forward_child := 0; else forward_child := 1; end;
      w := forward_next(x, forward_child);
      schedule(n, PORT_LATENCY, child_destination(forward_child), w);
      claim(used, bank(w, 3));
      n.credit[child_destination(forward_child)] := n.credit[child_destination(forward_child)] - 1;
      p := w / 2 - x.broadcast_base[0];
      n.broadcast[0][p].forward[forward_child] := n.broadcast[0][p].forward[forward_child] + 1;
    else
      schedule(n, PORT_LATENCY, PARENT0, x.sums_drained);
      n.sum_fifo := n.sum_fifo - 1;
      n.sums_drained := n.sums_drained + 1;
    end;
  end;

  -- The broadcast bound: a flit with credit and nothing earlier waiting takes the bypass.
  if x.cycle_rx.source = FROM_PARENT0 & x.credit[CHILD0] > 0 & forward_next(x, 0) = x.cycle_rx.index then
    assert n.port[BYPASS_LATENCY].destination = CHILD0 & n.port[BYPASS_LATENCY].index = x.cycle_rx.index
      "broadcast flit misses the bypass";
  end;

  -- OPERAND READS
  if x.reduce_next > x.reduce_base then
    for r: Operand do
      w := x.reduce[0].read[r];
      b := bank(w, r);
      if w < x.reduce[0].fill[r] & !used[b]
         & x.queue[r] + (x.reading[r] ? 1 : 0) < OPERAND_QUEUE then
        claim(used, b);
        n.reduce[0].read[r] := n.reduce[0].read[r] + 1;
        n.reading[r] := true;
      else
        n.reading[r] := false;
      end;
    end;
  else
    for r: Operand do n.reading[r] := false; end;
  end;

  -- HOST-WRITE READ
  -- The lane carries the tree in the destination field, PARENT0 for tree 0.
  write_pick.destination := NOBODY;
  write_pick.index := 0;
  if x.write_credit > 0 then
    for t: Tree do
      w := write_next(x, t);
      if write_pick.destination = NOBODY & (!x.write_open | x.write_tree = t)
         & broadcast_present(x, t, w) & (!used[bank(w, 3)] | WRITE_READ_WAITS_FOR_BANK = 0) then
        claim(used, bank(w, 3));
        p := w / 2 - x.broadcast_base[t];
        n.broadcast[t][p].written := n.broadcast[t][p].written + 1;
        n.write_credit := n.write_credit - 1;
        write_pick.destination := (t = 0 ? PARENT0 : PARENT1);
        write_pick.index := w;
        n.write_open := w % 2 = 0 & w + 1 < words(t);
        if n.write_open then n.write_tree := t; else undefine n.write_tree; end;
      end;
    end;
  end;

  -- SUM START
  started := x.queue[0] > 0 & x.queue[1] > 0 & x.queue[2] > 0 & (x.credit[PARENT0] > 0 | SUM_TAKES_CREDIT = 0);
  if started then
    w := x.sum_fifo;
    for i: 1..SUM_LATENCY do
      if x.sum_pipe[i] then w := w + 1; end;
    end;
    started := w < SUM_FIFO;
  end;
  if started then
    for r: Operand do
      assert operand_head(x, r) = sums_started(x) "sum of operands from different words";
      n.queue[r] := n.queue[r] - 1;
    end;
    if SUM_TAKES_CREDIT = 1 then n.credit[PARENT0] := n.credit[PARENT0] - 1; end;
  end;

  -- PIPELINES
  for r: Operand do
    if x.reading[r] then
      assert n.queue[r] < OPERAND_QUEUE "operand queue overflow";
      n.queue[r] := n.queue[r] + 1;
    end;
  end;

  if x.sum_pipe[1] then
    assert n.sum_fifo < SUM_FIFO "sum FIFO overflow";
    n.sum_fifo := n.sum_fifo + 1;
  end;
  for i: 1..SUM_LATENCY do
    if i < SUM_LATENCY then n.sum_pipe[i] := x.sum_pipe[i + 1]; end;
  end;
  n.sum_pipe[SUM_LATENCY] := started;

  if x.write_lane[1].destination != NOBODY then
    assert n.write_count < HOST_WRITE_FIFO "host-write FIFO overflow";
    if x.write_lane[1].destination = PARENT0 then h.tree := 0; else h.tree := 1; end;
    h.index := x.write_lane[1].index;
    n.write_fifo[n.write_count] := h;
    n.write_count := n.write_count + 1;
  end;
  for i: 1..HOST_WRITE_LATENCY do
    if i < HOST_WRITE_LATENCY then n.write_lane[i] := x.write_lane[i + 1]; end;
  end;
  n.write_lane[HOST_WRITE_LATENCY] := write_pick;

  -- DMA READ PORT
  -- dma_rd_tready is registered from the buffer count at the start of the cycle.
  if host_valid & x.request_count > 0 & x.host_buffer_count < HOST_BUFFER then
    h.tree := x.requests[0].tree;
    h.index := 2 * x.requests[0].index + x.dma_word;
    assert n.host_buffer_count < HOST_BUFFER "host operand buffer overflow";
    n.host_buffer[n.host_buffer_count] := h;
    n.host_buffer_count := n.host_buffer_count + 1;
    if x.dma_word + 1 = chunk_size(h.tree, x.requests[0].index) then
      for i: 0..2 do
        if i + 1 < x.request_count then n.requests[i] := x.requests[i + 1]; end;
      end;
      undefine n.requests[x.request_count - 1];
      n.request_count := n.request_count - 1;
      n.dma_word := 0;
    else
      n.dma_word := x.dma_word + 1;
    end;
  end;

  release(n);

  -- OUR GRANTS
  if x.grant_count > 0 then
    n.peer[x.grant_queue[0]].granted := n.peer[x.grant_queue[0]].granted + 1;
    for i: 0..2 do
      if i + 1 < n.grant_count then n.grant_queue[i] := n.grant_queue[i + 1]; end;
    end;
    undefine n.grant_queue[n.grant_count - 1];
    n.grant_count := n.grant_count - 1;
  end;

  -- RECEIVE PORT
  n.cycle_rx.source := arrival;
  n.cycle_rx.index := 0;
  switch arrival
    case FROM_CHILD0:
      n.cycle_rx.index := n.peer[PEER_CHILD0].sent;
      n.peer[PEER_CHILD0].sent := n.peer[PEER_CHILD0].sent + 1;
    case FROM_CHILD1:
      n.cycle_rx.index := n.peer[PEER_CHILD1].sent;
      n.peer[PEER_CHILD1].sent := n.peer[PEER_CHILD1].sent + 1;
    case FROM_PARENT0:
      n.cycle_rx.index := n.peer[PEER_PARENT0].sent;
      n.peer[PEER_PARENT0].sent := n.peer[PEER_PARENT0].sent + 1;
    case FROM_PARENT1:
      n.cycle_rx.index := n.peer[PEER_PARENT1].sent;
      n.peer[PEER_PARENT1].sent := n.peer[PEER_PARENT1].sent + 1;
  end;

  -- CREDIT PORT
  switch granter
    case BY_CHILD0:
      n.credit[CHILD0] := n.credit[CHILD0] + chunk_size(0, x.peer[PEER_CHILD0].grants);
      n.peer[PEER_CHILD0].grants := n.peer[PEER_CHILD0].grants + 1;
    case BY_CHILD1:
      n.credit[CHILD1] := n.credit[CHILD1] + chunk_size(0, x.peer[PEER_CHILD1].grants);
      n.peer[PEER_CHILD1].grants := n.peer[PEER_CHILD1].grants + 1;
    case BY_PARENT0:
      n.credit[PARENT0] := n.credit[PARENT0] + chunk_size(0, x.peer[PEER_PARENT0].grants);
      n.peer[PEER_PARENT0].grants := n.peer[PEER_PARENT0].grants + 1;
    case BY_PARENT1:
      n.credit[PARENT1] := n.credit[PARENT1] + chunk_size(1, x.peer[PEER_PARENT1].grants);
      n.peer[PEER_PARENT1].grants := n.peer[PEER_PARENT1].grants + 1;
  end;

  return n;
end;

-- ENVIRONMENT

-- A peer sends its next word when it holds our credit for it, and a parent's broadcast
-- of a word follows our word to it.
function may_send(x: State; a: Source): boolean;
var p: Peer;
begin
  switch a
    case NO_FLIT: return true;
    case FROM_CHILD0: p := PEER_CHILD0;
    case FROM_CHILD1: p := PEER_CHILD1;
    case FROM_PARENT0: p := PEER_PARENT0;
  else
    p := PEER_PARENT1;
  end;
  if x.peer[p].sent >= words_of(peer_tree(p), x.peer[p].granted) then return false; end;
  if (a = FROM_PARENT0 | a = FROM_PARENT1) & x.peer[p].sent >= x.peer[p].received then return false; end;
  return true;
end;

-- A peer grants its next chunk while it has a free slot for it.
function may_grant(x: State; g: Granter): boolean;
var p: Peer; t: Tree;
begin
  switch g
    case NO_GRANT: return true;
    case BY_CHILD0: p := PEER_CHILD0;
    case BY_CHILD1: p := PEER_CHILD1;
    case BY_PARENT0: p := PEER_PARENT0;
  else
    p := PEER_PARENT1;
  end;
  t := peer_tree(p);
  return x.peer[p].grants < chunks(t) & x.peer[p].grants - chunks_done(t, x.peer[p].received) < PEER_POOL;
end;

-- Child 1 and the leaf tree's parent grant as soon as they can when the credit port is
-- free, which leaves the timing of child 0's and the interior parent's grants open.
function eager_granter(x: State): Granter;
begin
  if may_grant(x, BY_CHILD1) then return BY_CHILD1; end;
  if may_grant(x, BY_PARENT1) then return BY_PARENT1; end;
  return NO_GRANT;
end;

function grant_choice(x: State; g: Granter): boolean;
begin
  if g = BY_CHILD0 | g = BY_PARENT0 then return may_grant(x, g); end;
  return g = eager_granter(x);
end;

function complete(x: State): boolean;
begin
  for p: Peer do
    if x.peer[p].received < words(peer_tree(p)) then return false; end;
  end;
  return x.written[0] = words(0) & x.written[1] = words(1);
end;

-- START

startstate
begin
  clear s;
  finished := false;
  s.cycle_rx.source := NO_FLIT;
  undefine s.reduce;
  undefine s.host;
  undefine s.broadcast;
  undefine s.requests;
  undefine s.host_buffer;
  for i: 1..MAX_LATENCY do s.port[i].destination := NOBODY; end;
  for i: 1..HOST_WRITE_LATENCY do s.write_lane[i].destination := NOBODY; end;
  undefine s.write_tree;
  undefine s.dma_wr_tree;
  undefine s.write_fifo;
  s.write_credit := HOST_WRITE_FIFO;
  undefine s.grant_queue;
  reserve(s);
end;

-- CYCLE
-- A state is stuck when every cycle from it leaves it unchanged. Every change advances a
-- count or drains a pipeline, so the graph has no other cycles, and a message completes
-- from every state exactly when the only such state is the completed one. The rule there
-- toggles a flag to keep the verifier's stutter check from reporting it.

ruleset arrival: Source; granter: Granter; write_ready: boolean; host_valid: boolean do
  rule "cycle"
    !complete(s) & may_send(s, arrival) & grant_choice(s, granter)
    & (write_ready | (HOST_WRITE_STALLS = 1 & s.write_count > 0))
    & (host_valid | (HOST_READ_STALLS = 1 & s.request_count > 0 & s.host_buffer_count < HOST_BUFFER
                     & s.dma_word = 0))
  ==>
  begin
    s := step(s, arrival, granter, write_ready, host_valid);
  end;
end;

rule "message complete"
  complete(s)
==>
begin
  finished := !finished;
end;

-- COVERAGE
-- Each must be reached, or the run fails.

function rx_bank(x: State): Bank;
begin
  switch x.cycle_rx.source
    case FROM_CHILD0: return bank(x.cycle_rx.index, 0);
    case FROM_CHILD1: return bank(x.cycle_rx.index, 1);
  else
    return bank(x.cycle_rx.index, 3);
  end;
end;

function sums_in_flight(x: State): 0..SUM_FIFO + SUM_LATENCY;
var c: 0..SUM_FIFO + SUM_LATENCY;
begin
  c := x.sum_fifo;
  for i: 1..SUM_LATENCY do
    if x.sum_pipe[i] then c := c + 1; end;
  end;
  return c;
end;

cover "a broadcast flit takes the bypass"
  s.cycle_rx.source = FROM_PARENT0 & s.credit[CHILD0] > 0 & forward_next(s, 0) = s.cycle_rx.index;

cover "a broadcast flit waits for child 0 credit"
  s.cycle_rx.source = FROM_PARENT0 & s.credit[CHILD0] = 0;

cover "a broadcast flit behind an earlier word"
  s.cycle_rx.source = FROM_PARENT0 & s.credit[CHILD0] > 0 & forward_next(s, 0) < s.cycle_rx.index;

cover "a host operand write waits for its bank"
  HOST_READ_STALLS = 0 | s.host_buffer_count > 0 & s.cycle_rx.source != NO_FLIT
  & bank(s.host_buffer[0].index, 2) = rx_bank(s);

cover "an operand queue full"
  exists r: Operand do s.queue[r] = OPERAND_QUEUE end;

cover "a sum waits for room in the sum FIFO"
  s.queue[0] > 0 & s.queue[1] > 0 & s.queue[2] > 0 & s.credit[PARENT0] > 0 & sums_in_flight(s) = SUM_FIFO;

cover "a sum waits for parent credit"
  s.queue[0] > 0 & s.queue[1] > 0 & s.queue[2] > 0 & s.credit[PARENT0] = 0;

cover "the host-write FIFO full"
  HOST_WRITE_STALLS = 0 | s.write_count = HOST_WRITE_FIFO;

cover "both trees ready for the port"
  s.sum_fifo > 0 & s.host_next > s.host_base & s.credit[PARENT1] > 0 & s.host[0].read < s.host[0].fill;

cover "the message completes"
  complete(s);

invariant "one engine slot per pool"
  s.reduce_next - s.reduce_base <= POOL & s.host_next - s.host_base <= POOL
  & s.broadcast_next[0] - s.broadcast_base[0] <= POOL & s.broadcast_next[1] - s.broadcast_base[1] <= POOL;
