Interface of the allreduce engine
=================================

The allreduce engine takes part in a two-tree allreduce on behalf of one host. A message of ``LENGTH`` flits
(64 bytes each) is cut into chunks of 32 flits, and chunk ``c`` travels on tree ``c mod 2``. The node is interior
in one tree (``CONFIG.INTERIOR_TREE``) and a leaf in the other. This document gives everything that can be seen at
the ports and registers, and is the reference for the testbench and the Python model in ``model/``.

Chunks and their flow
---------------------

With ``L`` = ``LENGTH`` the message has ``C = ceil(L / 32)`` chunks. Chunk ``c`` holds ``n(c) = 32`` flits, except
the last, which holds ``L - 32 (C - 1)``. Words of a chunk are numbered 0 to ``n(c) - 1`` and always travel in that
order on every link.

For a chunk of the interior tree the engine:

1. receives ``n(c)`` flits from child 0 and ``n(c)`` flits from child 1, and reads the host's chunk over ``dma_rd``,
2. sends the sum ``(child0 + child1) + host`` of each word to the parent,
3. receives the reduced chunk from the parent (the broadcast), sends it to child 0 and to child 1, and writes it to
   the host over ``dma_wr``.

For a chunk of the leaf tree the engine reads the host's chunk, sends it unchanged to the parent, receives the
broadcast and writes it to the host.

The element type is FP32, or BF16 when ``CONFIG.FORMAT`` is set. A flit holds 16 FP32 or 32 BF16 elements, element
``i`` in bits ``[32i+31:32i]`` or ``[16i+15:16i]``.

Ports
-----

Every port except ``ahb_*`` and ``frst_n`` belongs to ``clk``. All inputs are sampled and all outputs are driven by
registers at the port, except the reset gating described under Reset.

.. list-table:: Clocks, resets and test
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - engine clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - engine reset, active low, asynchronous assertion
   * - ``fclk``
     - in
     - 1
     - fabric clock, 2.0 ns, asynchronous to ``clk``
   * - ``frst_n``
     - in
     - 1
     - fabric reset, active low, asynchronous assertion
   * - ``test_mode``
     - in
     - 1
     - 1 bypasses the reset synchronizers; 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - scan shift; also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 56
     - scan chains; chains 0 to 31 run through the slices (four each), 32 to 54 through the ``clk`` logic, 55 through the ``fclk`` logic

.. list-table:: Transport receive (``trn_rx_``)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``trn_rx_tvalid``
     - in
     - 1
     - a flit is offered
   * - ``trn_rx_tready``
     - out
     - 1
     - 1 whenever the engine is out of reset; a flit is accepted at an edge where both are 1
   * - ``trn_rx_tdata``
     - in
     - 512
     - flit
   * - ``trn_rx_tlast``
     - in
     - 1
     - last flit of its chunk
   * - ``trn_rx_tuser``
     - in
     - 23
     - ``[15:0]`` chunk, ``[17:16]`` sender role, ``[18]`` tree, ``[22:19]`` message
   * - ``trn_rx_credit_valid``
     - out
     - 1
     - one credit grant this cycle
   * - ``trn_rx_credit_tree``
     - out
     - 1
     - tree of the peer that may send
   * - ``trn_rx_credit_role``
     - out
     - 2
     - role of that peer here: 0 child 0, 1 child 1, 3 parent
   * - ``trn_rx_credit_count``
     - out
     - 6
     - flits granted, 1 to 32
   * - ``trn_rx_credit_message``
     - out
     - 4
     - message that the grant belongs to

.. list-table:: Transport transmit (``trn_tx_``)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``trn_tx_tvalid``
     - out
     - 1
     - a flit is sent; the transport has no ready
   * - ``trn_tx_tdata``
     - out
     - 512
     - flit
   * - ``trn_tx_tlast``
     - out
     - 1
     - last flit of its chunk
   * - ``trn_tx_tuser``
     - out
     - 23
     - ``[15:0]`` chunk, ``[17:16]`` destination (0 child 0, 1 child 1, 2 parent), ``[18]`` tree, ``[22:19]`` message
   * - ``trn_tx_credit_valid``
     - in
     - 1
     - a peer grants credits
   * - ``trn_tx_credit_tree``
     - in
     - 1
     - tree of the granting peer
   * - ``trn_tx_credit_role``
     - in
     - 2
     - the granting peer as a destination: 0 child 0, 1 child 1, 2 parent
   * - ``trn_tx_credit_count``
     - in
     - 6
     - flits granted, 1 to 32
   * - ``trn_tx_credit_message``
     - in
     - 4
     - message that the grant belongs to

