-- Message protocol of one allreduce node with its parents, children and DMA engine

const
  RESET: 1;                     -- the engine reset may abort the first message
  LENGTH_FIRST: 5;              -- flits of the first message
  LENGTH_SECOND: 3;             -- flits of the message started after the reset
  POOL: 2;                      -- slots in each pool of each tree
  MAX_CHUNKS: 3;                -- chunks of one tree
  MAX_WORDS: 6;
  MAX_CREDIT: 4;                -- POOL two-flit chunks
  LINK_DEPTH: 4;
  DMA_DEPTH: 8;

  -- Rule choices, each with its alternative for the fault runs in model.mk
  KEEP_NEWEST_GRANT: 1;         -- a grant for a third message replaces the kept one
  DONE_AFTER_FORWARDS: 1;       -- done waits for the last forward as well as the last host write
  MESSAGE_CHECK: 1;             -- flits, grants and host data are matched on their message
  KEPT_PER_DESTINATION: 1;      -- a grant for another message replaces the kept grant of its destination only

type
  Message: 0..1;
  Tree: 0..1;
  Child: 0..1;
  Position: 0..POOL-1;
  Index: 0..MAX_CHUNKS;
  Word: 0..MAX_WORDS;
  Fill: 0..2;
  Credit: 0..MAX_CREDIT;
  Depth: 0..LINK_DEPTH;
  Destination: enum { CHILD0, CHILD1, PARENT0, PARENT1 };
  Phase: enum { RUN_FIRST, DONE_FIRST, IDLE_SECOND, RUN_SECOND, DONE_SECOND };

  -- Items of the aborted message still on a link to us, numbered in their stream
  Stale: record
    count: Depth;
    first: Word;
  end;

  ReduceSlots: record           -- child 0, child 1 and host slots of one interior chunk
    child: array [Child] of Fill;
    host: Fill;
    sent: Fill;
  end;

  HostSlot: record
    host: Fill;
    sent: Fill;
  end;

  BroadcastSlot: record
    fill: Fill;
    forward: array [Child] of Fill;
    written: Fill;
  end;

  KeptGrant: record
    valid: boolean;
    message: Message;
    count: Credit;
  end;

  Request: record
    message: Message;
    tree: Tree;
    index: Index;
  end;

  OpenRequest: record
    tree: Tree;
    index: Index;
  end;

  Peer: record
    message: Message;
    granted: Index;             -- grants it has sent us
    sent: Word;                 -- words of its stream sent to us
    credit: Credit;             -- credits that we granted it
    received: Word;             -- words of our stream taken
  end;

var
  phase: Phase;
  started: boolean;             -- the engine has taken the start of the running message

  -- ENGINE
  reduce_base: Index;           -- interior tree, reserved chunks are base to next - 1
  reduce_next: Index;
  reduce: array [Position] of ReduceSlots;
  host_base: Index;             -- leaf tree host slots
  host_next: Index;
  host: array [Position] of HostSlot;
  broadcast_base: array [Tree] of Index;
  broadcast_next: array [Tree] of Index;
  broadcast: array [Tree] of array [Position] of BroadcastSlot;
  credit: array [Destination] of Credit;
  kept: array [Destination] of KeptGrant;
  pending: array [0..3] of OpenRequest;
  pending_count: 0..4;
  writing: boolean;             -- a chunk is open on dma_wr
  writing_tree: Tree;

  -- PEERS
  parent: array [Tree] of Peer;
  child: array [Child] of Peer;

  -- STALE ITEMS ON THE LINKS TO US
  stale_broadcast: array [Tree] of Stale;
  stale_parent_grant: array [Tree] of Stale;
  stale_child_flit: array [Child] of Stale;
  stale_child_grant: array [Child] of Stale;

  -- DMA ENGINE
  dma_queue: array [0..DMA_DEPTH-1] of Request;
  dma_count: 0..DMA_DEPTH;
  dma_word: Fill;

-- MESSAGE SHAPE

