Farrow order from the first synthesis
=====================================

The plan sizes the partition at 17,000 cells and accepts a Farrow order of
2 or 3, keeping as default the order whose first synthesis comes nearer that
figure. We synthesized ``rag_node`` once with each order, at the slow corner
(1.08 V, 125 C) with the technology LEF, at the 8.5106 ns period, before scan
insertion.

===== ====== ========= ==================================================== ==========
Order Cells  Registers Worst path                                           Slack (ns)
===== ====== ========= ==================================================== ==========
3     20,487 2,531     ``u_loop.position[25]`` to ``u_loop.entry_base[31]`` 0.13
2     18,420 2,325     ``u_gain.gained_i`` to ``u_gain.scaled_i``           0.15
===== ====== ========= ==================================================== ==========

Order 2 comes nearer 17,000 cells, so ``FARROW_ORDER`` defaults to 2 and the
partition is hardened with it. Throughput does not depend on the order, and
the latency stays at 14 cycles because the quadratic form keeps the two
delay stages of the missing Horner step.

Most of the cells above the plan's estimate are the 16 slot records
(timestamp, frame number and flag), the 128 block marks and the separate I
and Q pipelines. The slack figures are the synthesis estimate, which trades
area until the clock is just met; a trial at 6.5 ns missed only on the SRAM's
read data into the read register, so the logic stages have about 2 ns to
spare. Placed timing is in the placement records.
