make signoff 3: the whole chain on the repaired RTL
===================================================

``make signoff SIGNOFF_FLAGS=--record`` in the checkout, whose ``build/`` is a link to an empty folder outside it
(the machine is new and held no earlier build), started at 38bfd0b. This is the new run of the base top that issue
24 asks for: every stage from synthesis on runs on the repaired RTL (``runs/top_rtl_repair.rst``), and the qnan and
yield revisions follow on the new top. The slices' RTL is unchanged. Threads are pinned as the Makefile pins them
(8 a lane in phase 1). The chain needs about 12 hours, more than a session, so it is resumed across sessions from
its keyed stages and phase targets; each resume names its commit here.

Timeline (machine clock, 2026-12-27):

==========================  ===============  =================================================================
step                        time             result
==========================  ===============  =================================================================
slice stages, abstract      14:21 to 15:27   synthesis to GDS, by ``make slice-final SLICE_THREADS=8`` and
                                             ``make slice-abstract slice-picture`` ahead of the chain; the
                                             routed picture is byte-identical to the committed one
chain started, 38bfd0b      15:28
==========================  ===============  =================================================================