function length(m: Message): 0..LENGTH_FIRST + LENGTH_SECOND;
begin
  if m = 0 then return LENGTH_FIRST; else return LENGTH_SECOND; end;
end;

function chunk_total(m: Message): 0..2 * MAX_CHUNKS;
begin
  return (length(m) + 1) / 2;
end;

function chunks(m: Message; t: Tree): Index;
begin
  return (chunk_total(m) + 1 - t) / 2;
end;

function chunk_size(m: Message; t: Tree; i: Index): Fill;
begin
  if 2 * i + t = chunk_total(m) - 1 & length(m) % 2 = 1 then
    return 1;
  end;
  return 2;
end;

-- words of the first n chunks of a tree's stream
function words_of(m: Message; t: Tree; n: Index): Word;
var total: Word;
begin
  total := 0;
  for i: Index do
    if i < n then total := total + chunk_size(m, t, i); end;
  end;
  return total;
end;

function words(m: Message; t: Tree): Word;
begin
  return words_of(m, t, chunks(m, t));
end;

-- chunks whose every word is among the first w words of the stream
function chunks_done(m: Message; t: Tree; w: Word): Index;
begin
  if w = words(m, t) then return chunks(m, t); end;
  return w / 2;
end;

function message(): Message;
begin
  if phase = RUN_FIRST | phase = DONE_FIRST then return 0; end;
  return 1;
end;

function running(): boolean;
begin
  return started & (phase = RUN_FIRST | phase = RUN_SECOND);
end;

function after_reset(): boolean;
begin
  return phase = IDLE_SECOND | phase = RUN_SECOND | phase = DONE_SECOND;
end;

function child_destination(k: Child): Destination;
begin
  if k = 0 then return CHILD0; end;
  return CHILD1;
end;

function parent_destination(t: Tree): Destination;
begin
  if t = 0 then return PARENT0; end;
  return PARENT1;
end;

-- STALE LINKS
-- Before the engine reset every link delivers at once. After it a peer that has not yet
-- aborted may still send, and those items reach us later, ahead of its new message.

procedure push_stale(var l: Stale; s: Word);
begin
  assert l.count < LINK_DEPTH "link overflow";
  if l.count = 0 then l.first := s; end;
  l.count := l.count + 1;
end;

procedure pop_stale(var l: Stale);
begin
  l.count := l.count - 1;
  if l.count = 0 then undefine l.first; else l.first := l.first + 1; end;
end;

function delayed(m: Message): boolean;
begin
  return m = 0 & after_reset();
end;

-- After the reset child 0 and the interior tree's parent go on with the aborted message,
-- and both parents go on granting for it. This keeps one stale source of flits and of
-- broadcasts, and two of grants, so that grants of two peers can cross.
function may_send(stale_source: boolean; m: Message): boolean;
begin
  return stale_source | !delayed(m);
end;

-- ENGINE STATE

procedure clear_engine();
begin
  started := false;
  reduce_base := 0;
  reduce_next := 0;
  undefine reduce;
  host_base := 0;
  host_next := 0;
  undefine host;
  for t: Tree do
    broadcast_base[t] := 0;
    broadcast_next[t] := 0;
  end;
  undefine broadcast;
  for d: Destination do
    credit[d] := 0;
  end;
  undefine pending;
  pending_count := 0;
  writing := false;
  undefine writing_tree;
end;

procedure clear_kept(d: Destination);
begin
  kept[d].valid := false;
  undefine kept[d].message;
  undefine kept[d].count;
end;

function current(m: Message): boolean;
begin
  return running() & (m = message() | MESSAGE_CHECK = 0);
end;

-- A kept grant of a message other than m at d, or at any destination while one message is
-- kept for all
function kept_other(d: Destination; m: Message): boolean;
begin
  if KEPT_PER_DESTINATION = 1 then
    return kept[d].valid & kept[d].message != m;
  end;
  return exists e: Destination do kept[e].valid & kept[e].message != m end;
