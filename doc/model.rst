Reference and protocol models
=============================

The engine has two kinds of model. A Python reference model gives the exact result of every sum and the
expected content of every outbound stream, and the testbench compares the RTL against it. Two Murphi models check
the credit, slot and issue rules for deadlock, ownership and order before and beside the RTL.

Reference model
---------------

``model/float_add.py`` adds FP32 and BF16 values bit-exactly. Every finite value is held as a signed integer in
units of the format's smallest subnormal, so the sum of two operands is exact and is rounded once to nearest
even. Subnormals are kept, overflow gives an infinity of the result's sign, and an exact zero is ``+0`` unless both
operands are ``-0``. The element sum is ``(child0 + child1) + host`` with a rounding after each addition.

A NaN operand decides the element before any addition. The result is the first NaN in the order child 0, child 1,
host, with its quiet bit set. We read the special-operand table in that way, so a host NaN wins over the canonical
NaN that ``+inf`` and ``-inf`` from the children would give. The slice must carry the NaN flags of the operands to
the last adder stage to do the same. An infinity difference with no NaN operand, including one made by an
overflow in the first addition, gives ``0x7FC00000`` or ``0x7FC0``. ``element_sum(..., canonical_nan=True)``
gives the canonical NaN for every NaN result, as the ``qnan`` revision does.

``model/allreduce_model.py`` models one node at flit level. ``node_outbound(config, inbound)`` takes the
configuration and the chunks that arrive from the children, the host and the parents, and returns:

.. list-table::
   :header-rows: 1

   * - field
     - content
   * - ``transmit[(tree, destination)]``
     - ordered ``Flit(chunk, word, last, data)`` per destination (0 child 0, 1 child 1, 2 parent)
   * - ``grants[(tree, role)]``
     - ``Grant(count, message)`` per peer in chunk order, role as on ``trn_rx_credit_role``
   * - ``dma_requests[tree]``
     - ``Tag(message, chunk)`` in ascending chunk order within the tree
   * - ``host_writes[tree]``
     - whole chunks in ascending order, words in order

The order between trees, and between destinations, is left to the engine. ``check_node`` compares raw port
records (``tuser``, ``tlast``, ``tdata``, grants and request tags) with the expected streams and returns a list of
mismatches. It also checks that chunks on ``dma_wr`` never interleave. ``random_inbound`` makes stimulus with a
share of special values, and ``receive_drop`` gives the counter for the receive dispatch cases that do not depend
on slot timing.

``Credits`` holds the transmit credit rule of the specification (Credits), one grant, start, flit or reset at a
time: six 9-bit counters, a kept grant with its own message number for each tree and role, and the counter that each
dropped grant raises. ``shared_kept=True`` gives a rule with one kept message number for all destinations, which
loses a peer's grant when grants of two peers cross. ``EventCounters`` holds the counters and ``EVENTS``:
``COUNT_DONE`` counts modulo 65,536, the error counters saturate, and a bit is set when its counter counts up.

``python3 -m pytest model`` runs 52 tests in about 30 s. FP32 addition is compared with numpy ``float32`` on one
million random pairs drawn from random encodings, small values, values near one and special values. NaN results
are compared by class, since the host's NaN rules differ. BF16 addition is compared with exact rational
arithmetic on 200,000 random pairs and on every finite BF16 value added to ``1.0``. Numpy is not used for BF16, because
a ``float32`` sum rounded again to BF16 can round twice. Further tests show that the vector check and the node
checker report a changed sum, a swapped flit, interleaved host-write chunks, a missing grant and a wrong message.

Vector files
~~~~~~~~~~~~

``python3 model/gen_vectors.py`` writes ``tests/cases/fp_vectors.hex``, and with ``--canonical-nan`` it writes
``tests/cases/fp_vectors_qnan.hex`` for the ``qnan`` revision. Each holds 294 lines that ``$readmemh`` reads into a
``logic [159:0]`` memory. A line is five 32-bit fields, most significant first, separated by underscores, with the
case named in a trailing comment.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 159:128
     - format, 0 FP32 or 1 BF16
   * - 127:96
     - child 0 operand
   * - 95:64
     - child 1 operand
   * - 63:32
     - host operand
   * - 31:0
     - expected sum

An FP32 line holds one case. A BF16 line holds two independent cases, one in bits 15:0 and one in bits 31:16 of
every field, as the two BF16 lanes of one 32-bit adder. The cases cover every sign of zero, subnormal inputs and
results, the overflow boundary including a tie that rounds to infinity, infinities of both signs and their
differences, NaN payloads in each operand position and in several at once, exact cancellation, ties to even in
either addition, sums whose result depends on the order of the additions, and random operands.
``python3 model/gen_vectors.py --check FILE`` compares a file with the model.

Protocol models
---------------