.. list-table:: Host streams (``dma_rd_``, ``dma_wr_``)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``dma_rd_req_valid``
     - out
     - 1
     - request for one host chunk; held, with its tag, until taken
   * - ``dma_rd_req_ready``
     - in
     - 1
     - the DMA engine takes the request at an edge where both are 1
   * - ``dma_rd_req_tag``
     - out
     - 20
     - ``[15:0]`` chunk, ``[19:16]`` message
   * - ``dma_rd_tvalid``
     - in
     - 1
     - host operand flit offered
   * - ``dma_rd_tready``
     - out
     - 1
     - the engine accepts it
   * - ``dma_rd_tdata``
     - in
     - 512
     - host operand flit
   * - ``dma_rd_tlast``
     - in
     - 1
     - last flit of the chunk
   * - ``dma_rd_tuser``
     - in
     - 20
     - tag of the request that the flit answers
   * - ``dma_wr_tvalid``
     - out
     - 1
     - result flit offered; held until accepted
   * - ``dma_wr_tready``
     - in
     - 1
     - the DMA engine accepts it
   * - ``dma_wr_tdata``
     - out
     - 512
     - result flit (the broadcast)
   * - ``dma_wr_tlast``
     - out
     - 1
     - last flit of the chunk
   * - ``dma_wr_tuser``
     - out
     - 20
     - ``[15:0]`` chunk, ``[19:16]`` message

.. list-table:: Control (``ahb_``, on ``fclk``)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - out
     - 1, 32, 1
     - AHB-Lite slave outputs
   * - ``ahb_irq``
     - out
     - 1
     - level interrupt, ``EVENTS`` and ``IRQ_ENABLE``

Credits
-------

Every transport link is credit based, one credit per flit, and credits belong to one message.

We grant. When the engine reserves a slot for a peer's chunk it grants that peer exactly ``n(c)`` credits, in one
grant on ``trn_rx_credit_*``. Grants to one peer come in chunk order. Child 0 and child 1 of the interior tree are
granted when a reduce slot set is reserved for the chunk, and the parent of each tree when a broadcast slot is
reserved. The engine grants only for the running message and only after it has started, so a correct peer never
sends a flit that has no slot. At most one grant leaves per cycle.

We are granted. The engine keeps a 9-bit counter for each tree and destination, and beside it a kept grant with its
own message number, for one message besides the running one. A grant for the running message adds to its counter. A
grant for another message is kept apart and becomes the counter's value when that message starts, so that a peer
that starts before us loses nothing. A grant for another number than its destination's kept one replaces that kept
grant alone, which is counted as ``STALE_CREDIT``. Grants from one peer arrive in order, so the newest message number
is the one to keep: after an engine reset a grant of the aborted message may still arrive before the new message's.
Grants from different peers arrive in any order, so each destination keeps its own. A grant for the message that has
just completed while no message runs, and a grant with role 3, are dropped and counted as ``STALE_CREDIT``. Once the
next message runs, a grant for the completed one is a grant for another message, as above. A grant that would take a
counter beyond 511 is dropped and counted as ``CREDIT_OVERFLOW``. Every flit sent on ``trn_tx`` uses one credit of its
destination. A start drops every kept grant whose message is not the new one, without counting it.

Receive dispatch
----------------

A flit accepted on ``trn_rx`` is matched against the running message. It is dropped and counted when:

.. list-table::
   :header-rows: 1

   * - case
     - counter
   * - no message is running, or ``tuser`` message differs from the running one
     - ``STALE_RX``
   * - the role is 2, a child role arrives on the leaf tree, or its chunk has no reserved slot for that role and tree
     - ``RX_MISMATCH``
   * - the slot already holds ``n(c)`` words, or ``tlast`` is set on a word other than ``n(c) - 1`` or clear on that word
     - ``RX_MISMATCH``

A dropped flit changes nothing else. Words are taken in arrival order, so the word number is the number of words of
that chunk and role received before it.

Host streams
------------

The engine requests host chunk ``c`` with tag ``{message, c}`` once it has reserved the slot that will hold it,
interior and leaf chunks in the order of reservation. The DMA engine answers requests in order, with ``n(c)`` flits
and ``tlast`` on the last. A flit is written when its tag equals the oldest open request and ``tlast`` agrees with the
word number. A flit that arrives while no message runs, or whose message differs from the running message, is dropped and
counted as ``STALE_DMA``. Any other
flit that does not match is dropped and counted as ``DMA_MISMATCH``. ``dma_rd_tready`` is 1 out of reset, and falls
for some cycles when the engine's four-flit host operand buffer fills, which happens when receive writes take the
banks that host writes need. The DMA engine must honour it.