end;

procedure take_grant(d: Destination; m: Message; count: Fill);
begin
  if current(m) then
    assert credit[d] + count <= MAX_CREDIT "credit counter beyond the peer's slots";
    credit[d] := credit[d] + count;
  elsif kept[d].valid & kept[d].message = m then
    assert kept[d].count + count <= MAX_CREDIT "kept credits beyond the peer's slots";
    kept[d].count := kept[d].count + count;
  elsif !kept_other(d, m) | KEEP_NEWEST_GRANT = 1 then
    if KEPT_PER_DESTINATION = 0 & kept_other(d, m) then
      for e: Destination do clear_kept(e); end;
    end;
    kept[d].valid := true;
    kept[d].message := m;
    kept[d].count := count;
  end;
end;

procedure grant(var p: Peer; m: Message; t: Tree; i: Index);
begin
  assert p.message = m "grant for a message the peer is not running";
  assert p.credit + chunk_size(m, t, i) <= MAX_CREDIT "peer credit beyond our slots";
  p.credit := p.credit + chunk_size(m, t, i);
end;

procedure request(t: Tree; i: Index);
begin
  assert dma_count < DMA_DEPTH "DMA request queue overflow";
  dma_queue[dma_count].message := message();
  dma_queue[dma_count].tree := t;
  dma_queue[dma_count].index := i;
  dma_count := dma_count + 1;
  pending[pending_count].tree := t;
  pending[pending_count].index := i;
  pending_count := pending_count + 1;
end;

-- Slots are reserved for the next chunk as soon as they are free.
procedure reserve();
var m: Message; p: Position;
begin
  m := message();
  if reduce_next < chunks(m, 0) & reduce_next - reduce_base < POOL then
    p := reduce_next - reduce_base;
    reduce[p].child[0] := 0;
    reduce[p].child[1] := 0;
    reduce[p].host := 0;
    reduce[p].sent := 0;
    for k: Child do grant(child[k], m, 0, reduce_next); end;
    request(0, reduce_next);
    reduce_next := reduce_next + 1;
  end;
  if host_next < chunks(m, 1) & host_next - host_base < POOL then
    p := host_next - host_base;
    host[p].host := 0;
    host[p].sent := 0;
    request(1, host_next);
    host_next := host_next + 1;
  end;
  for t: Tree do
    if broadcast_next[t] < chunks(m, t) & broadcast_next[t] - broadcast_base[t] < POOL then
      p := broadcast_next[t] - broadcast_base[t];
      broadcast[t][p].fill := 0;
      broadcast[t][p].written := 0;
      if t = 0 then
        broadcast[t][p].forward[0] := 0;
        broadcast[t][p].forward[1] := 0;
      end;
      grant(parent[t], m, t, broadcast_next[t]);
      broadcast_next[t] := broadcast_next[t] + 1;
    end;
  end;
end;

procedure release_reduce();
begin
  for p: Position do
    if p < POOL - 1 then reduce[p] := reduce[p + 1]; end;
  end;
  undefine reduce[POOL - 1];
  reduce_base := reduce_base + 1;
end;

procedure release_host();
begin
  for p: Position do
    if p < POOL - 1 then host[p] := host[p + 1]; end;
  end;
  undefine host[POOL - 1];
  host_base := host_base + 1;
end;

-- A broadcast slot is free once the host has it and, in the interior tree, both children.
procedure release_broadcast(t: Tree);
var m: Message;
begin
  m := message();
  while broadcast_next[t] > broadcast_base[t]
      & broadcast[t][0].written = chunk_size(m, t, broadcast_base[t])
      & (t = 1 | (broadcast[t][0].forward[0] = chunk_size(m, t, broadcast_base[t])
                  & broadcast[t][0].forward[1] = chunk_size(m, t, broadcast_base[t]))) do
    for p: Position do
      if p < POOL - 1 then broadcast[t][p] := broadcast[t][p + 1]; end;
    end;
    undefine broadcast[t][POOL - 1];
    broadcast_base[t] := broadcast_base[t] + 1;
  end;
