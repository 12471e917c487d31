Host-write window in the scheduler
==================================

The first full engine RTL ran the ``workload`` bench run (FP32, 2,048 flits, link latency 16 each way) at 2.40
cycles a flit, against the goal of 2.25. The receive link was busy in only 4,096 of 4,974 cycles, and the ratio stayed
at 2.36 or more with a latency of 4 and no broadcast delay, so the limit was in the design.

The host-write stream read its chunk's next word only, at the lowest bank priority. At about 80% bank use that word's
bank was often taken, and almost no words went straight from the receive lane, so host writes fell behind, the
broadcast slots stayed full and the parents waited for credits.

The fix lets the host-write pick read any of the four words from its window base whose bank is free, one per bank,
still at the lowest priority. The host-write FIFO restores word order by slot, so ``dma_wr`` still carries whole
chunks with words in order.

=====================  =================  =================
run                    cycles for 2048    cycles per flit
=====================  =================  =================
before                 not kept           2.40
after                  4,408              2.15
=====================  =================  =================

The sign-off bench run of the committed design measures 4,483 cycles (2.19), since its runs start from a different
seed.