Results leave on ``dma_wr`` one whole chunk at a time, words in order, with ``tuser`` ``{message, c}`` and ``tlast``
on word ``n(c) - 1``. Chunks of one tree leave in ascending order. The order between the two trees' chunks is free.
``dma_wr_tready`` may stay low for any time. The engine keeps ``tvalid`` and the flit until the transfer.

Transmit order
--------------

At most one flit leaves per cycle. Words to one destination leave in chunk and word order, and never beyond that
destination's credits. When flits of both trees are ready, the engine alternates between the trees. Within the
interior tree, broadcast forwards go ahead of sums. Which tree goes first at a start is free.

A broadcast flit of the interior tree goes to child 0 straight from the receive port when it can. If it is accepted
at edge ``k``, is word ``j`` of child 0's forward stream (counting every broadcast word of the interior tree in
the message), child 0's grants accepted up to edge ``k`` exceed ``j`` in total, and word ``j - 1`` of that stream
appeared on ``trn_tx`` no later than edge ``k + 7``, then the flit appears on ``trn_tx`` to child 0 no later than
edge ``k + 9``. The engine reaches it at ``k + 8``. Otherwise the flit goes from the buffer later, still in order.

Pick between the trees in the ``yield`` revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In each cycle the engine picks at most one flit for ``trn_tx``. The straight forward to child 0 goes first. Otherwise
each tree offers its next flit, which for the interior tree is a forward (child 0 and child 1 in turn) ahead of a sum,
and for the leaf tree its next leaf send. A forward or leaf send is offered only while its destination has a credit.
When one tree offers a flit, that flit is sent. When both do, the two revisions of the top differ only in the case
below.

.. list-table:: Pick when both trees offer a flit
   :header-rows: 1

   * - credits of the two destinations
     - base
     - ``yield``
   * - both 4 or more, or both fewer than 4
     - the trees alternate
     - the trees alternate
   * - one fewer than 4, the other 4 or more
     - the trees alternate
     - the tree whose destination has 4 or more is sent, and the other keeps its turn

A destination's credits are its counter (see Credits) at the cycle of the pick. For a sum the counter is the
parent's, which no longer includes the credits that sums already started have taken. The straight forward to child 0
never yields, so the broadcast bound above holds in both revisions. The reference model gives the ``yield`` pick
with ``transmit_pick(..., yield_rule=True)`` in ``model/allreduce_model.py``.

Sums and special values
-----------------------

Each element of a sum is ``(child0 + child1) + host``, with IEEE 754 addition in the element format, rounded to
nearest even after each addition. Subnormal inputs and results are kept. A result too large for the format is an
infinity of its sign. An exact zero result is ``+0``, except that ``(-0) + (-0)`` is ``-0``.

.. list-table:: Special operands
   :header-rows: 1

   * - operands
     - result
   * - a NaN operand
     - that NaN with its quiet bit set (bit 22 in FP32, bit 6 in BF16)
   * - NaNs in more than one operand
     - the first in the order child 0, child 1, host
   * - infinities of opposite sign, no NaN
     - the canonical quiet NaN, ``0x7FC00000`` or ``0x7FC0``

Leaf sends and broadcasts never pass through an adder, so ``-0`` and NaN payloads arrive unchanged at the parent, the
children and the host.

NaN results in the ``qnan`` revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slices come in two revisions, which differ only in the result of a sum with a NaN operand. The base revision
follows the table above. In the ``qnan`` revision, a sum with a NaN in any of its three operands gives the
canonical quiet NaN of its format, whatever the sign and payload of that NaN. The two BF16 lanes of a 32-bit word
are decided apart, so a NaN in one lane leaves the sum in the other lane as it is.

.. list-table:: NaN results by revision
   :header-rows: 1

   * - operands
     - base
     - ``qnan``
   * - a NaN operand
     - that NaN with its quiet bit set
     - ``0x7FC00000``, or ``0x7FC0`` in a BF16 lane
   * - NaNs in more than one operand
     - the first in the order child 0, child 1, host, with its quiet bit set
     - ``0x7FC00000``, or ``0x7FC0`` in a BF16 lane
   * - infinities of opposite sign, no NaN
     - ``0x7FC00000``, or ``0x7FC0`` in a BF16 lane
     - the same