end;

function all_written(): boolean;
var m: Message;
begin
  m := message();
  for t: Tree do
    if broadcast_next[t] < chunks(m, t) then return false; end;
    for p: Position do
      if p < broadcast_next[t] - broadcast_base[t] then
        if broadcast[t][p].written < chunk_size(m, t, broadcast_base[t] + p) then return false; end;
      end;
    end;
  end;
  return true;
end;

function all_released(): boolean;
var m: Message;
begin
  m := message();
  return reduce_base = chunks(m, 0) & host_base = chunks(m, 1)
       & broadcast_base[0] = chunks(m, 0) & broadcast_base[1] = chunks(m, 1);
end;

procedure finish();
begin
  if (DONE_AFTER_FORWARDS = 1 & all_released()) | (DONE_AFTER_FORWARDS = 0 & all_written()) then
    assert all_released() "message done with a forward or send still pending";
    if phase = RUN_FIRST then phase := DONE_FIRST; else phase := DONE_SECOND; end;
    clear_engine();
  else
    reserve();
  end;
end;

-- RECEIVE DISPATCH

procedure take_child_flit(k: Child; m: Message; s: Word);
var i: Index; p: Position;
begin
  if current(m) then
    i := s / 2;
    assert i >= reduce_base & i < reduce_next "child flit without a slot";
    p := i - reduce_base;
    assert reduce[p].child[k] = s % 2 "child word out of order";
    reduce[p].child[k] := reduce[p].child[k] + 1;
  end;
end;

procedure take_broadcast_flit(t: Tree; m: Message; s: Word);
var i: Index; p: Position;
begin
  if current(m) then
    i := s / 2;
    assert i >= broadcast_base[t] & i < broadcast_next[t] "broadcast flit without a slot";
    p := i - broadcast_base[t];
    assert broadcast[t][p].fill = s % 2 "broadcast word out of order";
    broadcast[t][p].fill := broadcast[t][p].fill + 1;
  end;
end;

-- DELIVERY TO PEERS
-- Our flits reach the peer at once, and the peer checks order and credit on arrival.

procedure deliver_up(t: Tree; m: Message; s: Word);
begin
  assert parent[t].message = m "flit for a message the parent is not running";
  assert s = parent[t].received "parent sees a word out of order";
  assert s < words_of(m, t, parent[t].granted) "flit to the parent beyond its credits";
  parent[t].received := parent[t].received + 1;
end;

procedure deliver_forward(k: Child; m: Message; s: Word);
begin
  assert child[k].message = m "forward for a message the child is not running";
  assert s = child[k].received "child sees a word out of order";
  assert s < words_of(m, 0, child[k].granted) "forward beyond the child's credits";
  child[k].received := child[k].received + 1;
end;

function peers_restarted(): boolean;
begin
  return parent[0].message = 1 & parent[1].message = 1 & child[0].message = 1 & child[1].message = 1;
end;

procedure clear_peer(var p: Peer; m: Message);
begin
  p.message := m;
  p.granted := 0;
  p.sent := 0;
  p.credit := 0;
  p.received := 0;
end;

procedure clear_stale(var l: Stale);
begin
  l.count := 0;
  undefine l.first;
end;

-- START

startstate
begin
  phase := RUN_FIRST;
  clear_engine();
  for d: Destination do clear_kept(d); end;
  for t: Tree do
    clear_peer(parent[t], 0);
    clear_stale(stale_broadcast[t]);
    clear_stale(stale_parent_grant[t]);
  end;
  for k: Child do
    clear_peer(child[k], 0);
    clear_stale(stale_child_flit[k]);
    clear_stale(stale_child_grant[k]);
  end;
  undefine dma_queue;
  dma_count := 0;
  dma_word := 0;
end;

-- SOFTWARE
-- The peers run the first message from the start. After the engine reset each peer
-- aborts it and starts the second, and the engine's start is written after all have.

