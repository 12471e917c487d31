Top level with the clock trunk, routed, then a timing ECO
=========================================================

The top of `cts 7 <engine_clock_trunk.rst>`_ through global and detailed routing and GDS at 10 threads (commit
d99114a with the scan input buffers), a sign-off run on that database, and the timing ECO stage
(``flow/engine/eco.tcl``) on it. The slices are those of `slice sign-off 2 <slice_signoff_2.rst>`_ and the RTL that
of commit f4ee2a4.

Routing
-------

.. code-block:: text

   Total         10719210       2280970           21.28%             0 /  0 /  0      (global route overflow)
   [INFO GRT-0018] Total wirelength: 1430005 um
   [INFO DRT-0199]   Number of violations = 22806.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 0.        (iteration 4)

Global routing had no overflow and detailed routing ended clean after four iterations, in about 50 minutes.

Timing as the flow read it, func mode:

================  ============  ============  ============
stage             setup SS      hold SS       hold FF
================  ============  ============  ============
clock tree        -110.9        +13.2         -20.6
global route      -113.9        -39.0         -31.4
final (SPEF)      -271.2        -0.2          -16.0
================  ============  ============  ============

The final report's worst path runs from the host-write FIFO's read index to ``dma_wr_tdata[46]`` in the east strip.
Its last buffer drives 66.7 fF of routed wire (297 ps, 887 ps of slew), which the estimates before routing had
not shown.

Sign-off of the routed database
-------------------------------

``signoff run`` on a scratch copy of ``signoff/engine.toml`` that names the routed database directly, so that the
ECO could start beside it. Compared with `engine route 1 <engine_route_1.rst>`_:

=====================  ==========================================  ==========================================
check                  engine route 1 (stock tree)                 engine route 2 (trunk)
=====================  ==========================================  ==========================================
structure              FAIL, 8 constant outputs, 17 unread inputs  PASS, both listed under ``[[allow]]``
setup, func SS         -386.6 ps, 735 endpoints                    -271.2 ps, 254 endpoints, 11.95 ns in all
hold, func FF          -277.8 ps                                   -27.2 ps, 474 endpoints (receive data inputs)
hold, func SS          -326.0 ps, 6,076 endpoints                  -14.3 ps, 2 endpoints (``scan_in[37]``)
port skew, SS          283.6 ps (617 of 2,268)                     53.7 ps (104 of 2,268), limit 47.2 ps
clock slew, TT         261.9 ps on 92 pins                         61.2 ps on 2 pins, limit 60 ps
electrical             slew on 553 pins                            slew on 777 pins, worst 2.081 ns; one net
                                                                   of 114.6 fF against 46.1 fF
=====================  ==========================================  ==========================================

.. code-block:: text

   FAIL  clocks       13 of 16 items passed, 1233 s
           fail port_skew/func/SS/clk: 0.05373 ns (at most 0.04715), u_host_buffer.port_data[407]$_DFF_P_/CLK at 0.4624, mean 0.5162; 104 of 2268 port registers over
           fail slew/func/TT: 61.189 ps (at most 60), u_transport_ports.rx_data[4]$_DFF_P_/CLK; 2 of 14560 pins over

The verdict was ``SIGNOFF FAIL engine-base (not signed off): 26 passed; failed: slack, clocks, electrical, record``.
DRC (0 violations, 3,807 s), LVS, equiv, gatesim, crossings, structure and IR drop (1.67% against 2.0%) pass.
Setup is met at FF (+26.2 ps) and misses by 73.2 ps at TT, and shift meets setup at every corner (+53.2 ps at SS).
The run was made from a scratch configuration, so it wrote no record row.

The port registers over the limit are the east strip's input registers, clocked 54 ps ahead of the mean. The
balance clocked them 20 ps early on purpose, for input hold, and the strip's own tree spreads its registers by about
25 ps more. The ECO below meets input hold with buffers, so the lead is not needed: the next tree run sets it to 0.

Flat timing
-----------

``make flat-timing`` on both levels' final netlists and sign-off's SPEF, every slice instance, both modes, SS and FF:

.. code-block:: text

   func fast (262 s)
     worst hold -23.7 ps trn_rx_tdata[471] (top) to u_transport_ports.rx_data[471]$_DFF_P_/D (top)
     worst hold across a slice -12.5 ps (u_slice_6 out) u_slice_6/tx_word[2]$_DFF_P_/QN to g_column[6].u_column.tx_return[2]$_DFF_P_/D
     FAIL hold across u_slice_2 (out) -5.7 ps from u_slice_2/tx_word[2]$_DFF_P_/QN to g_column[2].u_column.tx_return[2]$_DFF_P_/D
     FAIL hold across u_slice_5 (out) -0.1 ps from u_slice_5/tx_word[38]$_DFF_P_/QN to g_column[5].u_column.tx_return[38]$_DFF_P_/D

Setup (-271.2 ps) and the top's own hold misses agree with sign-off. The slices' registers sit between 7 ps
ahead of and 35 ps after the top's at SS, inside the 60 ps bound, against 68 ps ahead with the stock tree. Three
hold paths from slice outputs into the top's ``tx_return`` registers miss at FF, by up to 12.5 ps, which the
top's sign-off does not see through the slice's Liberty view. The ECO on the top reads the same view, so these need
a hold margin on the slices' output paths in the top, or hold buffers placed from flat timing.

Timing ECO
----------

``make engine-eco`` reads the routed database with its SPEF, repairs slew, setup (``scan_en`` held at 0) and hold
(margin 2 ps, buffers only), places only the new and resized cells, and routes again the nets that they touch.

.. code-block:: text

   [INFO RSZ-0094] Found 191 endpoints with setup violations.
       final |       0 |     152 |        2 |     10 |    11 |    +0.0% |    0.050 | ...
   [INFO RSZ-0046] Found 251 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 285 hold buffers.
   [INFO FLW-0990] ECO changed or added 767 cells; 1517 nets are routed again.

The repair itself converged, but no ECO run has yet reached GDS, and none has been signed off. Three attempts
stopped. Buffer removal in the setup repair crashed OpenROAD with a segmentation fault in
``UnbufferMove``, so it is skipped. ``detailed_route`` no longer takes layer options. The third attempt routed for 50 minutes and
stopped on a net it had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin g_column\[3\].u_column.hw_return\[41\]$_DFF_P_/D does not have access point

The ECO now also routes again every net of the cells within 2 um of a changed cell. With that, the fourth attempt
routed clean (0 violations after the last iteration) and reached GDS, but its own final report is worse than the
database it started from: setup -441.9 ps at SS and -92.9 ps at FF, hold -1.3 ps at FF, 7,647 hold buffers. The
rerouted neighbour nets lost what the repair gained. It has not been signed off, and the cause is not yet read.

Sign-off with record
--------------------

``signoff run signoff/engine.toml -j 4 --record`` on the routed database of this run (copied to
``build/engine/base`` by ``make engine-final``) wrote the top's rows to ``runs/signoff.csv``. Its only unlisted
failure was the pending row for the missing record itself, which is now removed:
``SIGNOFF FAIL engine-base (not signed off): 26 passed; failed: record; open: slack, clocks, electrical``. DRC took
6,037 s at four jobs. On 5_1_grt.odb a trial of
the same repair with the kit's delay cells left hold at -20.6 ps, since a delay cell gives 42 ps at FF for 106 ps at
SS and the receive inputs have about 80 ps of setup slack at SS. With buffers and a margin of 0 it met hold with 462
buffers.
