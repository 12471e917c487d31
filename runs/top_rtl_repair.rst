Top RTL repair: kept grants by destination, COUNT_DONE modulo 65,536, status after a fabric reset
==================================================================================================

Three faults of the top, repaired in ``rtl/credit_counters.sv``, ``rtl/event_counters.sv`` (4144f60) and
``rtl/status_crossing.sv``. The first two are described first; the status repair has a section of its own below.

Kept grants. ``credit_counters`` kept one message number and one valid flag for all six destinations. After an
engine reset the interior parent's grant for the new message was kept; the leaf parent's late grant of the aborted
message then replaced the kept grants of every destination, and the new message's sum of chunk 0 never left. Each
destination now keeps its own number and flag. A grant replaces only its own destination's kept grant, and a start
takes each destination's kept grant whose number is the new message's.

COUNT_DONE. ``event_counters`` saturated all seven counters at ``0xFFFF``. ``status_crossing`` sets an ``EVENTS``
bit only when a count changes, so from message 65,536 on ``EVENTS.DONE`` and ``ahb_irq`` stayed low. ``COUNT_DONE``
now counts modulo 65,536; the six error counters still saturate.

Tests, before and after
-----------------------

The bench was built with Verilator 5.046 from the checkout (repaired RTL) and from a work tree at 838a76d (the RTL
before the repair) with the new testbench files, and each run was started alone (``+period_ns=0.943``).

======================================  ================================================  =============
run                                     RTL before the repair                             repaired RTL
======================================  ================================================  =============
bench ``reset_kept_grants`` (new)       FAIL: message 2 not done after 5,000 cycles,      BENCH PASS
                                        32 of 64 flits written
bench ``back_to_back``                  FAIL: ``COUNT_STALE_CREDIT`` is 1, expected 4     BENCH PASS
bench, the other ten runs               BENCH PASS                                        BENCH PASS
``tests/control`` nominal (new wrap)    FAIL, 11 checks: ``COUNT_DONE`` reads ``0xFFFF``  PASS, 24,351
                                        after message 65,536, ``EVENTS.DONE`` not set,    checks
                                        ``ahb_irq`` low
``tests/control`` slow clock            PASS (skips the saturation and wrap checks)       PASS
``tests/control`` injected event        detected                                          detected
======================================  ================================================  =============

``back_to_back`` keeps grants of a message that never starts at all six destinations, then pregrants the next
message at four of them. Each of the four replacements now counts once; the start drops the two leaf-child grants
without counting them.

The wrap needs 65,536 completed messages, which is beyond the engine bench's 40 s for all its runs (the mutant and
gate-level checks repeat them), so it is checked by the control-register bench, where the engine side is a model and
``COUNT_DONE`` is brought to ``0xFFFC`` by done pulses before six real starts.

Models
------

The Murphi message model (``model/messages.m``) gained the rule choice ``KEPT_PER_DESTINATION`` and lets the leaf
parent, too, send grants of the aborted message after the reset. A new cover requires a kept grant of the new
message at the interior parent while the leaf parent's old grant is still in flight. Runs by
``make -f model.mk model-NAME``, at a machine load of about 10:

==============================  =================================================  ==========  =======
run                             result                                             states      time
==============================  =================================================  ==========  =======
messages                        No error found                                     5,543,603   122 s
messages-reset                  No error found, every cover reached                4,745,969   56 s
messages-fault-kept-shared      deadlock, as meant (one kept number for all)       4,339,213   137 s
messages-fault-kept             deadlock, as meant                                 5,721,874   ~165 s
messages-fault-done             done with a forward or send still pending          4,501,526   ~137 s
messages-fault-message          host word out of order                             26,948      1 s
==============================  =================================================  ==========  =======

The shortest deadlock of ``messages-fault-kept-shared`` crosses child 0's old grant with child 1's kept grant for
the new message: child 0 already sent old grants after the reset, so the shared rule failed in the model before the
leaf parent's grants were added. A copy of the model with the children's old grants turned off (in the build
folder only) deadlocks on the reported case step for step: the interior parent's grant for message 1 is kept, the
leaf parent's grant of message 0 clears it, the leaf parent's grant for message 1 is kept, and after the start the
interior parent's counter is 0 (1,460,792 states, 41 s).

The reference model (``model/allreduce_model.py``) now holds the credit rule (``Credits``) and the counters
(``EventCounters``). Its tests take the reported case under the repaired rule (both parents hold 32 credits,
``STALE_CREDIT`` counted once) and under the shared rule (the interior parent holds 0, and a flit to it raises),
the start's uncounted drop, a grant for the just-completed message while idle and while the next one runs, role 3,
the 511 limit, and ``COUNT_DONE`` wrapping with ``DONE`` set while an error counter stays at ``0xFFFF``.
``python3 -m pytest model``: 52 passed. The tests were also run against eleven deliberately broken copies of the
model (the shared rule always on, the overflow check removed and others), and each break failed its test.

