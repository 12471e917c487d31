Top RTL repair: kept grants by destination, COUNT_DONE modulo 65,536
====================================================================

Two faults of the top (issue 24), repaired in ``rtl/credit_counters.sv`` and ``rtl/event_counters.sv``.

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
bench ``reset_kept_grants`` (new)       FAIL: message 2 not done after 5,000 cycles,       BENCH PASS
                                        32 of 64 flits written
bench ``back_to_back``                  FAIL: ``COUNT_STALE_CREDIT`` is 1, expected 4     BENCH PASS
bench, the other ten runs               BENCH PASS                                        BENCH PASS
``tests/control`` nominal (new wrap)    FAIL, 11 checks: ``COUNT_DONE`` reads ``0xFFFF``  PASS, 24,351
                                        after message 65,536, ``EVENTS.DONE`` not set,    checks
                                        ``ahb_irq`` low
``tests/control`` slow clock            PASS (skips the saturation and wrap checks)      PASS
``tests/control`` injected event        detected                                          detected
======================================  ================================================  =============

``back_to_back`` keeps grants of a message that never starts at all six destinations, then pregrants the next
message at four of them. Each of the four replacements now counts once; the start drops the two leaf-child grants
without counting them.

The wrap needs 65,536 completed messages, which is beyond the engine bench's 40 s for all its runs (the mutant and
gate-level checks repeat them), so it is checked by the control-register bench, where the engine side is a model and
``COUNT_DONE`` is brought to ``0xFFFC`` by done pulses before six real starts.
