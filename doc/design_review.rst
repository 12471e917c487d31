Design review
=============

This table records faults in the plan and the design, each shown by a concrete case. Rows R1 to R14 come from a
first reading of the plan against the requirements and C1 to C4 from a second one. The plan carries each of their
fixes, and none of them eases a requirement. D1 comes from the timing of the routed top, and its fix is in the RTL
alone. A later change to the architecture is read the same way and adds its rows here.

Bench runs are named as in the `Verification plan <verification.html>`__, and the Murphi models are described in
the `model notes <model.html>`__.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A sum picked at cycle 100 reaches the transmit port at 115, and a broadcast picked for the bypass at 110 needs
       the same cycle. Two flits meet in one register, or the bypass misses and a later word overtakes it, so child 0
       stores words in the wrong places.
     - serious
     - Every transmit source reaches the port six cycles after its pick, so the pick decides the port's content and
       words to one destination leave in pick order. This replaces a table of reserved port cycles.
     - Murphi issue model, bench assertions of one flit per port cycle and of word order per destination, ``starve``
   * - R2
     - At the start the interior tree reserves reduce sets for chunks 0 and 2 and grants each child 32 credits twice.
       A limit of 32 credits per peer drops the second grant, child 0 never sends chunk 2 and every node hangs.
     - serious
     - A peer's credits may reach its pool size times 32. Counters are 9 bits, and only a grant beyond 511 is
       dropped and counted.
     - Murphi message model with two grants in flight per peer, ``workload`` from an empty start, ``errors``
   * - R3
     - Broadcasts of chunks 30 and 31 arrive interleaved while 4 host-write credits are free. Words 0, 1 and 4 of
       chunk 30 go straight to ``dma_wr`` and words 2 and 3 follow from SRAM, so the host places word 4 at word 2's
       offset.
     - serious
     - Host writes leave one whole chunk at a time, words in order. The straight path serves only the stream's next
       word.
     - DMA write checker in every run, ``dma_stall`` with both trees' broadcasts interleaved
   * - R4
     - The host-write credit loop (pick, lanes, east FIFO, registered return) takes 8 to 10 cycles, so 4 FIFO entries
       give 0.4 to 0.5 flits a cycle against the 0.5 needed. After a ``dma_wr_tready`` stall the backlog never
       clears.
     - serious
     - An 8-entry host-write FIFO in the east strip with a registered credit return.
     - ``workload`` ratio goal of 2.25, ``dma_stall`` (200-cycle stall, then the rate recovers)
   * - R5
     - At one SRAM edge a receive write takes bank 3, a sum reads banks 0 to 2, and a separately picked host write
       reads broadcast word 5 in bank 0. Two accesses meet on a single-port macro.
     - minor
     - The pick allocates every bank once a cycle in fixed priority: receive write, host operand write, transmit
       read, operand reads, host-write read.
     - scheduler assertion of one access per bank per command in every run, Murphi issue model
   * - R6
     - In the ``yield`` revision child 0 holds 3 credits during a forwarded chunk while the leaf tree has 32. The
       interior tree yields every cycle, and flit 29 leaves 37 cycles after it arrived, against the fixed 9.
     - serious
     - The bypass never yields. It is decided ahead of the alternation that the rule changes.
     - the ``yield`` revision's bench with the 9-cycle assertion, ``starve`` (children grant 1 to 3 credits)
   * - R7
     - ``rst_n`` falls 0.2 ns after an edge. ``dma_rd_tready`` and ``trn_rx_credit_valid`` come from
       synchronous-reset flops and stay high at the next edge, so a transfer completes into logic in reset. The
       fabric side learns of the reset 2 to 3 ``fclk`` cycles late and answers OKAY to a start that is then lost.
     - serious
     - Every handshake output is ANDed with its domain's asynchronously asserted reset. ``rst_n`` has a second
       synchronizer in the ``fclk`` domain, which cancels a pending start and makes a new start answer ERROR.
     - ``reset_engine``, ``reset_fabric``, ``reset_both`` with the bench's handshake-in-reset assertion, four-state
       reset simulation
   * - R8
     - The engine is reset while the DMA holds flit 12 of host chunk 10. The next message requests chunk 0, and the
       tail of chunk 10 arrives first and lands in chunk 0's host slot with no flag.
     - serious
     - DMA tags carry the 4-bit message number with the chunk number. Data of another message, or matching no open
       request, is dropped and counted.
     - ``reset_engine`` (reset in each cycle of a host chunk, then a new message), Murphi message model
   * - R9
     - A START write completes and ``frst_n`` falls 0.5 ns later, or the next write changes
       ``CONFIG.INTERIOR_TREE``. The engine copies the configuration 1 to 3 ns later and gets reset values or a mix.
     - serious
     - The start captures ``CONFIG`` and ``LENGTH`` into an ``fclk`` shadow without reset, held until the engine
       acknowledges. A write to ``CONFIG`` or ``LENGTH`` while the start is pending answers ERROR.
     - ``reset_fabric`` (``frst_n`` in each cycle of the start handshake, a ``CONFIG`` write while
       ``START_PENDING``)
   * - R10
     - A single register stage at the middle of the spine sends every lane to the middle and back. 2,048 wires cross
       the cut beside it, against 1,458 tracks at half use of M4 and M6 in an 80 um spine.
     - serious
     - Lanes run straight from the port strips to their columns and are registered at each column. Every cut carries
       1,024 lane wires and about 100 command wires, 39% of the tracks.
     - top global route with no overflow in the spine, recorded in ``runs/``
   * - R11
     - With ``clk`` entering at the middle of the south edge, the transmit registers' insertion delay is at least
       225 ps, and with clock-to-output it exceeds the 330 ps left inside the block.
     - not a fault
     - Port budgets count from the mean clock arrival at the port registers, so insertion delay cancels. Each port
       register is held within 25 ps of that mean.
     - sign-off ``clocks`` and ``sdc`` checks, port-register arrivals after CTS in ``runs/``
   * - R12
     - The top's lane and alignment registers, host-write FIFO and slot tables need about 10,000 flops, and its lanes
       about 5,000 repeaters, beyond the 16,000 cells first planned.
     - minor
     - The top is estimated at 20,000 to 30,000 cells. Trial synthesis settles it, and S is set after it.
     - trial synthesis cell count in the run table, sign-off ``size`` check
   * - R13
     - The plan counted 2,700 SRAM hold buffers a slice, but a ``fakeram_256x64`` has 74 signal inputs, so five
       buffers on each is 1,480.
     - minor
     - Estimate corrected.
     - slice cell count after hold repair in the run table
   * - R14
     - A message whose length is not a multiple of 32 flits ends in a short chunk, and a grant of 32 credits for it
       leaves credits unused.
     - minor
     - The grant for a chunk is its flit count ``n(c)``.
     - ``short_tree1`` (200 flits on tree 1)
   * - C1
     - A one-flit message is followed by a long one. A grant of 32 for the one-flit chunk leaves the peer 31 credits,
       which it spends on the next chunk before we have reserved a slot for it, and overruns the slots.
     - serious
     - Every grant is the chunk's exact flit count ``n(c)``, so no credit is left over after a chunk.
     - ``short_tree1`` (a one-flit message, then a long one)
   * - C2
     - After an engine reset, flits and credit grants of the aborted message are still in the transport. A child's
       old chunk 0 lands in the new chunk 0's slot, and old grants let us send beyond the peer's slots.
     - serious
     - Transport ``tuser`` and every credit grant carry a 4-bit message number. Grants for the next message are kept
       apart until it starts, and stale ones are dropped and counted. The number is software's and lives in
       ``CONFIG``, so it survives an engine reset.
     - ``reset_engine``, Murphi message model with stale flits, grants and DMA data in flight
   * - C3
     - At full rate the transmit port carries 2N flits in 2N cycles, so every port cycle is reserved and the bypass
       never finds a free one. The 9-cycle bound fails, and its condition that the port cycle be free hides this,
       because the condition never holds.
     - serious
     - Every transmit source reaches the port the same number of cycles after its pick, so the pick decides the
       port's content and the bypass always wins its pick. The bound's condition no longer mentions the port.
     - ``starve`` with the bound assertion, Murphi issue model
   * - C4
     - A sum read its three operands in one cycle and so needed three free banks at once. Receive writes and host
       operand writes alone take 1.5 banks a cycle, which left about half the sums needed at full rate.
     - serious
     - Operands are read one at a time into per-role queues of four entries in the slice, and a sum starts when all
       three are present.
     - ``workload`` cycles-per-flit goal of 2.25, Murphi issue model
   * - D1
     - In engine route 2 the host-write FIFO's 3-bit read index steered all 512 eight-way muxes in front of the
       ``dma_wr_tdata`` port register, which are spread along the east port strip. With that fanout and wire load,
       the path from the index to the port register missed setup at global route by 113.9 ps (SS).
     - serious
     - Every 64-bit lane group steers its data with its own copy of the read index, which drives only the 64 muxes
       of its group. The eight copies are reset and stepped with the index, and a keep attribute stops synthesis
       from merging them. The index itself still drives ``filled``, ``tlast`` and ``tuser``.
     - the DMA write checker in every bench run, sign-off ``mutants``, and five hand-made faults in the copies
       (lost reset, wrong reset value, stuck or inverted select bit, enable stuck on), each failing a bench run
       (``reset_both`` for the lost reset)
   * - Q1
     - In the ``qnan`` revision an FP32 sum (``0x3F5A5A5A + 0xBFAD2D2D + 0x40169696``, which is ``0x3FED2D2C``)
       follows a BF16 sum with a NaN in its lower lane. The lower BF16 lane of an adder is clocked only for BF16
       sums, so its NaN flag still reads 1. A canonical NaN select that takes that flag for the lower half in either
       format gives ``0x3FED0000``, and one that takes the upper lane's flag for the whole word replaces the sum
       in a BF16 lane beside a NaN.
     - serious
     - Only the second adders select the canonical NaN, from the NaN flags of their stage 3 registers, ahead of the
       stage 4 register, so no flop is added. An FP32 sum takes both halves from the upper lane's flag, and a BF16
       sum takes each lane's own flag. The change is ``eco/qnan/adders.patch``.
     - ``make eco-qnan-test``: 45 directed vectors through the slice in file order and then in reverse, of which
       the base fails 40 and the revision none, and the ``special`` run with ``+canonical_nan`` on both; six
       hand-made faults in the select (lower flag in FP32, upper flag for the word, lower FP32 half ``0x7FC0``,
       sign kept, first adders instead of second, one second adder left out), each failing the directed vectors
   * - Y1
     - In the ``yield`` revision child 1 holds exactly 4 credits and the leaf parent 32, both trees offer a flit and
       the interior tree has the turn. A flag set at 4 credits or fewer yields here, and the leaf send leaves first.
       A flag that lags its counter by a cycle misses the cycle in which a take or a grant crosses 4. A compare on
       the 9-bit counters in the pick would instead sit behind the counter update inside the one-cycle pick loop.
     - minor
     - The credit counters keep a registered flag for each counter that the pick reads (interior child 0, child 1
       and parent, leaf parent), set when the counter's next value is below 4 and written at the same edge as the
       counter and its ``available`` flag. The pick chooses the interior candidate's flag with the candidate's own
       select and compares two flags, so no counter bit enters the loop. In the ECO the four flops join the clock
       leaf and scan chain of the ``available`` flops. The change is ``eco/yield/*.patch``. Synthesized
       (``make eco-yield-synth`` at commit 6292d4b), the top has 47,110 cells and 14,588 flops against 47,191 and
       14,584, and the worst path into the scheduler's registers has 284.5 ps of slack against 333.2 ps (no
       wires), so it uses 48.7 ps of the 189 ps that the plan leaves. The flag's first form compared the
       counter's next value, so it sat behind the counter's carry chain; in the first routed ECO its paths missed
       setup by over 1 ns, and by up to 107 ps on placement estimates after repair (``runs/engine_yield_eco.rst``).
       The flag now adds only the three low bits of the count and the grant, since a next count below 5 needs
       both below 8. ``eco/yield/low_flag_proof.sv`` holds both forms, and a SAT proof in ``make eco-yield-test``
       shows them equal for every count, grant and take (and fails on a seeded fault in the sum), so the
       behaviour, the model and the directed cases are unchanged. Synthesized again (``make eco-yield-synth`` at
       commit 70c4075 with this form), the top has 47,018 cells and 14,588 flops, and the scheduler's worst path
       has 277.7 ps of slack against the base's 333.2 ps (no wires).
     - ``make eco-yield-test`` at commit 6292d4b: five directed pick cases, each failing on the base and passing on
       the revision, the base passing its own picks, an assertion in every run that each flag equals ``live < 4``,
       and sign-off's bench group on the revision (every run passes, ``workload`` 4,483 cycles for 2,048 flits as
       on the base, 2.19 a flit); five hand-made faults run by hand (flag at 4, a flag one cycle late, a yielding
       bypass, child 0's flag for every interior candidate, a low tree yielding while both are low), each failing a
       directed case or the assertion
