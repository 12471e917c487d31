Plan of the allreduce engine
============================

The allreduce engine is the collective offload of a 400G NIC. An allreduce message is cut into chunks of 32 flits
(2 KiB), the last one possibly shorter, and the chunks are striped over two complementary binary spanning trees.
Chunk ``c`` travels on tree ``c mod 2``. Our node is interior in one tree and a leaf in the other, as
``CONFIG.INTERIOR_TREE`` selects.

- In the interior tree we receive a chunk from each child, add both to the host's chunk and send the sum to the
  parent. The parent's broadcast of the reduced chunk comes back, and we forward it to both children and write it to
  the host.
- In the leaf tree we send the host's chunk unchanged to the parent, receive the broadcast and write it to the host.

Sums are element-wise FP32 or BF16, always ``(child0 + child1) + host``, rounded to nearest even after each addition.
Leaf sends and broadcasts never pass through an adder. What is seen at the ports and registers is specified in
`Interface of the allreduce engine`_, and this plan says how we build it in ASAP7 with the engine clock ``clk`` at
943 ps and the fabric clock ``fclk`` at 2 ns.

.. _Interface of the allreduce engine: interface.html

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - placed
     - sign-off name
     - ECO revision
   * - top
     - ``allreduce_engine``
     - once
     - ``engine``
     - ``yield``
   * - partition
     - ``reduction_slice``
     - 8 times, ``u_slice_0`` to ``u_slice_7``
     - ``slice``
     - ``qnan``

The top holds the control and the wide lanes:

- port registers in a west strip (transport) and an east strip (DMA), with only a register between a pin and the
  logic
- receive dispatch, which steers each received flit and each host operand flit to its slot by tree and role and
  computes bank and row
- one chunk-slot table per tree, whose pools are rings
- the issue scheduler with its one-cycle pick loop, the credit counters and the host read requester
- transmit assembly (west) and host-write assembly with its 8-entry FIFO (east)
- the control registers on ``fclk``, the reset synchronizers and the clock gates

Slice ``i`` holds bits ``[64i+63:64i]`` of every flit. It is pure datapath, and every action comes as a registered
command from the top, the same for all eight slices. It contains:

- four ``fakeram_256x64`` macros behind ``sram_256x64`` wrappers, one per bank
- three operand queues of four entries (child 0, child 1, host)
- four dual-mode adders of 32 bits, each one FP32 lane or two BF16 lanes in 4 stages, two for ``child0 + child1``
  and two that add the host word
- a sum FIFO of eight entries
- the output registers of the transmit lane (``tx_word``) and the host-write lane (``hw_word``)

The slice has no reset. The top holds every command field at 0 while the engine is in reset, which is longer than
the slice's pipeline, so every valid bit in the slice clears by itself.

Buffers and banks
-----------------

A slot is the buffer of one chunk in one role. The roles are child 0, child 1, host and broadcast, numbered
``r`` = 0 to 3. Each slice keeps 32 words of a slot, spread over the four banks with 8 rows in each. Word ``w`` of
a slot in role ``r`` lies in bank ``(w + r) mod 4`` at row ``slot * 8 + w / 4``.

.. list-table:: Bank of a word
   :header-rows: 1

   * - ``w mod 4``
     - child 0
     - child 1
     - host
     - broadcast
   * - 0
     - 0
     - 1
     - 2
     - 3
   * - 1
     - 1
     - 2
     - 3
     - 0
   * - 2
     - 2
     - 3
     - 0
     - 1
   * - 3
     - 3
     - 0
     - 1
     - 2

The three operands of one word therefore lie in three different banks, and consecutive words of one stream visit
the banks in turn.

Tree ``t`` owns slots ``t*S`` to ``t*S + S - 1``, where S is the parameter ``SLOTS_PER_TREE``. The interior tree
splits its slots into S/4 reduce sets (a child 0, a child 1 and a host slot, reserved together) and S/4 broadcast
slots. The leaf tree has S/2 host slots and S/2 broadcast slots. Separate pools keep a broadcast from ever waiting
for a reduce slot, which would close a dependency loop through our parent's and our children's slots. Chunks of one
tree are reserved, filled and freed in chunk order, so each pool is a ring with head and tail indices and per-slot
fill counts.

The two trees use ``2S`` slots of 8 rows, which is ``16S`` rows of each bank. At S = 16 that is 256 rows, which
fills the 256x64 macros exactly, so S cannot grow beyond 16 without more storage. S must be a multiple of 4 for the
interior tree's split, and the rate is planned for S of 8 and more, which leaves 8, 12 and 16 as legal values.

