rag_node routed, with hand-off views
====================================

This run took the placed partition (see the placement record) through the
clock tree, global and detailed routing, fill, a routed repair in capture
mode and the GDS, and wrote the views that the top will use. Everything from
synthesis to the views takes about 90 s on 8 threads::

    make rag_node rag_node-report
    signoff run signoff/rag_node.toml -j 8 --only timing,layout --out build/signoff/rag_node.timing_layout
    signoff run signoff/rag_node.toml -j 8 --only drc,lvs --out build/signoff/rag_node.decks

The figures below are sign-off's, with extracted parasitics, 5% OCV, and the
slow corner at 1.12 times the nominal capacitance and the fast one at 0.88.

Result
------

======================================== ============ ============ ============
Figure                                   slow         typical      fast
======================================== ============ ============ ============
Setup WNS, func                          +0.648 ns    +1.731 ns    +2.358 ns
Setup WNS, shift and capture             +1.674 ns    +2.636 ns    +3.160 ns
Hold WNS, func                           +0.208 ns    +0.113 ns    +0.050 ns
Hold WNS, shift and capture              +0.244 ns    +0.130 ns    +0.055 ns
TNS, setup and hold, every mode          0            0            0
Mean clock arrival at the registers      1.715 ns     1.085 ns     0.737 ns
======================================== ============ ============ ============

=================================== =============================================
Figure                              Value
=================================== =============================================
Clock arrivals at slow (func)       1.15 to 1.80 ns (banks' clock pins earliest)
Sign-off clock skew, port skew      0.119 ns, 0.065 ns (limit 0.8 ns, 0.5 ns)
Clock slew at the registers         54 ps at typical (limit 150 ps)
Global route overflow               0
Router violations                   0
Placed cells, cell area             22,031, 333,957 um2
Utilization over the core           54.8%
Hold buffers                        121 cells, 1,319 um2, 0.39% of cell area
Power, workload at slow             22.8 mW
Static IR drop                      0.084% on VDD, 0.068% on VSS (limit 0.5%)
Routed netlist against the RTL      equivalent (``make rag_node-routed-equivalence``)
DRC, main and extra rules           0 markers (density not checked)
LVS                                 clean, banks compared at their pins
=================================== =============================================

Hold buffers are counted as the cells that timing repair named ``hold*``, 87
after the tree and 34 at global route. Cells that hold repair only resized
are not counted.

The worst setup path is still the release enable, from ``rd_en`` to
``u_loop.countdown[0]`` (+0.648 ns). Hold is tightest from
``cfg_phase_shift[0]`` at the fast corner, because its minimum input delay is
0 ns.

Clock tree
----------

The first tree was built on the net below ``u_shift_mux`` with the stock
options and leaf clusters of 8. It put the registers between 0.57 and
1.83 ns, a spread of 1.25 ns (the tree step's log is in ``tools/logs``).
The tree builder spends skew on timing unless its skew is bounded. With a
bound of 0.6 ns the tree itself came to 0.88 to 1.39 ns, but the three flops
on the ungated ``clk_core`` (``u_reset_sync`` and ``enable_requested``) were
left at 36 ps. The timer then saw the registers of ``clk_core`` spread over
1.78 ns with derates, and ``enable_requested`` is a port register. We now
build the tree from ``clk_core``. The root gate and the mux stay fixed beside
the pin, the tree starts below the mux, and the three flops get a short
delayed branch that is balanced against it.

=========================================== ================ ===========
Tree                                        Arrivals (slow)  Spread
=========================================== ================ ===========
below the mux, no skew bound                0.57 to 1.83 ns  1.25 ns
below the mux, 0.6 ns bound                 0.04 to 1.39 ns  1.35 ns
from ``clk_core``, 0.6 ns bound             1.24 to 1.71 ns  0.47 ns
=========================================== ================ ===========

These are the tree builder's placement estimates. After routing the banks'
clock pins arrive first (1.15 ns at slow) and the latest flop at 1.80 ns, so
the insertion delay stays well inside the 2.8 ns of the partition's share.

Scan port buffers
-----------------

The first sign-off run failed on the scan pins::

    fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[0], scan_in[3], scan_out[1], scan_out[2]

The stock flow buffers the ports before global placement, and the chains are
stitched after it, so the scan pins met the chain flops directly (two of them
had only hold delay cells). The stitching script now puts a
``sg13g2_buf_2`` beside each scan pin. In the next run, the new nets had the
names of their buffers, which broke the netlist reader of the power check
(``Failed to detect width for identifier \scan_out_buffer_0``) and left six
nets without parasitics. The nets are now named ``scan_in_N_buffered`` and
``scan_out_N_buffered``.

Reset recovery in capture mode
------------------------------

The first sign-off run also missed one recovery check::

    fail recovery/capture/slow_1p08V_125C: -0.24063 ns (at least 0), rst_core_n to enable_requested$_DFF_PN0_/RESET_B

In capture mode ``rst_core_n`` arrives 4.0 ns after the mean shift clock
arrival and reaches ``enable_requested`` through the scan bypass within the
8.5 ns bound, which leaves about 2.85 ns from the pin. The layout constraints
give the same pin the whole 8.5 ns, so slew repair had strung the 2,400 loads
of the reset net into a chain, and ``enable_requested`` sat at its end behind
14 buffers. With the scan port buffers the chain grew to 18 and the miss to
1.22 ns, and timing repair on the routed database could not shorten it.

The routed repair (``flow/common/eco.tcl``) reads the capture constraints,
moves each load that misses up its buffer chain to the first net that no
buffer drives, repairs what is left and routes the touched nets again::

    ECO: enable_requested$_DFF_PN0_/RESET_B moved from net2335 to _1043_
    worst slack max 1.707

=============================================== ============ ============
Capture mode at slow                            Before       After
=============================================== ============ ============
Worst setup or recovery, routed repair's view   -1.219 ns    +1.707 ns
Sign-off ``recovery/capture/slow_1p08V_125C``   -0.241 ns    +2.180 ns
=============================================== ============ ============

The lasting fix belongs in the layout constraints, which should hold the
reset to the capture budget, so that placement and repair see it.

Views
-----

``make rag_node-views`` writes the LEF abstract, one Liberty file for each
corner (``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``), the
netlist, the SPEF, the SDC and the GDS into ``build/rag_node/views/``. Each
Liberty file is written in a session with only that corner's libraries, from
the layout constraints read with ``::timing_views`` set, so no input driver
is counted into the arcs.

The GDS keeps the kit's pin shapes on datatype 2 with their labels on 25
(166 on Metal3, 135 on TopMetal1), so no copy of pin shapes is needed here.

Not checked
-----------

- The three Liberty views use the one extracted SPEF of the final stage,
  since the kit's extraction rules hold only a nominal model. They have not
  been read by the top flow yet.
- The fast-corner hold margin is 50 ps, on input ports whose minimum delay is
  0 ns.
- The kit's density rules were not run, and the flow adds no metal fill.
- Only the timing, layout, drc and lvs groups of sign-off were run on this
  layout. The other groups (bench, equivalence, crossings and the rest) were
  not run here.