Every other sum, leaf send and broadcast is the same in both revisions. The reference model gives the ``qnan``
results when ``element_sum`` and ``flit_sum`` in ``model/float_add.py`` are called with ``canonical_nan=True``, and
the testbench when it runs with ``+canonical_nan``.

Registers
---------

The registers sit on the AHB-Lite port at ``fclk``. Every register is 32 bits wide and word aligned. Any ``hsize``
of 32 bits or less reads the whole word. A write of less than 32 bits writes the whole ``hwdata`` word to the
register at the word address. Bits that the table does not name read 0, and writes to them are ignored. Writes to RO
registers are ignored with an OKAY response. Unmapped addresses read 0, and writes to them are ignored with an OKAY
response. An ERROR response takes two cycles, as the
protocol requires.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x41520001``
     - identification
   * - ``0x004``
     - ``CONTROL``
     - RW
     - 0
     - write bit 0 ``START``: start a message. Read bit 0 ``START_PENDING``
   * - ``0x008``
     - ``CONFIG``
     - RW
     - 0
     - bit 0 ``FORMAT`` (0 FP32, 1 BF16), bit 1 ``INTERIOR_TREE``, bits 7:4 ``MESSAGE``
   * - ``0x00C``
     - ``LENGTH``
     - RW
     - 0
     - bits 20:0, message length in flits, 1 to 2,097,151
   * - ``0x010``
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``BUSY`` (a message runs), bit 1 ``ENGINE_RESET`` (the engine is in reset)
   * - ``0x014``
     - ``EVENTS``
     - W1C
     - 0
     - bit 0 ``DONE``, 1 ``RX_MISMATCH``, 2 ``CREDIT_OVERFLOW``, 3 ``DMA_MISMATCH``, 4 ``STALE_RX``,
       5 ``STALE_CREDIT``, 6 ``STALE_DMA``, 7 ``ABORTED``
   * - ``0x018``
     - ``IRQ_ENABLE``
     - RW
     - 0
     - one enable per ``EVENTS`` bit
   * - ``0x020`` to ``0x034``
     - ``COUNT_RX_MISMATCH``, ``COUNT_CREDIT_OVERFLOW``, ``COUNT_DMA_MISMATCH``, ``COUNT_STALE_RX``, ``COUNT_STALE_CREDIT``, ``COUNT_STALE_DMA``
     - RO
     - 0 (see Reset)
     - bits 15:0, events since the engine's reset, saturating at ``0xFFFF``
   * - ``0x038``
     - ``COUNT_DONE``
     - RO
     - 0 (see Reset)
     - bits 15:0, messages completed since the engine's reset, modulo 65,536

``ahb_irq`` is 1 while any bit of ``EVENTS & IRQ_ENABLE`` is 1.

Starting a message
~~~~~~~~~~~~~~~~~~

A write of 1 to ``CONTROL.START`` copies ``CONFIG`` and ``LENGTH`` into a shadow and hands them to the engine. Any
write to ``CONTROL`` gets an ERROR response, and has no effect, when a start is already pending, when
``STATUS.ENGINE_RESET`` is 1, or when ``LENGTH`` is 0. The response is decided in the address phase, before the write
data is known, so this holds for a write of 0 too. A write to ``CONFIG`` or ``LENGTH`` while a start is pending gets an ERROR response and
leaves the register unchanged. The engine takes the start when it is idle, so a start written while a message runs
waits until that message is done. The pending flag clears when the engine has taken the configuration, within 10
``fclk`` cycles of a START to an idle engine. ``STATUS``, the counters and ``EVENTS`` follow the engine within 20
``fclk`` cycles (the status lag). ``BUSY`` can therefore rise after ``START_PENDING`` has cleared: ``START_PENDING``
and ``BUSY`` both 0 do not show that a message is done. ``EVENTS.DONE`` and ``COUNT_DONE`` do.

A message is done when its last result flit has been accepted on ``dma_wr`` and its last forward has left on
``trn_tx``, since a child short of credits can hold a forward back after the host has its last chunk. The engine then
counts it in ``COUNT_DONE``, ``EVENTS.DONE`` is set, and ``STATUS.BUSY`` falls. Software gives each message a new ``MESSAGE`` number, so that flits,
grants and DMA data of an earlier or aborted message are told apart.

Events and counters
~~~~~~~~~~~~~~~~~~~