Both models use two-flit chunks, with the message's last chunk one flit long. The interior tree is tree 0. They
are run by ``make -f model.mk model``, which compiles the generated verifier with ``cc -O2 -mcx16 -pthread`` and
limits each run to three threads and five minutes. Every rule of both models advances a count or drains a
pipeline, so the state graph has no cycles other than a state left unchanged. Deadlock freedom is therefore
checked as the absence of any stuck state other than completion, and every message completes from every reachable
state. Cover statements name the situations that each run must reach, and a run that misses one fails.

Message protocol
~~~~~~~~~~~~~~~~

``model/messages.m`` holds this node, the parent of each tree, the two children of the interior tree and the DMA
engine. Each tree has two slots in each pool: two reduce slot sets and two broadcast slots in the interior tree,
and two host and two broadcast slots in the leaf tree. Peers also take two chunks ahead, so every counter can hold
two grants. Slots are reserved as soon as they are free, with one grant per reserved peer slot and one DMA request
per host slot. Sums wait for all three operand words, forwards for the broadcast word and the child's credit, and
the host-write stream takes one whole chunk at a time. The parents broadcast a word only after receiving ours, and
the DMA engine answers its requests in order.

A run may reset the engine while the first message is running. The peers then abort that message one at a time
and start the second, and the engine's start is written after all of them have. Until it aborts, child 0 can go on
sending flits and grants of the old message, the interior parent broadcasts and grants, and the leaf parent
grants, so that grants of two peers can cross. The DMA engine goes on answering the old requests. These reach
the engine after the reset, ahead of anything of the new message on the same link. Both messages use the same chunk
numbers, so only the message number tells the old flits apart.

The model checks that:

- a flit, grant or host flit of the running message always finds a reserved slot of its chunk and role, and
  words are written in order,
- old flits, grants and host data are never taken for the new message,
- every peer receives its words in order and never beyond the credits it granted,
- a peer's counters never exceed its slots, and the engine's counters never exceed the peers' grants,
- a message is done only when nothing of it is left to send, and
- every message completes.

Issue pipeline
~~~~~~~~~~~~~~

``model/issue.m`` follows the pipeline one clock cycle per rule. A received flit reaches the pick one cycle after
the receive port and writes its bank at the SRAM edge of that pick. A host operand write, a transmit read, the
three operand reads and a host-write read then take the banks that are still free, in that order. Word ``w`` of role
``r`` lies in bank ``(w + r) mod 4``. The pick takes the straight forward of a broadcast flit to child 0 first, then
alternates between the trees, and within the interior tree takes forwards before sum drains. A bypass, a transmit
read and a drain all reach the transmit port two cycles after the pick. Operand reads go into queues per role,
counting the reads in flight. A sum starts when all three heads are present, takes a parent credit, and needs room
in the sum FIFO counting the sums in the adders. Its result reaches the FIFO two cycles later. Host operand flits
wait in a buffer, and ``dma_rd_tready`` is the buffer's room at the start of the cycle. Host-write reads take a FIFO
credit, which returns one cycle after ``dma_wr`` accepts the flit. Our grants leave one a cycle in order of
reservation.

.. list-table:: Sizes against the design
   :header-rows: 1

   * - item
     - design
     - model
   * - slots per pool and tree
     - 4 to 8
     - 1
   * - operand queue per role
     - 4
     - 2
   * - sum FIFO, sum latency
     - 8, 8 cycles
     - 2, 2 cycles
   * - host operand buffer
     - 4
     - 2
   * - host-write FIFO
     - 8
     - 2
   * - pick to transmit port
     - 5 cycles
     - 2 cycles
   * - message
     - 1 to 2,097,151 flits
     - 5 flits, chunks of 2, 2 and 1 flits

The environment chooses every cycle which peer sends a flit, whether child 0 or the interior parent grants, and
whether the DMA engine delivers or ``dma_wr_tready`` is high. Child 1 and the leaf tree's parent grant as soon as
they have room. The model checks one access per bank per cycle, one flit per transmit port cycle, words in order
per destination and within credit, no overflow of any queue or FIFO, whole chunks in order on ``dma_wr``, that the
three operands of a sum belong to one word, and that a broadcast flit that finds child 0 with credit and no earlier
word waiting takes the bypass. That last check is the model's form of the 9-cycle bound.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - run
     - setting
     - states
     - time
   * - ``messages``
     - no reset, first message 9 flits
     - 5,543,603
     - 122 s
   * - ``messages-reset``
     - reset, messages of 5 and 3 flits
     - 4,745,969
     - 56 s
   * - ``issue``
     - DMA may hold back a chunk, ``dma_wr_tready`` high
     - 972,572
     - 143 s
   * - ``issue-write-stalls``
     - DMA eager, ``dma_wr_tready`` free
     - 272,398
     - 35 s