.. list-table:: Pools by S
   :header-rows: 1

   * - S
     - interior reduce sets
     - interior broadcast slots
     - leaf host slots
     - leaf broadcast slots
     - rows used
   * - 8
     - 2
     - 2
     - 4
     - 4
     - 128
   * - 12
     - 3
     - 3
     - 6
     - 6
     - 192
   * - 16
     - 4
     - 4
     - 8
     - 8
     - 256

We plan S = 16 and set it after trial synthesis.

Pipeline
--------

Edges are counted from the receive port register.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - place
   * - E0
     - transport and DMA port registers
     - west and east strips
   * - E1
     - dispatch register (decode, slot, word, bank and row, lanes held)
     - spine, west
   * - E2
     - pick register (the scheduler's decisions for this cycle, lanes aligned)
     - spine, west
   * - E3
     - column register (the command, and the receive and host words of the column's two slices)
     - spine, beside each column
   * - E4
     - slice input register
     - slice
   * - E5
     - SRAM access (writes and reads)
     - slice
   * - E6
     - slice output registers, operand queue write
     - slice
   * - E7
     - column return register
     - spine
   * - E8
     - transmit port register, or host-write FIFO write
     - west strip, east strip

Every source of the transmit lane reaches the transmit port at E8, six cycles after its pick at E2. This holds for
the bypass of a received flit (``tx_select`` 1), a read from SRAM (``tx_select`` 2) and the drain of a sum FIFO entry
(``tx_select`` 3). The same holds for the host-write lane, whose straight path from the receive lane and SRAM read
both reach the host-write FIFO at E8.

We rely on this equal-latency rule throughout. The pick decides the content of the transmit port exactly six cycles
ahead, one port cycle per pick, and the order of words to one destination is their pick order. No reservation of
future port cycles is needed.

Issue scheduler
---------------

The scheduler's inputs are registered: the dispatched receive flit, the head of the host operand buffer, the ring
pointers, the credit counters and the queue counts. In each cycle it decides the following.

Bank allocation
  Each bank takes one access per command, in this fixed priority.

  .. list-table::
     :header-rows: 1

     * - priority
       - access
       - when it waits
     * - 1
       - receive write
       - never, every valid matched flit is written
     * - 2
       - host operand write, from the head of a 4-entry buffer in the east strip
       - when a receive write takes its bank
     * - 3
       - transmit read (forward or leaf send)
       - the candidate is not picked while its bank is taken
     * - 4
       - operand reads of the head reduce set (child 0, child 1, host)
       - each reads its next word when the word is present, its queue has room and its bank is free
     * - 5
       - host-write read
       - when its bank is taken

  ``dma_rd_tready`` is a register computed from the host operand buffer's free entries, so no host flit is lost when
  writes wait.

Transmit pick
  At most one per cycle. The bypass goes first: a dispatched broadcast flit of the interior tree that is exactly
  child 0's next forward word, with a child 0 credit, goes out with ``tx_select`` 1 and needs no bank. Otherwise the
  trees alternate when both are ready. In the interior tree a forward (child 0 and child 1 in turn, next word present,
  a credit, bank free) goes ahead of a sum drain. The leaf tree's candidate is a leaf send of the head host slot.

Sum start
  At most one per cycle, independent of the transmit pick, as described under Sums.

Host-write pick
  The host-write stream writes whole chunks with words in order. When idle it takes the next broadcast chunk of
  either tree whose word 0 is present or arriving, alternating when both can, and keeps that chunk to its last word.
  A word goes straight from the receive lane when the dispatched flit is exactly the stream's next word, else from
  SRAM when it is present and its bank is free. The pick holds one credit per entry of the 8-entry host-write FIFO.
  Credits return over a registered path when ``dma_wr`` accepts a flit, so ``dma_wr_tready`` never stalls the lanes.
  ``dma_wr_tready`` steers only the port register's load, the FIFO's read index and its fill flags, all in the east
  strip. ``dma_rd_req_ready`` steers only the request port register and a skid register behind it, which takes the
  next request while the port is stalled.

Release and reservation
  A reduce set is released when all its sums have started, an interior broadcast slot when both forwards and the host
  write of all its words are picked, a leaf host slot when all its leaf sends are picked, and a leaf broadcast slot
  when its host write is picked. While chunks remain, each ring reserves its next chunk into a free slot, queues the
  credit grants to the peers that will fill it and, for host slots, a DMA request.

Credits are taken at the pick for forwards and leaf sends, and at the sum start for sums, so a drain needs none.

The pick loop holds the credit counters, the head word pointers and the alternation flag. Its readiness terms are
computed one cycle ahead from registered state, so the loop itself is an arbiter and counter updates. We keep it
within 80% of the period (754 ps) and leave 189 ps for the ``yield`` revision's compare.

Sums
----

The operands of a sum are read from SRAM one word at a time, whenever each one's bank is free, into the slice's
operand queue of its role. The queue is written at E6, four cycles after the read's pick. A sum starts when:

- the heads of all three queues hold the same word and have landed, which is two cycles or more after the last
  load
- the parent has a credit
- the sum FIFO has a free entry, counting sums in flight

The two adders in series take 8 stages, and the result lands in its FIFO entry so that a drain may be picked 8 cycles
or more after the start. At full rate one sum is needed every 4 cycles, so the 8-cycle latency keeps two entries
busy. The other six hold results whose drain waits behind forwards, which have priority in the interior tree.

Reading operands one at a time replaces a read of all three in one cycle. At full rate three given banks are rarely
free together, and that scheme sustained only about half the sums needed.

Bank load
---------

At full rate the engine handles one message flit every 2 cycles, half on each tree. We count bank accesses per 64
cycles, which covers 16 words of an interior chunk and 16 words of a leaf chunk.

.. list-table::
   :header-rows: 1

   * - access
     - per 64 cycles
     - reason
   * - receive writes
     - 64
     - one received flit per cycle, every one written
   * - host operand writes
     - 32
     - 16 interior and 16 leaf host words
   * - operand reads
     - 48
     - three operands for each of 16 sums
   * - forward reads
     - 16
     - child 1's copy of 16 broadcast words, child 0's goes by the bypass
   * - leaf send reads
     - 16
     - 16 leaf host words
   * - host-write reads
     - 0 to 32
     - 32 broadcast words, none read when all go straight from the receive lane
   * - total
     - 176 to 208
     - of 256 bank cycles (4 banks)

The banks are therefore busy 69% to 81% of cycles at full rate. The margin absorbs bank conflicts, which delay only
the lower-priority accesses.

Transmit port budget
--------------------

For a message of N flits, N/2 words are on each tree. Out of the node go N/2 sums, N forwards (two per interior
broadcast word) and N/2 leaf sends, 2N flits in all. Into the node come N child flits and N broadcast flits, again
2N. Both directions of the transport port are therefore busy in every cycle of the 2N cycles that the requirements
allow, and at full rate the transmit port is never free.

The workload run measures the ratio of cycles to flits for 2,048 flits at a link latency of 16 cycles each way. Its
goal of 2.25 leaves 0.25 cycles per flit, 512 cycles at that length, for fill and drain.

Broadcast bound
---------------

A broadcast flit of the interior tree accepted at edge ``k`` is captured by the port register at E0 = ``k``. If it is
child 0's next forward word and child 0 has a credit, the pick at E2 sends it by the bypass, and it reaches the
transmit port register at E8 = ``k + 8``. The fixed bound is ``k + 9``, so we have one cycle of margin.

The bypass wins its pick whenever it is eligible, because it goes ahead of alternation and equal latency means that
no earlier pick can claim its port cycle. The bound's condition therefore names only child 0's credit and the order of
child 0's stream, and not the state of the port. The testbench asserts the bound under exactly the condition in
`Interface of the allreduce engine`_ (Transmit order).

Credits and message numbers
---------------------------

The rules are in `Interface of the allreduce engine`_ (Credits, Receive dispatch and Host streams). In short:

- Every link is credit based, one credit per flit. Each grant carries a 4-bit message number, and so do the
  transport ``tuser`` fields and the DMA tags.
- We grant a peer exactly ``n(c)`` credits when we reserve a slot for its chunk, one grant per cycle, only for the
  running message. Grants of exactly ``n(c)`` leave no credit over after a short last chunk.
- We keep a 9-bit counter per tree and destination, and beside each a kept grant for one other message with its own
  message number, since grants of different peers arrive in any order (specification, Credits). A grant beyond 511
  is dropped and counted.
- Flits, grants and DMA data of another message are dropped and counted, never taken for the running one.
- The message number is software's and lives in ``CONFIG``, so it survives an engine reset.

The largest pool that a peer of this design grants against is the leaf tree's 8 broadcast slots at S = 16, which is
256 credits. A 9-bit counter holds that with a factor of two to spare.

Clocking
--------

- ``clk`` enters at the middle of the south edge, climbs the centre channel between columns 1 and 2, and feeds a
  trunk along the spine to both port strips and the eight slice clock pins.
- Port budgets count from the mean clock arrival at the port registers, so insertion delay cancels. We hold every
  port register within 25 ps of that mean, inside the 47 ps (5% of the period) that sign-off allows.
- ``fclk`` serves only the control registers, which sit near the AHB pins on the south edge.
- Clock gates are ``clock_gate`` wrappers of ICG cells with their test enable on ``scan_en``. We gate the slot table
  entries, the lane holding registers, the FIFO and queue entries, each adder stage and the slice output registers.
- The SRAM clock pins join the register tree after CTS.

The trunk is built by script ahead of the tree builder (``flow/engine/clock_trunk.tcl``). Two buffers take ``clk``
up the centre channel to a root at the middle of the spine. From there a balanced binary trunk runs west and east to
one node at each column centre, level with the slices' clock pins. Each column node drives its two slices and two
taps, one a quarter column either side of the centre, and the outer column nodes also drive a tap in their port
strip. Every register and clock gate of ``clk`` hangs on the tap nearest to it, and the tree builder builds only the
local trees below the taps.

A clock gate that drives a wide group of registers is clocked early by the depth of its own tree, and the enable's
setup check pays for that. The wide gates of the host-write FIFO, the host operand buffer and the lane registers
span up to 500 um of the spine, so we clone every gate until each copy drives at most 16 registers within 15 um,
and every copy is an ``ICGx5`` that drives its registers directly. Each copy has the original's enable and test
enable.

The taps differ in load, and within a tap the tree builder does not balance gated registers against free ones. A
second script (``flow/engine/clock_balance.tcl``) therefore treats every load of a tap, and every slice, as a
branch. It measures each branch's mean arrival at the slow corner (for a slice, the arrival at its pin plus the
slice's own insertion delay) and delays the early branches with chains of trunk buffers until all meet the latest.
Input registers get no lead of their own. An earlier tree clocked them 20 ps early for their hold, which broke port
skew.

Input hold
~~~~~~~~~~

An input's hold check meets the register's late arrival against the mean register's early one, with 5% derates on
either side, so a register at the mean arrival needs about 70 ps of input path at FF on top of its own offset. At
SS the same path must fit in the input budget's remainder, for a transport input about 200 ps less the register's
offset. A delay cell beside a register costs about three times its FF delay at SS, and a BUFx2 about twice. The tree
stage therefore delays every input at its register's D pin before any other hold repair
(``flow/engine/input_hold.tcl``): with delay cells where the endpoint's setup slack at SS allows them, else with
buffers, and it repeats after global routing. Left to the resizer, the delay went in at the ports, ahead of the port
buffers and of the logic that fans out from them, and stopped about 30 ps short on 500 receive inputs.

Hold between the levels
~~~~~~~~~~~~~~~~~~~~~~~

A slice's lane outputs (``tx_word``, ``hw_word``) are captured by the column's return registers in the top. The
slice's own constraints count from its mean register arrival, so a return register clocked later than that mean
takes the difference out of the path's hold slack. Flat timing of engine route 2 at FF gave these arrivals.

.. list-table::
   :header-rows: 1

   * - registers
     - earliest
     - mean
     - latest
   * - top
     - 284.9 ps
     - 318.5 ps
     - 351.8 ps
   * - slice 6, the earliest slice
     - 301.6 ps
     - 311.1 ps
     - 328.4 ps

A return register can therefore be clocked up to 351.8 - 311.1 = 40.7 ps after the mean of the slice that feeds it.
Hold inside a slice also reads 4 to 6 ps worse flat than alone, so we add 5 ps. Each lane output of the slice must
hold 46 ps past its mean arrival, which the slice SDC states as ``set_output_delay -min -46``. The slow corner needs
no more. Its skew is larger (54.4 ps), but the same paths are about 1.6 times slower there, so a path that holds
46 ps at FF holds about 74 ps at SS. No hold margin is added at the top for these paths, and flat timing checks them
on every slice instance.

With 28 ps of setup uncertainty and before derating, the budgets leave the following inside the block at each
port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay
     - left inside the block
   * - ``trn_*``
     - ``clk``, 943 ps
     - 613 ps
     - 302 ps
   * - ``dma_*``
     - ``clk``, 943 ps
     - 380 ps
     - 535 ps
   * - ``ahb_*``
     - ``fclk``, 2,000 ps
     - 1,000 ps
     - 972 ps

The transport ports are the tight ones, so their registers sit within 20 um of the pins.

Reset
-----

``rst_n`` and ``frst_n`` are asserted asynchronously and released through two-stage synchronizers in their own
domain. ``rst_n`` has a second synchronizer in the ``fclk`` domain, which shows the engine reset in ``STATUS``,
cancels a pending start and makes a new start answer ERROR. With ``test_mode`` at 1 the synchronizers are bypassed so
that the tester controls reset. Every other register has a synchronous reset or none, because ASAP7 has no scan flop
with an asynchronous reset.

The output flop of every handshake is ANDed with its domain's asynchronously asserted reset. The output falls as soon
as the reset is asserted, so no transfer completes at the next edge, although the flop itself clears only at that
edge. The engine's synchronizer sits with the control registers at the south middle, 360 um from the west pins, so
each port strip has a synchronizer of its own for this gating. A strip may leave reset one cycle before or after the
engine. Its ready outputs come from flops that the engine's reset clears, and the strip's logic reads them gated, so
either order is safe. Its valid outputs cannot be 1 so soon after reset, which an assertion in each unit checks.

Both resets have a minimum length of 20 ns, which is 10 ``fclk`` cycles and 21 ``clk`` cycles. It must cover:

- the slice pipelines, which have no reset and flush in 12 ``clk`` cycles (11.3 ns) of zero commands
- the fabric side, whose logic must see the engine reset at one ``fclk`` edge or more (2 ns) to cancel a pending
  start and mark the message aborted
- the start and status crossings, each a four-phase handshake that settles after one synchronizer delay in each
  direction, at most about 3 cycles of each clock (9 ns, estimate). Each returns to idle but the status crossing under
  ``frst_n`` alone, whose engine side does not see that reset and keeps its request and snapshot, perhaps from before
  the reset; the fabric side uses its first capture after the release only as the base of the ``EVENTS`` comparison
  and shows only the later ones

The reset behaviour at the ports is in `Interface of the allreduce engine`_ (Reset).

Scan
----

Flops are mapped to DFFHQN cells and swapped for SDFH scan flops by our own script after floorplan. Chains are
stitched by location after global placement, each in one clock domain with at most 1,000 flops. SDFH cells have only
a QN output, so data inverts at every flop of a chain. The reset synchronizer flops are the only ones with an
asynchronous clear, and they stay off the chains.

Once the clock tree is built, each chain keeps its flops but is put in a new order (``restitch_chains_by_arrival``
in ``flow/lib/scan.tcl``). The flops are grouped by the clock net that drives them, the groups run from the latest
fast-corner arrival to the earliest, and within a group the chain walks to the nearest flop. Every shift then goes
from a flop to one clocked no later, and its hold needs no delay beyond the flop's own clock-to-output. Chains
stitched by location alone crossed from early leaves to late ones, and in slice sign-off 2 about 3,300 of the
slice's 4,407 hold buffers sat on shift paths.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops (estimate)
     - per chain (estimate)
   * - slice
     - 4 (``scan_in[3:0]``)
     - about 3,600
     - about 900
   * - top, ``clk``
     - 23 (chains 32 to 54)
     - 10,000 to 16,000
     - at most about 700
   * - top, ``fclk``
     - 1 (chain 55)
     - a few hundred
     - a few hundred

The top has 56 scan ports. Chains 0 to 31 pass through the slices, four each. In ``shift`` mode every clock runs at
10 ns, so a chain of 1,000 flops loads in 10 us. The slice's four chains are close to the 1,000-flop limit, and a
fifth chain would need a new port on the partition.

Floorplan
---------

Slice
~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - plan
   * - die
     - about 168 x 84 um (estimate), 1:2 with the long edge horizontal, sized from the synthesized area
   * - utilization
     - 45%, counting standard cells, taps and macros over the core
   * - SRAMs
     - four 16.72 x 42.0 um macros along the north edge in two pairs (banks 0 and 1, banks 2 and 3)
   * - orientation
     - the left macro of each pair mirrored (MY), so that both pin edges face a logic channel of about 15 um
   * - logic
     - bank registers and SRAM hold buffers in the channels, adders between the SRAM row and the pin edge
   * - pins
     - all 347 signal pins on M5 along the south edge, which faces the spine

The SRAM row takes 4 x 16.72 + 2 x 15 = 97 um of the 168 um width and half the height. The macros cover 2,809 um2,
20% of the die, which leaves 25% of the die (about 3,500 um2, estimate) for standard cells at 45%. The 347 pins on a
168 um edge are one pin every 0.48 um, every tenth M5 track. The command pins are ordered to sit under the logic
they feed.

Top
~~~

.. list-table::
   :header-rows: 1

   * - item
     - plan
   * - die
     - about 750 x 250 um (3:1)
   * - north row
     - slices 0 to 3, R0, pins facing south onto the spine
   * - south row
     - slices 4 to 7, mirrored (MX), pins facing north onto the spine
   * - columns
     - column ``i`` holds slices ``i`` and ``i + 4``, counted from the west
   * - channels between slices
     - at most 12 um
   * - strips
     - west (transport) and east (DMA, host-write FIFO), about 20 um wide
   * - spine
     - about 80 um between the rows, holding the top logic

The width is 20 + 4 x 168 + 3 x 12 + 20 = 748 um, and the height 84 + 80 + 84 = 248 um.

The top crosses the slices on M7 only, which runs vertically, so every horizontal wire of the top runs in the spine.
Lanes run straight from the port strips to their columns and are registered at each column. At the cut between
columns ``j`` and ``j + 1`` the transport lanes carry ``512 - 128(j + 1)`` bits each way (receive and transmit) and the
DMA lanes ``128(j + 1)`` bits each way (host operand and host write). Every cut therefore carries 1,024 lane wires,
plus about 100 command wires (estimate). The 80 um spine offers 1,666 M4 tracks (48 nm pitch) and 1,250 M6 tracks
(64 nm), 2,916 in all, so the lanes and commands take 39% of them.

Port registers are placed beside their pins before global placement and held there, and so are the host-write
FIFO's entry flops, each within 60 um of the pin of the bit that it holds. Left to the placer, the entries spread
along the east half of the spine, between the column returns that write them and the port register that reads
them, and the read multiplexer ran up to 370 um to the port register within one cycle. Held in the east strip, the
entries leave the long wire to the column returns, whose path to an entry has a whole cycle and no logic.

Power
-----

- Slice: M1 and M2 followpins, M5 and M6 straps, supply pins on M6. The SRAM supply pins on M4 are strapped on M5.
- Top: M1 and M2 followpins in the spine and strips with M5 and M6 straps as in the slice, and M7 straps joined to the
  slices' M6 supply pins.
- The NIC feeds the block where its M8 straps, 40 um apart, cross our M7 straps. Over the 250 um height that is about
  six M8 straps.
- Static IR drop must stay within 3% on each rail. The drops of the two levels add, so the budget is split 1.0% for
  the slice and 2.0% for the top.
- Each SRAM is taken as 2.5 mW, 10 mW a slice and 80 mW for the 32 macros. This is an assumption, because the SRAM
  model has a typical view only.

Layers
------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - slice
     - top
   * - M1, M2
     - vertical, horizontal
     - cells, followpins
     - cells, followpins
   * - M3, M4
     - vertical, horizontal
     - signals, SRAM pins on M4
     - signals, spine lanes on M4
   * - M5
     - vertical
     - signals, straps, signal pins
     - signals, straps
   * - M6
     - horizontal
     - signals, straps, supply pins
     - signals, straps, spine lanes
   * - M7
     - vertical
     - not used
     - straps, wires over the slices
   * - M8
     - horizontal
     - not used
     - the NIC's straps, not ours

Size
----

Every figure in this table is an estimate.

.. list-table::
   :header-rows: 1

   * - item
     - estimate
   * - slice cells
     - about 26,000 in the first plan, now larger by the operand queues and the sum FIFO
   * - slice flops
     - about 3,600, counted from the RTL before synthesis (input and output registers 337, operand queues 768, sum
       FIFO 512, host delay 256, adder stages the rest)
   * - SRAM hold buffers
     - about 1,480 a slice, five on each of the 74 signal inputs of a macro for 50 ps of hold at every corner
   * - top own cells
     - about 47,000 synthesized, with 14,600 flops and 8,700 inverters on their QN outputs, as derived under
       `Size of the top`_
   * - total
     - eight slices and the top, 32 SRAMs

The sign-off size check takes 52,000 cells as the planned size of the slice and 32,000 for the top's own netlist,
and allows 1.5 times those figures.

Trial synthesis
---------------

The run table in ``runs/`` holds the figures of trial synthesis, and its records name the runs. The first runs
corrected the size estimate as follows.

.. list-table::
   :header-rows: 1

   * - item
     - planned
     - trial
   * - slice, synthesized
     - 26,000 cells
     - 19,039 cells, 3,684 flops
   * - slice, routed
     -
     - 24,317 cells, of them 4,693 hold buffers
   * - top, own synthesized netlist
     - 16,000 (requirements), 20,000 to 25,000 (our estimate)
     - 46,419 cells, 14,534 flops
   * - top, placed
     -
     - 53,619 cells
   * - all levels
     - about 224,000 cells
     - about 248,000 cells, before the top's clock tree and repair

We keep ``SLOTS_PER_TREE`` at 16. The slices carry most of the cells and do not depend on it, and the slot tables are
a small part of the top, so a smaller setting would not bring the total near the estimate. The
top is larger than planned because every one of its 14,534 flops is a scan flop, and the SDFH cells' inverted
outputs bring about 9,200 inverters.

Size of the top
---------------

The top's own synthesized netlist in engine route 2 (flow at d99114a, RTL at f4ee2a4) has 46,584 cells, of them
14,560 flops. We split it by unit with ``scripts/size_breakdown.py`` on that run's ``1_2_yosys.v``. The netlist is
flat, and only flops and clock gates keep their instance path in their names, so the script takes a register's
unit from its name and places every other cell by its connections:

- a cell that reads the registers of one unit only, such as a FIFO's read multiplexer, belongs to that unit
- any other cell belongs to the unit whose registers it feeds
- the 877 cells that neither rule places go with the unit of most of their readers
- inverters on flop QN outputs, buffers and tie cells are counted apart

Note that the netlist predates the copies of the host-write FIFO's read index (eight of three bits), which add
about 21 flops.

.. list-table:: Top's own cells by unit, engine route 2
   :header-rows: 1

   * - unit
     - contents
     - flops in the RTL
     - flops
     - cells
   * - transport port registers
     - receive and credit input registers, transmit and grant output registers
     - 1,103
     - 1,103
     - 1,195
   * - DMA port registers
     - ``dma_rd`` data input, ``dma_rd_req`` output and skid, ``dma_wr`` output registers
     - 1,111
     - 1,111
     - 1,293
   * - AHB output registers
     - ``HRDATA``, ``HRESP``, ``HREADYOUT`` and ``IRQ``, with the register read multiplexer
     - 35
     - 25
     - 297
   * - receive dispatch
     - dispatch register and the two lane holding registers
     - 1,065
     - 1,060
     - 1,872
   * - host operand buffer
     - four entries and the head register
     - 2,128
     - 2,108
     - 4,822
   * - host read requester
     - 16-entry request queue, copy of the oldest entry, pointers
     - 556
     - 488
     - 2,287
   * - host-write FIFO
     - eight entries, fill flags and sideband delay of ``host_write_assembly``
     - 4,350
     - 4,350
     - 10,220
   * - transmit sideband delay
     - five stages of ``transmit_assembly``
     - 105
     - 105
     - 131
   * - column registers
     - eight ``column_register`` instances
     - 2,696
     - 2,124
     - 2,234
   * - slot tables
     - interior and leaf ``chunk_slot_table``
     - 1,077
     - 1,011
     - 5,186
   * - scheduler
     - ``issue_scheduler``, ``grant_queue`` and ``credit_counters``
     - 564
     - 552
     - 4,114
   * - control
     - ``control_registers`` (AHB slave, crossings, event counters, reset synchronizers), ``message_control``,
       strip reset synchronizers
     - 523
     - 523
     - 1,606
   * - QN inverters
     - on the outputs of 8,726 flops
     -
     -
     - 8,726
   * - buffers
     - fan-out trees, 767 of them on the FIFO's read index and 228 on the operand buffer's lane index
     -
     -
     - 2,599
   * - tie cells
     -
     -
     -
     - 2
   * - total
     -
     - 15,313
     - 14,560
     - 46,584

A unit's cells include its flops and clock gates. The flops in the RTL are the bits of every register that the RTL
declares, counted by reading it, and an elaboration of f4ee2a4 without optimization gives the same totals.
Synthesis removed 763 of them and added 10:

- Column registers, 572 fewer. The command register has the same inputs in all eight columns, so synthesis kept
  one copy of 76 flops, which drives all eight slices.
- Host read requester, host operand buffer and scheduler, 68, 20 and 22 fewer. A host slot's tree flag and ring
  entry are bits of its slot number, which the constant slot offsets show, so their copies merge from the
  scheduler's request register through the request queue into the operand buffer. The scheduler also shares the
  slot bits of its three operand read rows and merges its load and sum pick flags with their delay registers.
- Slot tables, 66 fewer. The leaf table drops the forward positions, the operand read pointers and two of the three
  done flags of each slot (57 flops), which only the interior tree uses. Both tables keep one bit of ``slot_base``,
  which is 0 or 16, and the interior table drops its unused ``head_present``.
- AHB output registers, 10 fewer. ``HRDATA`` bits 21 to 31 carry only the ID word, so eight are constant and its
  three set bits share one flop.
- Receive dispatch, 5 fewer. Three bits of the dispatch row repeat bits of the word, and two bits of the ring
  entry repeat bits of the row.
- Ten flops have no name in the netlist, eight in the scheduler's transmit and host-write picks and two in the grant
  queue. The script places them with the registers they feed.

Stores
~~~~~~

- The port registers are there because only a register may stand between a pin and the logic, and the transport
  budgets leave 302 ps inside the block. Each holds one flit for one cycle.
- A received flit can arrive every cycle, and its lane waits for the decode at E1 and the pick at E2 before the
  column register takes it at E3. The dispatch and pick lane registers (1,024 flops) are therefore a delay line,
  with a different flit in each stage.
- The column registers (2,048 lane flops) register each lane beside its two slices, outgoing at E3 and returning
  at E7, so that the run along the spine and the step into the slice each have a cycle of their own.
- The host operand buffer takes the flits that arrive while host writes wait behind receive writes for their bank,
  since ``dma_rd_tready`` is a register. Its entries are read in place at the pick.
- The host-write FIFO puts the words that the window reads out of order back in slot order, and keeps
  ``dma_wr_tready`` off the lanes. A word lands six cycles after its pick and its credit returns over registers,
  so a credit is away for at least nine cycles. At the full host-write rate of one word every two cycles that
  keeps about five entries busy, and the other three absorb ``dma_wr_tready`` stalls.
- The sideband delays carry chunk number, last flag and destination for five stages beside the data, so that
  ``tuser`` is formed at E8 from registers.
- The slot tables hold the chunk number, length and fill counts of each of the 32 slots and the consumer positions.
- The request queue keeps the reserved host slots in order for ``dma_rd_req`` and for checking the data that
  answers each request. Its copy of the oldest entry lets the tag compare start from flops.
- The scheduler keeps the chunk number and last flag of each sum (136 flops) until its drain, because a reduce set
  is released at its last sum start and its slot can be reserved again before the drain.
- The event counts and the configuration are held on both sides of their crossings.

No lane store duplicates another. The strip, dispatch, pick and column registers of a lane each hold a different
flit at full rate, and a FIFO entry is freed at the edge that its word moves to the ``dma_wr`` port register. We
found the following repeated or idle storage:

- The request queue holds each reserved host slot's chunk number and length, which the slot table's ring entry
  also holds from the same reservation. The slot is released only after its last host word is written, and the
  queue entry is done when that word is checked at the port, so the table's copy outlives the queue's. A queue that
  kept only the tree flag and ring entry and read the rest from the tables would save the 352 chunk and length
  flops and their inverters. Its 16-way read multiplexers would become 12-way multiplexers over the tables of about
  the same size (estimate, not synthesized).
- The event counts are held three times, in the counters, the engine-side snapshot and the fabric-side copy (336
  flops). The four-phase crossing needs both copies, because the snapshot must stay still while the fabric side
  captures it and the copy must stay still while the snapshot is retaken.
- The leaf table's child 0 and child 1 fill counts (96 flops) never count, because every lookup of the leaf table
  is a broadcast. Synthesis keeps them with their compares, and a generate condition on ``INTERIOR`` would remove
  them.
- The command register runs the other way. The pipeline places one beside each column, but synthesis merged the
  eight copies into one. Keeping them apart with a ``keep`` attribute would add 572 flops and about as many
  inverters, about 1,100 cells (estimate).

We did not change the RTL for any of these.

Estimate
~~~~~~~~

From this breakdown we take the top's own netlist as about 47,000 cells with 14,600 flops. The flops fall within
the 10,000 to 16,000 that we planned. The earlier cell estimates (16,000 in the requirements, 20,000 to 30,000 in
this plan) left out the 8,726 inverters that the QN-only flops bring, and the three queues that are read by index.
The host-write FIFO, the host operand buffer and the request queue take 17,329 cells, 10,355 of them logic (mostly
read multiplexers), and about 1,150 buffers fan out their read indices.

The size check allows 48,000 cells, which leaves 1,416 today. The read index copies add about 21 flops with their
inverters and the ``yield`` compare adds a few gates in the scheduler, so about 1,350 cells remain (2.8% of the
limit). Neither change has been synthesized, and the change of the read index's buffer trees is not estimated.
Keeping the eight command registers apart would use most of the room.

Late changes
------------

Two changes come as separate revisions after netlist freeze. Each is a script on the routed database, with its RTL
change as a patch in ``eco/``, and moves at most 2% of its level's placed cells. Any new flop joins an existing
clock-gate leaf and scan chain.

``qnan`` (slice)
  When any operand of a sum is NaN, the last stage of the second adder outputs the canonical quiet NaN
  (``0x7FC00000`` for FP32, ``0x7FC0`` for BF16) instead of the payload. The base design already carries a per-lane
  NaN flag to that stage, so the change is in the output selection only.

``yield`` (top)
  When both trees are ready, a tree whose destination has fewer than 4 credits yields its turn, and ties still
  alternate. The compare is a few gates on the upper bits of the credit counters inside the pick loop's reserved 20%.
  The bypass never yields, because the broadcast bound is fixed. It is decided ahead of the alternation, so the rule
  cannot touch it. If it did, a child that holds 3 credits during a forwarded chunk would lose every turn to the
  leaf tree, and the chunk's last flits would leave tens of cycles late.

RTL freeze
----------

The RTL is frozen as of commit f4ee2a4, the last commit that changed ``rtl/``. The first full pass took both levels
to GDS with it, and what its reports asked for was met in the flow (the clock trunk, the gate copies and the scan
port buffers) rather than in the RTL. From here an RTL change needs a reason from a report, a review or a failing
test, and is recorded with it. The floorplan outlines are fixed at 161.0 x 81.8 um for the slice and
720.8 x 246.0 um for the top, and coverage runs in CI. The two revisions above start from the frozen netlist and its
routed database, which ``make signoff`` rebuilds.