rule "engine takes the start"
  !started & (phase = RUN_FIRST | (phase = IDLE_SECOND & peers_restarted()))
==>
var m: Message;
begin
  if phase = IDLE_SECOND then phase := RUN_SECOND; end;
  m := message();
  started := true;
  for d: Destination do
    if kept[d].valid & kept[d].message = m then credit[d] := kept[d].count; end;
    clear_kept(d);
  end;
  reserve();
end;

rule "engine reset aborts the first message"
  RESET = 1 & phase = RUN_FIRST & started
==>
begin
  clear_engine();
  for d: Destination do clear_kept(d); end;
  phase := IDLE_SECOND;
end;

-- HOST READS

rule "receive host flit"
  dma_count > 0
==>
var r: Request; p: Position;
begin
  r := dma_queue[0];
  if current(r.message) then
    assert pending_count > 0 & pending[0].tree = r.tree & pending[0].index = r.index "host flit for another request";
    if r.tree = 0 then
      assert r.index >= reduce_base & r.index < reduce_next "host flit without a slot";
      p := r.index - reduce_base;
      assert reduce[p].host = dma_word "host word out of order";
      reduce[p].host := reduce[p].host + 1;
    else
      assert r.index >= host_base & r.index < host_next "host flit without a slot";
      p := r.index - host_base;
      assert host[p].host = dma_word "host word out of order";
      host[p].host := host[p].host + 1;
    end;
    if dma_word + 1 = chunk_size(r.message, r.tree, r.index) then
      for j: 0..2 do pending[j] := pending[j + 1]; end;
      undefine pending[3];
      pending_count := pending_count - 1;
    end;
  end;
  if dma_word + 1 = chunk_size(r.message, r.tree, r.index) then
    for j: 0..DMA_DEPTH-2 do dma_queue[j] := dma_queue[j + 1]; end;
    undefine dma_queue[DMA_DEPTH - 1];
    dma_count := dma_count - 1;
    dma_word := 0;
  else
    dma_word := dma_word + 1;
  end;
end;

-- TRANSMIT

rule "send sum"
  running() & reduce_next > reduce_base & credit[PARENT0] > 0
  & reduce[0].sent < reduce[0].child[0] & reduce[0].sent < reduce[0].child[1] & reduce[0].sent < reduce[0].host
==>
var m: Message;
begin
  m := message();
  deliver_up(0, m, 2 * reduce_base + reduce[0].sent);
  credit[PARENT0] := credit[PARENT0] - 1;
  reduce[0].sent := reduce[0].sent + 1;
  if reduce[0].sent = chunk_size(m, 0, reduce_base) then release_reduce(); end;
  finish();
end;

rule "send leaf chunk"
  running() & host_next > host_base & credit[PARENT1] > 0 & host[0].sent < host[0].host
==>
var m: Message;
begin
  m := message();
  deliver_up(1, m, 2 * host_base + host[0].sent);
  credit[PARENT1] := credit[PARENT1] - 1;
  host[0].sent := host[0].sent + 1;
  if host[0].sent = chunk_size(m, 1, host_base) then release_host(); end;
  finish();
end;

ruleset k: Child do
  rule "forward broadcast"
    running() & credit[child_destination(k)] > 0
    & exists p: Position do
        p < broadcast_next[0] - broadcast_base[0]
        & broadcast[0][p].forward[k] < broadcast[0][p].fill
        & forall q: Position do
            q < p -> broadcast[0][q].forward[k] = chunk_size(message(), 0, broadcast_base[0] + q)
          end
      end
  ==>
  var m: Message; p: Position;
  begin
    m := message();
    p := 0;
    while broadcast[0][p].forward[k] = chunk_size(m, 0, broadcast_base[0] + p) do p := p + 1; end;
    deliver_forward(k, m, 2 * (broadcast_base[0] + p) + broadcast[0][p].forward[k]);
    credit[child_destination(k)] := credit[child_destination(k)] - 1;
    broadcast[0][p].forward[k] := broadcast[0][p].forward[k] + 1;
    release_broadcast(0);
    finish();
  end;
