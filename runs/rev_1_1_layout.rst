Layout of revision 1.1
======================

Revision 1.1 packs the partition's elastic buffer (finding S-2), which adds
state to the partition and widens both outlines. This record follows the
layout of the revision from its first synthesis to the sign-off of both
levels, with the figures against release 1.0 (commit 03b21ad).

Outline
-------

Synthesis of the revision's RTL (commit 3ff905b) gave 22,644 cells and 2,676
flops. ``flow/common/outline.tcl`` counts the cells at the size of their scan
twins, 357,228 um2, and with the two banks (301,300 um2) at 53% the core is
1816.32 x 684.18 um, 60 um wider than release 1.0's. The width was fixed
there at RTL freeze (commit 4bbc170). The top follows from the partition's
abstract: 20 + 1820.16 + 400 = 2240.16 um wide, with the same height.

Placed timing and the read paths
--------------------------------

``make rag_node-timing`` at the slow corner on the placed partition,
before the clock tree, with the paths the revision changed read out:

=============================================== ============ ===================================
Endpoints                                       Worst slack  Start of the worst path
=============================================== ============ ===================================
whole partition                                 +0.503 ns    reset into ``enable_requested``
read rows and blocks (``u_loop.read_row*``,     +0.81 ns     ``rd_en`` pin
``read_block*``)
fetch position (``u_loop.fetch_*``)             +0.96 ns     ``u_loop.position``
read slot at lock (``u_loop.read_slot``)        +0.50 ns     ``u_loop.lock_offset``
bank ``MEN`` and ``REN`` (``rd_en`` budget)     +1.67 ns     ``rd_en`` pin
bank read address (``B_ADDR``)                  +7.28 ns     registered rows
window stage read words (``read_word*``)        +0.63 ns     bank read data
=============================================== ============ ===================================

The read address now leaves registers that the ``rd_en`` cycle writes
from the fetch position, so the carry of the phase accumulator no longer
reaches it, and the bank address pins have most of the period to spare.
The worst of the new paths is the modulo-21 reduction of the lock into
``read_slot``. Routed and extracted, the partition's worst setup path at
sign-off runs from ``read_slot`` to ``u_loop.entry_base`` (+0.704 ns).

Top: routed repair in func mode
-------------------------------

The first routed top (commit 3ff905b with the outline left free) missed
setup at sign-off by 0.078 ns in func mode at the slow corner, on three
endpoints of the framer's CRC::

    setup/func/slow_1p08V_125C: -0.078396 ns, u_arbiter.frame_mask[2]$_DFFE_PN0P_/Q to u_framer.crc[17]$_DFFE_PN1P_/D; 3 of 2079 endpoints miss

The path is a chain of ``sg13g2_xor2_1`` cells at 0.5 to 0.7 ns of slew,
driven by a ``sdfrbpq_1`` into 104 fF. The layout flow repairs against
estimated wires, and the routed repair of the top ran in capture mode only,
so no step saw the func path at maximum RC. The routed repair now runs
twice on the routed database, func first and capture second
(``flow/rag_top/eco.tcl``, ``rag_top.mk``). In func mode it aims at 0.1 ns
and names its moves (sizing, pin swaps, buffering), because with its
default moves it left the path at -0.208 ns on its own extraction. On that
layout the func pass took the top from -0.208 to +0.278 ns on its own
extraction and to +0.301 ns at sign-off (commit b43b72a). On the final
layout (commit cc36db1) the placement met func timing by itself (+0.300 ns
in the func pass, nothing to repair), and sign-off reads +0.293 ns.

Partition grid at the east edge
-------------------------------

``make checks`` on commit b43b72a passed, but the partition's shift IR
check read 0.596% of VSS drop at 1.25 times workload power against its
share of 0.625%, where release 1.0 had 0.253%. The worst cells were the
clock root buffers at the east edge (x = 1812 to 1818 um, y = 253 to
261 um). The TopMetal1 straps repeat every 75.6 um from the west edge, and
at the new width the last VSS strap lies at x = 1754 um, 62 um from them;
in release 1.0 the last strap was a VSS strap 3 um from the edge. The grid
script now adds one strap of a rail whose last strap lies more than a
quarter pitch from the east edge, 10 um inside it (commit 81732ee), and the
top bridges that strap across the channels like the others (commit
0cfc098). The VSS drop fell to 0.219% and VDD stays at 0.231%.

