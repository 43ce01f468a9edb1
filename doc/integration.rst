Integration notes
=================

The chip integrates ``rag_top`` as one hard block, with the four ``rag_node``
partitions already placed inside it. The hub chip carries two copies, and
each copy has its own pins, supplies and registers. Ports, budgets, register
map and reset outcomes are in the interface specification, and the sizes and
budgets behind them in the specification. Measured figures on this page come
from the sign-off runs recorded in ``runs/signoff_final.rst``.

Views
-----

Both levels are built by make from a clean checkout. The chip needs the top's
views. The partition's views are handed over as well, because its GDS is
merged into the top's and its Liberty times the top.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - ``rag_top`` with the partitions and SRAMs merged, and ``rag_node``
   * - LEF
     - outline, pins and obstructions of each level
   * - Liberty
     - timing models of each level at the slow (1.08 V, 125 C), typical and
       fast corners
   * - netlist
     - final netlist of each level, with the scan chains stitched
   * - SPEF
     - extracted parasitics of each level, at nominal RC
   * - SDC
     - constraints of each level for the func, shift and capture modes
   * - scan chains
     - the 20 chains, their order and lengths, and their groups
   * - shift-mode results
     - timing of the shift and capture modes at both corners, the
       separation of the five shift edges, and IR drop at shift power

Outline and pins
----------------

The block is 2179.68 x 2976.96 um (core 2169.12 x 2963.52 um), fixed at
RTL freeze. It routes
signals on Metal1 to TopMetal1 and carries its grid on TopMetal2 over the
whole outline, so the chip routes around it.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins
   * - west
     - node links, node0 at the south to node3 at the north, each group in
       line with its partition
   * - east
     - ``up_*`` near the output buffer, ``clk_core`` and ``rst_core_n`` at
       mid-height
   * - south
     - AHB-Lite, ``hclk``, ``hresetn``, ``time_ref``, ``test_clk``,
       ``scan_mode``, ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
   * - north
     - supply taps only

Supplies
--------

VDD and VSS are each fed from five TopMetal2 taps on the north and south
edges, alternating with the other rail: VDD has three taps on the north edge
and two on the south, and VSS two on the north and three on the south. All
ten taps must be connected, because the IR analysis takes every tap as an
ideal source.

The requirement allows 2% static drop per rail at 1.25 times the larger of
full-load and shift power. The block uses all of it, measured from its taps
(1.1% in the top and 0.5% in the partitions at workload power). Drop in the
chip's own grid up to the taps is not covered by that figure and has to be
budgeted by the chip.

Metal fill
----------

The GDS of both levels carries no metal, active or poly fill. The sign-off
DRC judges every rule except density, and the kit's density rules are met
by the chip's own fill over the whole die. The kit's density deck fails on
the block's GDS alone for want of fill, which is expected.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Frequency
     - Relation
   * - ``clk_core``
     - 117.5 MHz
     - asynchronous to ``hclk`` and ``time_ref``
   * - ``hclk``
     - 100 MHz
     - AHB-Lite fabric clock, asynchronous to ``clk_core``
   * - ``time_ref``
     - 10.24 MHz
     - timing reference, sampled as data, asynchronous to both
   * - ``test_clk``
     - 125 MHz
     - test modes only, held low in func mode

``time_ref`` has to be the reference that the nodes' time bases follow,
because hub time counts it and the loop can only track node sample rates
within 3900 ppm of the hub's (a rate change of at most 64/256 period a frame).
Port budgets count from the mean clock arrival at the block's port registers
(3.6 ns after the clock pin at the slow corner in the final layout, given by
the Liberty),
so the chip balances the PCS and the receiver to that arrival.

In func mode ``scan_mode`` and ``scan_en`` are tied low and ``test_clk`` is
held low. In the test modes ``clk_core`` and ``hclk`` are not used and can be
held.

Reset sequence
--------------

Both resets are asserted asynchronously and need two rising edges of their
own clock to be released, so the clocks must run at release. Either reset may
be released first. A practical start-up is:

1. Hold ``rst_core_n`` and ``hresetn`` low, start ``clk_core``, ``hclk`` and
   ``time_ref``, and release both resets.
2. Write ``OUT_DELAY``, ``LINK_DELAY``, ``DROP_WAIT``, ``LOOP`` and the gains.
3. Write ``CTRL`` with ``TIME_SOURCE`` and the ``ENABLE`` bits. The
   ``TIME_SOURCE`` stream must be among them, because hub time is loaded by
   its first committed frame, and the output starts once ``STATE`` shows
   ``HUB_VALID``.

The register port takes transfers from the second rising edge of ``hclk``
after ``hresetn`` rises. A gain is written zero-extended (0x0000C000 for
-1.0), since a write with any bit set outside a register's fields ends with
ERROR and changes nothing. After a core reset alone the configuration
returns by itself, hub time is loaded again by the ``TIME_SOURCE`` stream,
and every enabled stream starts again. After a register port reset alone
every stream is disabled and software configures the block again.

Scan
----