Not covered by these models: a grant in the same cycle as a start, a grant and a flit in the same cycle, and the
setting of an ``EVENTS`` bit once per status snapshot rather than once per event. The RTL cases are in the bench
(``errors``, ``back_to_back``) and the control bench.

Sign-off function checks
------------------------

``signoff run signoff/engine.toml --only lock,design,bench,coverage,mutants -j 6`` on 4144f60: ``SIGNOFF
PARTIAL engine-base``, 5 passed (the rest not run). Bench 16 of 16 items; coverage lines 100% (1,099), branches
99.42% (512 of 515; not covered: the two overflow else-arms of the live counters and the error counters'
saturated arm, which the control bench reaches); mutants 29 of 30 and 19 of 20, with the same two survivors as
before (README, Weaknesses).

Yield revision
--------------

``eco/yield/credit_counters.patch`` was regenerated against the repaired ``credit_counters.sv`` (its hunks moved by
9 and 11 lines; the patch applies with ``--fuzz=0``). ``make eco-yield-test`` at 85bc014: the case file matches the
model, the low-flag proof passes and fails on its seeded fault, the base pick bench fails all five directed cases
against the revision's picks and passes against its own, the revision passes its own, and every engine bench run
of the revision passes (workload 4,483 cycles for 2,048 flits, 2.189 a flit): ``eco-yield-test: PASS``.

Status after a fabric reset
---------------------------

Fault. While ``frst_n`` is asserted, the fabric side of ``status_crossing`` holds ``acknowledge`` at 0, so the
engine side keeps ``snapshot_request`` at 1 with a snapshot taken before the fabric reset (or during it, where the
reset cleared an ``acknowledge`` that was high). The first capture after the release copied that snapshot into
``STATUS`` and the counters, and an engine reset then set ``ABORTED`` from its ``BUSY``. A message done a few ns
before a 1 us fabric reset therefore read as running, with the count before it, after the release; and where the
next capture brought the true count, the change set ``EVENTS.DONE`` although no message had been done since.

Repair. A flag ``settled`` (fclk, cleared by the fabric reset) is set by the first capture after the release. Only
captures with ``settled`` set are copied (``copy``): ``STATUS`` and the counters read 0 until the second capture,
whose snapshot the engine took after the release. The first copy after a fabric reset sets the ``EVENTS`` baseline
(``primed``), as the first capture did before, and an engine reset still sets the baseline to zero. One flop and
two gates more. Interface (Reset) and the plan's reset section now say that the status handshake under ``frst_n``
alone keeps a snapshot on offer and that the fabric side discards it.

Test. ``reset_fabric`` gained twenty rounds at its end (``status_after_fabric_reset``), at a link latency of 1
cycle: a message of 200 to 263 flits is done, ``frst_n`` is asserted for 1 us from 0.1 ns after the first ``fclk``
edge at least three ``clk`` cycles after the bench sees the done (the engine counts it three cycles later), and then
either ``COUNT_DONE`` and ``STATUS`` are read as soon as ``ahb_hreadyout`` returns (form 0: ``BUSY`` 0, count 0 or
the engine's), or ``rst_n`` is asserted for 20 ns one to three ``fclk`` cycles after it returns (form 1:
``ABORTED`` 0). Each round ends with ``EVENTS`` 0 and the counters checked. The message lengths differ so that the
handshake is at a different point when the message is done; the fault shows only when the done falls between a
snapshot and its capture. Bench built with Verilator 5.046 from the checkout, the RTL before the repair being the
checkout with ``rtl/status_crossing.sv`` of 9215329 (``+test=reset_fabric +period_ns=0.943``):

===========================  ====================================================  ==========================
run                          RTL before the repair                                 repaired RTL
===========================  ====================================================  ==========================
bench ``reset_fabric``       BENCH FAIL, 4 errors: round 1 of form 0 read           BENCH PASS
                             ``COUNT_DONE`` 26 (engine 27) and ``STATUS.BUSY`` 1,
                             then ``EVENTS`` 0x01; round 3 of form 1 read
                             ``EVENTS`` 0x80
the other eleven runs        not run                                               BENCH PASS
``tests/control``            3 passed (nominal, slow clock, injected event)        3 passed
===========================  ====================================================  ==========================