=========== ======= ======= =========
Rail        Before  After   Share
=========== ======= ======= =========
VDD         0.231%  0.231%  0.625%
VSS         0.596%  0.219%  0.625%
=========== ======= ======= =========

Top: the rd_en share
--------------------

``make signoff`` on the layout with the east strap (commit 489a30b, from a
clean clone) gave SIGNOFF PASS at both levels, but the flat check failed in
func mode at the slow corner::

    FLAT TIMING rag_top func slow FAIL: setup 0.206 ns, hold 0.239 ns, rd_en top 4.011 of 3.0 ns, partition 1.966 of 3.5 ns

The new grid moved the top's cells, and the repair had left the ``rd_en``
net from the arbiter's register behind two ``sg13g2_inv_1`` cells into 0.22
and 0.14 pF, at 1.1 to 1.3 ns of slew. Every such path still met setup by
+1.888 ns, because the partitions' views give the whole cycle, so neither
the flow nor sign-off saw the plan's split of 3.0 ns in the top and 3.5 ns
in the partition. The top's layout constraints now hold the top's share
with a bound of 3.0 ns from ``clk_core`` to the partition pins, which only
the arbiter's register drives (commit cc36db1). The flat check then read
1.545 ns in the top and 1.749 ns in the partition, and every mode and corner
passed.

Top: scan_out hold and the pinned thread count
----------------------------------------------

The figures of commit cc36db1 came from top runs made with eight threads
on the command line, while ``rag_top.mk`` pins the top's flow to six. The
clean run of commit 3d08971, at six threads, placed the top differently
from the global placement on, passed sign-off at both levels, and failed
the flat check once::

    FLAT TIMING rag_top func fast FAIL: setup 3.108 ns, hold -0.027 ns, rd_en top 0.579 of 3.0 ns, partition 0.709 of 3.5 ns

The path runs from ``u_status.discards[3][10]`` through the port buffer to
``scan_out[17]``, which sign-off's func constraints time against
``clk_core`` with no receiver behind it. Counted from the flat mean
arrival, which includes the partitions' registers and lies after the
top's own at the fast corner, it is the same case as the ``up_*`` outputs
of S-18. The top's layout constraints now ask the same 0.25 ns more hold of
the scan outputs against ``clk_core`` (commit b8be091), and the flat func
fast hold is +0.075 ns. From here on every top run uses the pinned six
threads, and a second clean clone gave the same DEF, byte for byte, as the
working build of the same commit.

Results against release 1.0
---------------------------

Release 1.0 from ``runs/release_1_0.rst`` (commit 03b21ad); revision 1.1
from the clean run of the release on commit 2f4ccfd (``runs/release_1_1.rst``).

=============================== ====================== ======================
Figure                          Release 1.0            Revision 1.1
=============================== ====================== ======================
Fiber skew covered              873 periods (8.7 us)   1193 periods (11.9 us)
Partition outline (die)         1759.68 x 691.74 um    1820.16 x 691.74 um
Top outline (die)               2179.68 x 2976.96 um   2240.16 x 2976.96 um
Partition cells, synthesized    19,270                 22,642
Partition flops                 2,399                  2,676
Partition cells, placed         22,142                 25,738
Partition cell area             334,999 um2            382,483 um2
Partition utilization, placed   52.97%                 55.02%
Top cells, synthesized / placed 7,299 / 10,534         7,335 / 10,700
Logic cells, all levels         81,576                 94,569
Partition setup (slow)          +0.644 ns              +0.704 ns
Partition hold (fast)           +0.046 ns              +0.035 ns
Top setup (slow)                +0.197 ns              +0.388 ns
Top hold (fast)                 +0.076 ns              +0.104 ns
Power at workload               108.7 mW               112.4 mW
Partition power                 22.84 mW               23.78 mW
Static IR drop, partition / top 0.063% / 0.201%        0.056% / 0.201%
=============================== ====================== ======================

The partition's utilization was set at 53% from the synthesized area, as
the revision asked. Layout adds about 3,100 cells (repair and port
buffers, the clock tree, ties and hold buffers), so the placed figure is
55.0%. Release 1.0 set its outline from the area of a first full pass
instead, which is why it placed at 53%.

Not run: a gate-level simulation with delays. The SRAM's timing comes from
the kit's Liberty views at each corner.