end;

-- HOST WRITES

ruleset t: Tree do
  rule "write host"
    running() & (!writing | writing_tree = t)
    & exists p: Position do
        p < broadcast_next[t] - broadcast_base[t]
        & broadcast[t][p].written < broadcast[t][p].fill
        & forall q: Position do
            q < p -> broadcast[t][q].written = chunk_size(message(), t, broadcast_base[t] + q)
          end
      end
  ==>
  var m: Message; p: Position;
  begin
    m := message();
    p := 0;
    while broadcast[t][p].written = chunk_size(m, t, broadcast_base[t] + p) do p := p + 1; end;
    broadcast[t][p].written := broadcast[t][p].written + 1;
    if broadcast[t][p].written = chunk_size(m, t, broadcast_base[t] + p) then
      writing := false;
      undefine writing_tree;
    else
      writing := true;
      writing_tree := t;
    end;
    release_broadcast(t);
    finish();
  end;
end;

-- PARENTS

ruleset t: Tree do
  rule "parent restarts"
    parent[t].message = 0 & phase = IDLE_SECOND
  ==>
  begin
    clear_peer(parent[t], 1);
  end;

  rule "parent grants"
    parent[t].granted < chunks(parent[t].message, t)
    & parent[t].granted - chunks_done(parent[t].message, t, parent[t].received) < POOL
    & (delayed(parent[t].message) | stale_parent_grant[t].count = 0)
  ==>
  var m: Message;
  begin
    m := parent[t].message;
    if delayed(m) then
      push_stale(stale_parent_grant[t], parent[t].granted);
    else
      take_grant(parent_destination(t), m, chunk_size(m, t, parent[t].granted));
    end;
    parent[t].granted := parent[t].granted + 1;
  end;

  rule "parent broadcasts"
    may_send(t = 0, parent[t].message)
    & parent[t].credit > 0 & parent[t].sent < parent[t].received
    & (delayed(parent[t].message) | stale_broadcast[t].count = 0)
  ==>
  var m: Message;
  begin
    m := parent[t].message;
    if delayed(m) then
      push_stale(stale_broadcast[t], parent[t].sent);
    else
      take_broadcast_flit(t, m, parent[t].sent);
    end;
    parent[t].sent := parent[t].sent + 1;
    parent[t].credit := parent[t].credit - 1;
  end;

  rule "stale parent grant arrives"
    stale_parent_grant[t].count > 0
  ==>
  begin
    take_grant(parent_destination(t), 0, chunk_size(0, t, stale_parent_grant[t].first));
    pop_stale(stale_parent_grant[t]);
  end;

  rule "stale broadcast flit arrives"
    stale_broadcast[t].count > 0
  ==>
  begin
    take_broadcast_flit(t, 0, stale_broadcast[t].first);
    pop_stale(stale_broadcast[t]);
  end;
end;

-- CHILDREN

ruleset k: Child do
  rule "child restarts"
    child[k].message = 0 & phase = IDLE_SECOND
  ==>
  begin
    clear_peer(child[k], 1);
  end;

  rule "child sends"
    may_send(k = 0, child[k].message)
    & child[k].credit > 0
    & (delayed(child[k].message) | stale_child_flit[k].count = 0)
  ==>
  var m: Message;
  begin
    m := child[k].message;
    assert child[k].sent < words(m, 0) "child credit beyond its chunks";
    if delayed(m) then
      push_stale(stale_child_flit[k], child[k].sent);
    else
      take_child_flit(k, m, child[k].sent);
    end;
    child[k].sent := child[k].sent + 1;
    child[k].credit := child[k].credit - 1;
  end;

  rule "child grants"
    may_send(k = 0, child[k].message)
    & child[k].granted < chunks(child[k].message, 0)
    & child[k].granted - chunks_done(child[k].message, 0, child[k].received) < POOL
    & (delayed(child[k].message) | stale_child_grant[k].count = 0)
  ==>
  var m: Message;
  begin
    m := child[k].message;
    if delayed(m) then
      push_stale(stale_child_grant[k], child[k].granted);
    else
      take_grant(child_destination(k), m, chunk_size(m, 0, child[k].granted));
    end;
    child[k].granted := child[k].granted + 1;
  end;

  rule "stale child grant arrives"
    stale_child_grant[k].count > 0
  ==>
  begin
    take_grant(child_destination(k), 0, chunk_size(0, 0, stale_child_grant[k].first));
    pop_stale(stale_child_grant[k]);
  end;

  rule "stale child flit arrives"
    stale_child_flit[k].count > 0
  ==>
  begin
    take_child_flit(k, 0, stale_child_flit[k].first);
    pop_stale(stale_child_flit[k]);
  end;