``signoff run signoff/engine.toml --only lock,design,bench,coverage,mutants -j 6`` on the repaired RTL:
``SIGNOFF PARTIAL engine-base``, 5 passed (the rest not run). Bench 16 of 16 items (workload 4,483 cycles for
2,048 flits); coverage lines 100% (1,101 of 1,101), branches 99.42% (512 of 515, the same three arms as above);
mutants 29 of 30 and 19 of 20 with the same two survivors. Mutant 101 holds ``copy`` at 1 in the copy gate's enable
and is caught by the bench.


Status after a fabric reset: events in the first cycles after the release
-------------------------------------------------------------------------

Fault. The repair above copied only the captures after the first one after a fabric reset's release, and its
first copy was the baseline of the ``EVENTS`` comparison. The engine takes that copied snapshot only after one
whole handshake following the release, about 6 ``clk`` cycles after ``ahb_hreadyout`` returns. A count that rose
in those cycles was already in the baseline and never compared, so its ``EVENTS`` bit and ``ahb_irq`` stayed low
although the counter read one more: a stale ``trn_rx`` flit after ``frst_n`` alone, or a stale ``dma_rd`` beat at
power-up with ``rst_n`` released a few ns before ``frst_n``. The cause is the same for all seven counters.

Repair (34f7e93). Every capture is copied again into the registers that hold the snapshot (``copied_busy``,
``copied_count``), which are compared as before the first repair, so the first capture after the release is the
baseline. One ``fclk`` flag, ``shown``, cleared by ``frst_n`` and set by the second capture after the release,
holds ``status_busy`` and ``status_count`` at 0 until it is set; ``ABORTED`` is taken from the held
``status_busy``. One flop more than the first repair (``settled`` stays), and AND gates on the status outputs.
Interface (Events and counters, Reset) and the plan's reset list now say that the first capture is only the base of
the ``EVENTS`` comparison, and that an event counted less than the status lag before a fabric reset, or during it,
may set its bit after the release.

Test. ``reset_fabric`` gained twenty rounds (``event_after_fabric_release``), ten of each form, with the event 0 to
9 ``clk`` cycles after the first ``clk`` edge at which ``ahb_hreadyout`` is 1 again, at a link latency of 1 cycle.
Form 0: the engine is idle, ``frst_n`` alone is asserted for 20 ns from 0.1 ns after an ``fclk`` edge, and the
event is a ``trn_rx`` flit (role 0) of a message that is not running. Form 1: both resets are asserted, ``rst_n``
is released 3 to 6 ns before ``frst_n``, and the event is a ``dma_rd`` beat of no open request. ``IRQ_ENABLE`` is
written with the event's bit after the event; 150 ``clk`` cycles after it the counter must read one more, its
``EVENTS`` bit must be set and ``ahb_irq`` must be 1. The rounds of the first repair keep their ``STATUS``,
``COUNT_DONE`` and ``ABORTED`` checks; their ``EVENTS`` check now allows ``DONE`` (0x01), since their message is
done three ``clk`` cycles before the reset. Bench built with Verilator 5.046 by ``scripts/run_bench.sh
reset_fabric`` (``+period_ns=0.943``), the earlier RTL being a work tree with that commit's
``rtl/status_crossing.sv`` and the new bench:

=================================================  =================================================================
RTL                                                bench ``reset_fabric``
=================================================  =================================================================
7f38af0 (the first repair)                         BENCH FAIL, 36 errors: ``EVENTS`` 0x00 and ``ahb_irq`` low after
                                                   an event at offsets 0 to 8 of form 0 and 0 to 5 and more of form 1
                                                   (the bench prints its first 40 errors); every counter read right
9215329 (before the first repair)                  BENCH FAIL, 3 errors: round 1 of form 0 read ``COUNT_DONE`` 26
                                                   (engine 27) and ``STATUS.BUSY`` 1, round 3 of form 1 read
                                                   ``EVENTS`` 0x80; the new rounds pass
34f7e93, ``shown`` set by the first capture        BENCH FAIL, the same 3 errors (a mutant made by hand, in the work
                                                   tree only)
34f7e93                                            BENCH PASS; round 1 of form 0 shows ``EVENTS`` 0x01, the other
                                                   nineteen rounds of the first repair 0x00
=================================================  =================================================================

``tests/control`` on 34f7e93: 3 passed (nominal 54,409 checks, slow clock, injected event detected). Model tests
(``python3 -m pytest model``): 52 passed; the model holds no status crossing. ``signoff run signoff/engine.toml
--only lock,design,bench,coverage,mutants -j 6`` on 34f7e93: ``SIGNOFF PARTIAL engine-base``, 5 passed (the rest
not run). Bench 16 of 16 items (workload 4,483 cycles for 2,048 flits); coverage lines 100% (1,103 of 1,103),
branches 99.42% (512 of 515, the same three arms); mutants 29 of 30 and 19 of 20 with the same survivors 10 and 98.
