Verification plan
=================

We verify the engine against `Interface of the allreduce engine`_, which is the only reference for the testbench
and the models. A bit-exact Python model gives the expected streams, two Murphi models check the credit and slot
protocol and the issue pipeline, and a self-checking testbench of the top compares every output with the
specification. The testbench is written from the specification alone, without reading the engine's RTL. Results
are in ``runs/`` and the README.

.. _Interface of the allreduce engine: interface.html

Reference model
---------------

The model in ``model/`` is written in Python and is bit exact.

- FP32 and BF16 addition uses exact integer arithmetic on the fields, with round to nearest even, subnormals kept,
  overflow to infinity, the signed-zero rules and the NaN rules of the specification. The element sum is always
  ``(child0 + child1) + host``. FP32 is cross-checked against numpy ``float32`` on a million random pairs.
- A flit-level model of one node takes the configuration and the inbound chunks and gives, per destination, the
  ordered flits with chunk, word, ``tlast`` and data, the credit grants per peer, the DMA requests and the
  host-write stream of each tree.
- ``model/gen_vectors.py`` writes ``tests/cases/fp_vectors.hex``, a few hundred FP32 and BF16 operand triples with
  their sums, covering every special class. The ``special`` run reads it, which ties the testbench's own FP
  reference to the Python model. Sixteen FP32 cases at exponents from 21 up have the host cancel all but the last
  few bits of the children's sum, so that in every lane the second adder's left shift meets its stop at exponent 1.
- The pytest suite (``make model-test``) runs in CI and includes a case in which the checker is seen to fail on a
  wrong result.

Protocol models
---------------

Two Murphi models check the protocol at the smallest size at which requests collide. Their sizes, what they leave
out, what they found and what had to be decided are in the `model notes <model.html>`__.

.. list-table::
   :header-rows: 1

   * - model
     - scope
     - checks
   * - ``model/messages.m``
     - this node, the parent and two children per tree, the DMA, two slots per tree, two grants in flight per peer,
       two-flit chunks, a short last chunk, message-tagged credits, an engine reset with stale flits, grants and DMA
       data still in flight
     - ownership of slots, data of the right chunk, word order per destination, no credit overrun, no flit without a
       slot, every message completes, and an unexpected message in any state is an error
   * - ``model/issue.m``
     - the pick loop cycle by cycle with the bypass, equal-latency reads and drains, operand queues, sum start, the
       sum FIFO, four banks in priority, the host-write stream and its FIFO credits
     - one access per bank per cycle, one flit per port cycle, word order per destination, no queue or FIFO
       overflow, no credit overrun, no deadlock, and the broadcast bound

``make model`` runs both outside CI with rumur, compiling the generated C with ``-O2 -mcx16``. Each model must finish
within five minutes on three threads. Each counterexample becomes a testbench scenario.

Testbench
---------

The testbench ``tb/allreduce_engine_tb.sv`` instantiates the engine as ``dut`` and drives it with:

- a transport model with one receive link that all peers use, one flit per cycle, a link latency of 16 cycles each
  way unless a run sets another, and peers that send only against our grants and grant credits for what they expect
- a DMA model that returns host chunks in request order with random ``tvalid`` gaps, and accepts ``dma_wr`` with
  ``tready`` always high, random or stalled
- an AHB-Lite master on ``fclk``, which runs asynchronously to ``clk`` with a non-integer phase offset

Its checkers compare every flit on ``trn_tx`` bit for bit with the reference, with chunk and word order per
destination, ``tlast`` and ``tuser``. They check each credit grant's count against ``n(c)``, the DMA request tags
and their order, whole chunks with words in order on ``dma_wr``, and message completion through ``COUNT_DONE``,
``EVENTS.DONE`` and ``ahb_irq``.