The scan groups, their chains and the phase of each group are given in the
interface specification. The tester drives ``test_clk`` at 125 MHz in both
test modes, with ``scan_mode`` set while ``test_clk`` is low. While
``scan_mode`` is low, the phase ring rests in node0's state, so the phases
are fixed from the rising edge of ``scan_mode``: group ``g`` (node0 = 0 to
top = 4) shifts on rising edges ``5k + g + 1`` of ``test_clk`` that follow
it, which gives the edges at 0, 8, 16, 24 and 32 ns of each 40 ns frame.

Scan data has 10 ns of input and output delay against its own group's shift
clock, counted from the group's mean clock arrival like the other ports.
``scan_in`` of a group may change up to 10 ns after that group's edge and
must then hold until its next edge, and ``scan_out`` is valid from 30 ns
after the edge until the next one.

For capture, ``scan_en`` falls, one idle 40 ns frame follows, and all five
groups are pulsed on node0's edge. The capture edge switches 666 pC, against
199 pC for the largest group's shift frame, once a pattern.

The 6 ns separation holds within one copy only. The two copies on the hub
chip receive the same phases from a shared ``test_clk``, so they are shifted
one at a time, with the idle copy's ``test_clk`` held low. An idle copy with
``scan_mode`` high and ``test_clk`` running would capture on every frame.

Setting OUT_DELAY and LINK_DELAY
--------------------------------

For each node, take its link latency ``f`` in hub periods (10 ns): the time
from the end of a frame's sample span to the arrival of the frame's first
word at the block, which is the node's framing delay, the fiber and the PCS.
Let ``s = f_max - f_min`` be the skew. The figures below assume that frames
arrive as bursts of 51 words. If the PCS spreads a frame, take ``f_max`` from
the arrival of the last word less 43 periods.

Hub time is loaded with the timestamp ``T`` of a frame of stream
``TIME_SOURCE`` plus ``LINK_DELAY``. The load comes about 50 periods after
that frame started to arrive, at ``T + 114 + f_r`` in the nodes' time base,
where ``f_r`` is the latency of the ``TIME_SOURCE`` stream. Hub time
therefore runs ``LINK_DELAY - 114 - f_r`` periods ahead of the nodes' time
base, which moves every stream's effective latency by the same amount. For
the buffer only ``D = OUT_DELAY - LINK_DELAY`` matters, and it must lie in
the window

    ``f_max - f_r + 10 <= D <= f_min - f_r + 883``

which is open for a skew of up to 873 periods (8.7 us). The window holds
across core resets and ``TIME_CMD``, because the same stream loads hub time
every time. We take the middle of the window, so that the pipeline
uncertainty of a few periods at each end stays well covered. ``LINK_DELAY``
then only decides how far hub time runs from the nodes' time base. With
``LINK_DELAY = 114 + f_r`` the two agree and ``OUT_DELAY`` is
``D + 114 + f_r``. When that would be above 1000, ``LINK_DELAY`` is lowered by
the excess, and hub time runs behind the nodes.

For example, with nodes at ``f`` = 150, 260, 380 and 520 periods and
``TIME_SOURCE = 0``, the window for ``D`` runs from 380 to 883. With
``D = 630``, ``LINK_DELAY = 264`` and ``OUT_DELAY = 894``, hub time matches
the nodes' time base and every bound keeps about 250 periods of margin.

The reset values (``OUT_DELAY`` 400, ``LINK_DELAY`` 200, ``TIME_SOURCE`` 0,
so ``D = 200``) suit nodes whose latencies lie at most 190 periods above
stream 0's and at most 683 periods below it.

A frame that never arrives, fails its header check or loses its last words
resolves up to about 20 periods late. On the farthest stream this stops the
releases for that long, so ``DROP_WAIT`` should be at least 24 cycles (the
reset value is 48) for the stream to ride through without a drop.

``DROP_WAIT`` and receiver stalls share a lag of 64 periods before the output
resynchronizes. With the default ``DROP_WAIT`` of 48 cycles, a receiver stall
of up to 75 cycles, or 27 cycles during a drop wait, is bridged without loss.

Known limits
------------

- The fiber skew that the buffer covers is 873 periods (8.7 us). The
  requirements ask for about 10 us.
- A frame of the farthest stream that never arrives, fails its header check
  or loses its last words stops the releases for up to about 20 periods
  while the stream waits for it, and a ``DROP_WAIT`` below 24 cycles then
  drops the stream. A frame that arrives whole but fails its CRC costs only
  its own samples.
- After a core reset the output starts only once the ``TIME_SOURCE`` stream
  commits a frame. While that node is down, software can name another stream
  in ``TIME_SOURCE``, with ``OUT_DELAY`` and ``LINK_DELAY`` set for it.
- The 24-cycle latency from release to port holds while ``up_ready`` stays
  high. A longer receiver stall than the lag allows makes the output
  resynchronize, which ``RESYNCS`` counts.
- Drop in the chip's grid up to the block's taps is outside the block's 2%.
- The phase ring, the reset synchronizer stages and the flops on a
  partition's ungated clock branch are not scanned.
- The two copies on the hub chip must not shift at the same time.