The ``messages`` runs' times were taken at a machine load of about 10.

Each model also has rule choices that a fault run reverses. A fault run passes only when the verifier stops with
its expected error, which shows that the check can fire.

.. list-table::
   :header-rows: 1

   * - fault run
     - change
     - error
   * - ``messages-fault-kept``
     - a grant for a third message is dropped
     - deadlock
   * - ``messages-fault-kept-shared``
     - one kept message number for all destinations
     - deadlock
   * - ``messages-fault-done``
     - done at the last host write
     - done with a forward pending
   * - ``messages-fault-message``
     - no message number match
     - host word out of order
   * - ``issue-fault-bypass``
     - bypass one cycle shorter than the other paths
     - two flits for one port cycle
   * - ``issue-fault-bank``
     - host-write read ignores the bank claims
     - two accesses to one bank
   * - ``issue-fault-credit``
     - sum starts without a parent credit
     - flit beyond the parent's credits

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Data values. A word is known by its position in its stream, so the models check where words go, and the reference
  model checks what they hold.
- Latency before a reset in the message model. Flits and grants arrive in the cycle they are sent until the
  reset, which keeps the run small. After it only child 0 and the interior parent have old flits and broadcasts in
  flight, and child 0 and both parents old grants.
- The credit limit of 511, role 3 and the grant for a just-completed message in the message model. The reference
  model's ``Credits`` holds them.
- Our transmit links in the message model. Our flits and grants reach the peer at once, so the peers never see old
  traffic of ours.
- More than one reset, and resets of the fabric clock domain, the start handshake and the registers.
- The engine reset in the issue model, and the receive dispatch drops, which the message model covers.
- The host-write path straight from the receive lane. Every host write is read from the SRAM.
- Slot reuse in the leaf tree in the issue model, and chunks longer than two flits, in which every fourth word of
  a role returns to the same bank.
- Sum FIFO overflow without the count of sums in the adders cannot happen at the model's size, so that rule rests
  on the RTL's FIFO assertion.

Findings
--------

Kept grants
  After an engine reset no message runs, and a grant of the aborted message that was still in flight is kept. If
  the peer's first grant for the new message, which arrives behind it, were dropped, the start would discard the old
  grant and the peer would wait for a chunk that is never sent (``messages-fault-kept``). Grants from one peer
  arrive in order, so a grant for a message that is neither running nor kept replaces the kept grant. Grants from
  different peers arrive in any order, so each destination keeps its own message number: with one number for all,
  one peer's old grant wipes another peer's kept grant for the new message (``messages-fault-kept-shared``, whose
  trace crosses child 0's old grant with child 1's new one).

Done
  A message was done when its last result flit was accepted on ``dma_wr``. The last forwards to the children can
  still wait for their credits at that point, and a done engine would drop them and report the message complete.
  A message is therefore done when its last result flit has been accepted and its last forward has left.

Host NaN after an infinity difference
  ``(+inf) + (-inf)`` from the children followed by a host NaN gives the host NaN, quieted, because the special
  operand table is taken over all three operands. A slice that simply propagates the first NaN at its second adder
  would give the canonical NaN instead.

Model decisions
  Slot pools were given two entries in the message model, so that a peer holds two grants at once, and one entry in
  the issue model, which is still enough for slots to be reused. Reservation is eager, and DMA requests follow the
  order of reservation. Peers abort the old message before any node starts the new one.

Testbench scenarios
-------------------

Each counterexample above, including those of the fault runs, is a scenario that the testbench must exercise:

- An engine reset while a parent's grant is in flight, with the parent starting the new message and granting
  before the engine's start is taken. The engine must send the new message's sums with the new grant.
- After an engine reset, one peer's grant for the new message kept before another peer's grant of the aborted
  message arrives (bench ``reset_kept_grants``).
- The last chunk's forward to child 1 held back by withheld credits after ``dma_wr`` has accepted the whole last
  chunk. ``EVENTS.DONE`` and ``COUNT_DONE`` must wait for the forward.
- An engine reset followed by a new message with the same chunk numbers, while the DMA engine still returns the
  old message's host data. No old word may reach a slot of the new message.
- A broadcast flit to the interior tree arriving while a sum drain or transmit read for the same port cycle is in
  the pipeline, with both child 0 credit and an empty forward backlog. The flit must leave at the bypass latency
  and the other flit in its own cycle.
- A host-write read of a broadcast word in the same cycle as a receive write or host operand write to its bank.
- A sum ready in every operand queue while the interior parent has no credit. No sum may start until a grant
  arrives.
- The cases ``a host operand write waits for its bank``, ``an operand queue full``, ``a sum waits for room in the
  sum FIFO`` and ``the host-write FIFO full`` that the issue model reaches, each with traffic on both trees.
- Every line of both vector files at the slice, and the host NaN after an infinity difference in an engine run.