Each run has a watchdog and ends with ``BENCH PASS`` only when every check passed. ``scripts/run_bench.sh`` builds the
bench with Verilator and runs it as sign-off does. Sign-off allows twelve runs at most and 40 s of simulation for all
of them together, because the mutant and gate-level checks repeat them many times.

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - ``workload``
     - an FP32 allreduce of 2,048 flits at a link latency of 16 cycles, always-ready DMA. It prints
       ``FIGURE allreduce_cycles`` and ``FIGURE allreduce_flits``, whose ratio the sign-off goal holds at 2.25 or
       less, and gives the activity for power.
   * - ``special``
     - FP32 and BF16 special values from the vector file, and ``-0`` and NaN payloads unchanged through leaf sends
       and broadcasts
   * - ``short_tree1``
     - interior tree 1, a message that is not a multiple of 32 flits, then a one-flit message followed by a long one,
       with every grant equal to ``n(c)``
   * - ``starve``
     - children granting 1 to 3 credits at a time, broadcasts returning while sums stream, with the broadcast bound
       asserted, and a parent that grants only once every operand of a chunk is in, after which the first four sums
       must leave on consecutive edges
   * - ``dma_stall``
     - a 200-cycle ``dma_wr_tready`` stall in mid-message after which the rate recovers, both trees' broadcasts
       interleaved, random gaps on ``dma_rd``
   * - ``reset_engine``
     - ``rst_n`` alone at 20 ns in mid-traffic and in each cycle of a host chunk transfer, then a new message while
       stale flits, grants and DMA data of the old one arrive and are dropped and counted, and an access in the first
       cycle after the reset
   * - ``reset_fabric``
     - ``frst_n`` alone in mid-traffic (the message completes) and in each cycle of the start handshake (taken or not,
       as ``STATUS.BUSY`` shows, never a hang), a ``CONFIG`` write while ``START_PENDING``, an access in the first
       cycle after the reset, and ``frst_n`` for 1 us just after a message is done, at a link latency of 1 cycle, in
       ten rounds of each form: ``COUNT_DONE`` and ``STATUS`` read as soon as ``ahb_hreadyout`` returns (``BUSY`` 0,
       the count 0 or the engine's), or ``rst_n`` a few ``fclk`` cycles later (``ABORTED`` stays 0); no ``EVENTS``
       bit but ``DONE`` (of the message done just before the reset) is set after the release; and
       an event counted 0 to 9 ``clk`` cycles after ``ahb_hreadyout`` returns, in ten rounds of each form: a stale
       ``trn_rx`` flit after ``frst_n`` alone, or a stale ``dma_rd`` beat after both resets with ``rst_n`` released
       a few ns before ``frst_n``: 150 cycles later the counter reads one more, its ``EVENTS`` bit is set and
       ``ahb_irq`` is 1
   * - ``reset_both``
     - both resets together at 20 ns from random points in random traffic, then a clean message, and ``rst_n`` in
       each cycle of the start crossing
   * - ``reset_kept_grants``
     - ``rst_n`` at 20 ns in a message, then at a link latency of 2 cycles the interior parent's grant for the new
       message, the leaf parent's grant of the aborted one and the leaf parent's grant for the new one: only the
       aborted message's grant is dropped and counted, and the new message completes
   * - ``errors``
     - flits with a wrong chunk, role or ``tlast``, a grant beyond 511, a DMA tag mismatch and stale message numbers,
       with their counters, ``EVENTS`` bits, ``ahb_irq`` and the W1C clear
   * - ``back_to_back``
     - six messages queued back to back with grants ahead of each start, kept grants that serve one start only, and
       kept grants of a message that never starts replaced destination by destination
   * - ``random_latency``
     - messages at random link and credit latencies, grant sizes, windows and DMA timing

The twelve runs are sign-off's limit.

Assertions
----------

.. list-table::
   :header-rows: 1

   * - assertion
     - in
   * - one access per bank per command
     - issue scheduler RTL
   * - at most one transmit flit per cycle
     - issue scheduler RTL
   * - no operand queue, sum FIFO or host-write FIFO entry overwritten before it is read
     - issue scheduler RTL
   * - no handshake completes while its domain is in reset
     - testbench
   * - words in order per destination, never beyond the destination's credits
     - testbench
   * - the broadcast bound, under exactly the condition of the specification (Transmit order)
     - testbench

The RTL assertions are active in every run. The ``yield`` revision's testbench keeps the broadcast bound assertion.

Unit tests
----------

- ``tests/slice`` checks the slice and its adders with Verilator, bit for bit against a numpy reference for random
  values and every special class, and the SRAM, bypass, operand queue and sum FIFO paths at their latencies. An
  adder that truncates instead of rounding must make it fail.
- ``tests/control`` checks the control registers, the crossings and the reset synchronizers with Verilator, with
  every counter against a reference: an error counter saturates, and ``COUNT_DONE`` wraps at 65,536 with
  ``EVENTS.DONE`` and ``ahb_irq`` for each message across the wrap. The 65,536 messages that the wrap needs are
  beyond the engine bench's 40 s.

Own scripts
-----------

Sign-off does not cover these, so we run short scripts of our own. Each exits non-zero on a mismatch, a missing file
or tool, a crash or a time-out, and each has a scripted test in which it is seen to fail on a broken input.

.. list-table::
   :header-rows: 1

   * - script
     - make target
     - what it checks
     - checker test
   * - ``scripts/scan_flush.py``
     - ``scan-flush-slice``, ``scan-flush-engine``
     - traces every chain from ``scan_in`` to ``scan_out`` through the slices, then shifts a random pattern of the
       chain's length plus 64 bits through all chains at once in Icarus with ``scan_en`` and ``test_mode`` at 1, and
       compares each output stream with the inversion that the SDFH flops give; also that every scan flop is on a
       chain, one clock to a chain and at most 1,000 flops
     - ``tests/scan/run.sh``: a tied SI pin, a bypassed flop, a tied SE pin
   * - ``scripts/reset_four_state.py``
     - ``reset-four-state-slice``, ``reset-four-state-engine``
     - starts from all X, asserts both resets for 20 ns with the clocks running, and requires every control output
       (the slice has none, so its clock-gate enables) to be 0 or 1 from 20 ``clk`` cycles after release
     - ``tests/reset/run.sh``: a control flop fed from its own output
   * - ``scripts/flat_timing.py``
     - ``flat-timing``
     - both levels' final netlists and SPEF in sta, one session for each mode and corner, with slack, the worst paths
       across each slice's boundary, and clock arrivals over the registers of both levels; the slices' mean arrival
       must lie within 60 ps of the top's, a bound of our own
     - ``tests/levels/run.sh``
   * - ``scripts/level_figures.py``
     - ``level-figures``
     - slice utilization (45% at most), channels (12 um at most), SLVT share (25% at most at each level) and the
       cells of all levels
     - ``tests/levels/run.sh``
   * - ``scripts/check_floorplan.py``
     - ``slice-check-floorplan``
     - the placed slice and the flow settings against the floorplan and scan targets (utilization, keep-outs, pin
       sides, macro orientation, chains and routing layers)
     - ``slice-floorplan-test``

``make signoff`` runs all of them after both levels' sign-off runs.

Mutants and coverage
--------------------

Sign-off draws 30 mutants over all modules and 20 more in control logic, and the runs must catch 26 and 14 of them.
Mutant runs start with the first landing whose testbench passes. A surviving mutant is answered with a better test and
never with a change to the design. Coverage of 90% of lines and branches is checked in CI. The testbench
also runs on the synthesized and the final netlists from three random starts and from all ones.

The late parent grant in the ``starve`` run answers a mutant that kept the sum start from taking the parent's
credits in two consecutive cycles. Two other mutants cannot change anything that the specification defines, so they
have no test. One clocks the ``COUNT_STALE_DMA`` counter on the inverted clock, so that each count lands half a ``clk``
cycle sooner with the same values, saturation and reset, and the specification places no tighter bound on when a
count is seen than about twenty ``fclk`` cycles. The other leaves the scheduler's sum age tags out of reset. Zero sums
shift them clear within eight edges, well inside the 21 edges of the shortest legal ``rst_n``, and the drain count
that reads them is held in reset meanwhile.

Sign-off groups
---------------

CI runs on every landing and aims at 20 minutes. For each level it runs:

- ``signoff run`` with ``--only lock,design,bench,coverage,mutants``
- the model's pytest suite
- the slice flow through global placement, which fails on an unconstrained endpoint, a constraint that matches
  nothing, an illegal macro or an unconnected supply
- ``signoff run --early`` on the placed database, or on the synthesized netlist where nothing is placed yet
- the floorplan check

``make signoff`` runs outside CI because it takes hours. It rebuilds every level from a clean checkout to GDS, the
``qnan`` and ``yield`` revisions included, and runs every sign-off check and our own scripts. The design is signed
off when one such run gives ``SIGNOFF PASS`` at every level and the scripts pass. Until then each miss stands in
``signoff/pending`` with its figure.
