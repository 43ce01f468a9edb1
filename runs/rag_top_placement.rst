rag_top placed on the routed partition
======================================

This is the first pass of the top on the partition's own routed views
(``build/rag_node/views``) instead of the placeholder abstract. The top is
synthesized with ``rag_node`` as a black box, so its netlist does not depend
on the views, and the views come in at the floorplan. It ran with::

    make rag_top-place rag_top-report

on 4 threads. Timing is at the slow corner with 5% OCV, on placement
estimates and ideal clocks (``constraints/rag_top.func.sdc``).

Result
------

======================================== ===================================
Figure                                   Value
======================================== ===================================
Synthesized cells, registers             7,211, 1,721
Placed cells, cell area (330 um spine)   8,923, 174,776 um2
Spine utilization                        21% of its free area
Worst setup slack, TNS                   +0.29 ns, 0 ns
Worst hold slack (before repair)         -0.48 ns
Scan                                     4 chains of 428 flops, 2 lockup
                                         latches, 9 flops left out
======================================== ===================================

Scan at the top
---------------

``scan_swap.tcl`` swaps every top flop except the phase ring, which runs on
``test_clk`` straight from its pin, and the stages of ``u_core_reset_sync``
and ``u_hreset_sync``. ``scan_stitch.tcl`` runs after global placement. It
cuts the 1,712 scan flops into four bands of 428 from south to north and
walks each band as a loop that starts and ends at its south edge, near the
scan pins. Within a band the ``hclk`` registers come first and the
``clk_core`` registers last, so each chain crosses between the two kinds of
tree at most once, through an ``sg13g2_dllrq_1`` on the clock of the last
``hclk`` flop with ``RESET_B`` tied high. The register port lies in the
south, so its 282 flops fall into chains 16 and 17, and those two carry the
latches::

    Scan flops: 1712, 1430 on clk_core trees, 282 on hclk trees
    Scan chain 16: 428 flops, 1 lockup latches, 9519 um between flops, ends on u_cdc.u_status_request_sync.stage2$_DFF_PN0_
    Scan chain 17: 428 flops, 1 lockup latches, 9030 um between flops, ends on u_status.frames_ok\[3\]\[11\]$_DFFE_PN0P_

Every chain ends on a ``clk_core`` register that is not the first stage of
a synchronizer. A band without such a register swaps its northernmost flop
for one from the next band, which keeps the lengths equal. The chain
definitions are written to ``build/rag_top/chains.txt`` in the partition's
format, with the latches marked ``lockup``.

The spine width
---------------

The spine was first 330 um wide, with the output buffer just north of
mid-height as planned. Placement and the tree were clean, but global
routing overflowed on 23,198 gcell edges. The router named the cause::

    [WARNING GRT-1285] 534 nets must cross the edge of the area from (21.6, 1591.2) to (2047.3, 2102.4) um,
    but at these settings the router counts 330 tracks across it, so the route can't finish.
    Macros there: u_node2, u_out_fifo.u_buffer.u_macro.

Beside the turned buffer the spine is a channel of only 95 um, and at that
height it carried the ports of both northern partitions on their way to the
arbiter. Three placements were then judged at global route:

=============================== ============================ =====================================
Floorplan                       Overflow (gcell edges)       Router's finding
=============================== ============================ =====================================
330 um, buffer at mid-height    23,198                       534 nets for 330 tracks
330 um, buffer at the north end 3,828                        255 nets for 194 tracks
400 um, buffer at the north end 1,362 (all with free tracks) 96% of what detailed routing can fill
=============================== ============================ =====================================

The buffer now sits level with the top of the partition stack, with the
``up_*`` pins just south of it, and the spine is 400 um wide. The die grows
from 2047 to 2117 um. ``flow/rag_top/floorplan.rst`` gives the new outline.

Not checked
-----------

The placed figures above come from the 330 um spine. The 400 um spine was
taken straight on to the tree and routing, and its placed report was not
run again. Equivalence of the top's netlist was not run.