An ``EVENTS`` bit is set when its counter (or ``COUNT_DONE``) is seen to count up, and cleared by writing 1 to it. A
count seen in the same cycle as the clearing write leaves the bit set. A counter's return to 0 at an engine reset sets
no bit, nor does its return to the engine's count after a fabric reset. An event counted less than the status lag
before a fabric reset, or during it, may set its bit after the release. ``ABORTED`` is set when the engine is reset
while ``STATUS.BUSY`` is 1.

An engine reset clears the counters, so an event less than the status lag before it may never be counted or set its
bit. A message done in that time can end with ``ABORTED`` and without ``DONE``, and a message taken in that time can
end with neither.

Reset
-----

Both resets are asserted asynchronously and released through two-stage synchronizers in their own clock domain.
With ``test_mode`` at 1 the synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n`` alone
     - 20 ns
     - the running message is aborted, every slot, credit, request and counter of the engine is cleared; the
       fabric side sees ``ENGINE_RESET``, cancels a pending start and answers a new start with ERROR until the
       engine is out of reset; ``CONFIG``, ``LENGTH``, ``IRQ_ENABLE`` and ``EVENTS`` keep their values
   * - ``frst_n`` alone
     - 20 ns
     - the registers return to their reset values; ``STATUS`` and the counters read 0 until the status has
       followed the engine, and from then on the engine's state and its counts since its own reset; a running
       message goes on undisturbed, and only its status updates are lost; a start whose handshake was under way may
       or may not have been taken. A taken start shows in ``STATUS.BUSY`` while its message runs, and afterwards as
       a step of ``COUNT_DONE``
   * - both
     - 20 ns
     - everything is cleared

From the edge at which a reset is asserted until its synchronizer releases it, every handshake output of its domain is
0: ``trn_rx_tready``, ``trn_rx_credit_valid``, ``trn_tx_tvalid``, ``dma_rd_req_valid``, ``dma_rd_tready`` and
``dma_wr_tvalid`` for ``rst_n``, and ``ahb_hreadyout`` for ``frst_n``. No transfer completes on a port while its
domain is in reset. The outputs are gated by the asynchronously asserted reset, so this holds from the first edge.
While the transport, the DMA engine or the AHB-Lite bus stay out of reset, ``rst_n`` must therefore be asserted
synchronously to ``clk`` and ``frst_n`` to ``fclk``, since the handshake outputs follow the reset combinationally. The
20 ns minimum covers ten ``fclk`` cycles, long enough for the ``rst_n`` synchronizer on the fabric side to see the
reset and for both crossing handshakes to settle, and more than the twelve ``clk`` cycles that flush the slices'
pipelines. Each handshake returns to idle, except the status handshake under ``frst_n`` alone: its engine side does
not see that reset and keeps a snapshot on offer, which may be older than the reset. The fabric side takes that
snapshot after the release only as the base of the ``EVENTS`` comparison, so ``STATUS`` and the counters show only
snapshots taken after the release.

After a reset ends, an access in the first cycle in which its port is ready is taken normally. ``trn_tx_credit``
has no ready: a grant is taken from the first cycle in which ``trn_rx_tready`` is 1, and one offered a cycle earlier
may be taken. Any earlier grant is lost, so the transport holds grants back until ``trn_rx_tready`` is 1. Host
data and grants that belong to no open request or message are dropped and counted, as above.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - a slice's SRAM bank, each edge
     - receive write, host operand write, transmit read, operand reads, host-write read
     - in that priority; one access per bank per edge, the others wait; only ``dma_rd_tready`` and the timing of
       flits show it
   * - the transmit port, each cycle
     - forward to child 0 from the receive port, and the pick of both trees
     - the straight forward first; the trees alternate when both are ready
   * - a destination's credit counter, one cycle
     - a grant and a sent flit
     - both take effect
   * - ``trn_rx_credit``, each cycle
     - grants for several peers
     - one grant a cycle, in order of reservation
   * - ``dma_wr``
     - chunks of both trees
     - whole chunks, order between trees free
   * - ``EVENTS`` bit, one cycle
     - a new event and a clearing write
     - the bit stays set
   * - ``CONTROL.START``
     - a start while one is pending or the engine is in reset
     - ERROR, no effect
   * - a transfer and the write before it
     - a transfer whose address phase is the data phase of a write
     - the transfer sees that write: a START right after a ``LENGTH`` write sees the new ``LENGTH``, and a
       ``CONFIG`` or ``LENGTH`` write right after an accepted START gets ERROR