end;

-- PROPERTIES

function quiet(): boolean;
begin
  for t: Tree do
    if stale_broadcast[t].count > 0 | stale_parent_grant[t].count > 0 then return false; end;
  end;
  for k: Child do
    if stale_child_flit[k].count > 0 | stale_child_grant[k].count > 0 then return false; end;
  end;
  return dma_count = 0;
end;

function peers_complete(): boolean;
var m: Message;
begin
  m := message();
  for t: Tree do
    if parent[t].received != words(m, t) | parent[t].sent != words(m, t) then return false; end;
  end;
  for k: Child do
    if child[k].received != words(m, 0) | child[k].sent != words(m, 0) then return false; end;
  end;
  return true;
end;

-- COVERAGE
-- Each must be reached, or the run fails.

cover "a peer holds two of our grants"
  child[0].message = 0 & child[0].credit = words_of(0, 0, POOL);

cover "the engine holds two grants of a peer"
  message() = 0 & credit[PARENT0] = words_of(0, 0, POOL);

cover "a grant kept before the start"
  phase = RUN_FIRST & !started & kept[PARENT0].valid;

cover "a pool reused"
  chunks(0, 0) <= POOL | reduce_base > 0 & reduce_next - reduce_base = POOL;

cover "a forward waits for child credit"
  running() & credit[CHILD1] = 0 & broadcast_next[0] > broadcast_base[0]
  & broadcast[0][0].forward[1] < broadcast[0][0].fill;

cover "a stale flit in flight after the new start"
  RESET = 0 | (running() & message() = 1 & stale_child_flit[0].count > 0);

cover "a stale broadcast in flight after the new start"
  RESET = 0 | (running() & message() = 1 & stale_broadcast[0].count > 0);

cover "a stale grant in flight after the new start"
  RESET = 0 | (running() & message() = 1 & stale_parent_grant[0].count > 0);

cover "a new grant kept while another parent's old grant is in flight"
  RESET = 0 | (kept[PARENT0].valid & kept[PARENT0].message = 1 & stale_parent_grant[1].count > 0);

cover "stale host data after the new start"
  RESET = 0 | (running() & message() = 1 & dma_count > 0 & dma_queue[0].message = 0);

cover "the new message completes"
  RESET = 0 | phase = DONE_SECOND;

invariant "engine holds slots only while running"
  running() | (reduce_next = 0 & host_next = 0 & broadcast_next[0] = 0 & broadcast_next[1] = 0
               & pending_count = 0 & credit[CHILD0] = 0 & credit[PARENT0] = 0 & credit[PARENT1] = 0);

invariant "no kept grant for the running message"
  forall d: Destination do !(running() & kept[d].valid & kept[d].message = message()) end;

-- Every rule advances a count, so the state graph has no cycles. A message therefore
-- completes from every state exactly when no state other than completion is stuck,
-- which the verifier's deadlock detection checks with this rule as the only way out.
rule "message complete"
  (phase = DONE_FIRST | phase = DONE_SECOND) & peers_complete() & quiet()
==>
begin
end;
