rag_top through clock trees, routing and the GDS merge
======================================================

This run takes the top from placement to a merged GDS on the routed
partition views, and then through the sign-off command's timing and layout
checks::

    make rag_top-final rag_top-picture
    signoff run signoff/rag_top.toml --only timing,layout --out build/signoff/rag_top.timing_layout

The flow ran on 4 threads, and from placement to GDS took about four
minutes. Flat timing was run with ``flow/rag_top/report_flat.tcl`` on the
final netlist and SPEF of both levels.

Clock trunks and balance
------------------------

``clock_trunk.tcl`` builds the trunks by hand before the tree builder runs.
``clk_core`` enters at mid-height on the east edge and feeds an H-tree of
``sg13g2_buf_8`` in the west of the spine: a centre buffer, one repeater on
each arm, an arm buffer, and a leaf buffer at each partition pin. The four
partition pins therefore see the same four buffers and the same wire
lengths, and their arrivals agree to 3 ps. Each group clock runs from its
gate at the centre down a copy of that path to its partition's
``shift_clk`` pin. ``shift_clk_top`` reaches the core muxes through one
buffer and the ``hclk`` muxes at the south edge through five repeaters,
and ``test_clk`` climbs from its pin to the gates in the same way. The tree
builder then works only on the four nets below the root muxes.

``clock_balance.tcl`` then measures the mean arrival of each tree at the
slow corner and adds ``sg13g2_buf_2`` cells ahead of its root until it
reaches the latest partition. For ``clk_core`` the partition's flops count
from the arrival at its pin plus the mean of ``min_clock_tree_path`` and
``max_clock_tree_path`` in its slow view (1.43 ns). Functional delays go
ahead of the gate or the mux's ``A0`` pin and shift delays ahead of ``A1``,
so the two modes are balanced apart::

    Partition flops on clk_core: 2.420, 2.420, 2.419, 2.419 ns (view latency 1.434 ns)
    Clock balance datapath                  2 cells, mean arrival 2.199 -> 2.406 ns, target 2.420 ns
    Clock balance core_free                 9 cells, mean arrival 1.489 -> 2.380 ns, target 2.420 ns
    Clock balance shift_top_core_free       7 cells, mean arrival 2.671 -> 3.370 ns, target 3.334 ns
    Clock balance: 23 delay cells

Arrivals read right after a change of case analysis were stale by up to
0.7 ns in the first runs, which balanced the ``hclk`` trees against wrong
figures. The parasitics are now estimated again after each change.

Routing
-------

``antenna_guard.tcl`` puts an ``sg13g2_antennanp`` beside each of the 368
partition inputs and beside each of the 332 top gates that a partition
output drives, before global routing. Global routing then left 1,362
tracks over the adjusted capacity, all of them with free tracks (see
``runs/rag_top_placement.rst`` for the floorplan change that got it there).
The router's own check found one antenna net that leads into a partition,
which no diode could repair.

The first detailed route left 44 markers, all ``Off Grid`` on TopMetal2 at
the supply taps. A tap sits at a tenth of the die width, and with the die
at 2117.28 um that is 211.728 um, off the 5 nm grid. The taps now sit on
whole microns, and the next route ended with no marker.

Result
------

========================================== ================================
Figure                                     Value
========================================== ================================
Cells, cell area (routed, first run)       10,376, 188,600 um2
Cell area (routed, second run)             190,260 um2
Hold buffers                               257, 3,317 um2, 1.76% of cells
Global route overflow                      1,362 tracks over the adjusted
                                           capacity, none over the real one
Router markers                             0
Flat ``clk_core`` insertion, slow          1.62 to 2.74 ns
Flat ``clk_core`` skew, slow               1.12 ns (derates included)
Group mean arrivals, shift, slow           within 0.45 ns
========================================== ================================

Timing by mode and corner, from the second sign-off run (partitions by their
views) and from flat timing of the first routed database:

=================== ============ ============ ============ ============
Mode, corner        Setup WNS    Hold WNS     Flat setup   Flat hold
=================== ============ ============ ============ ============
func, slow          -1.08 ns     met          +0.056 ns    +0.033 ns
func, fast          met          met          +2.88 ns     -0.041 ns
shift, slow         -14.84 ns    -1.39 ns     -5.53 ns     -0.015 ns
shift, fast         -12.22 ns    -0.65 ns     -2.40 ns     -0.080 ns
capture, slow       -15.01 ns    met          not run      not run
=================== ============ ============ ============ ============

The second sign-off run passed placement, antenna, grid, macros,
parasitics, electrical, corners, power, routing, constrained, clocks,
exceptions, sdc and ir. Power came to 16.8 mW and the static drop to
0.49 mV (0.05%). The partitions' own power is not in that figure, because
their sign-off run is not there to supply it, so the drop is an estimate.

Failures and their causes
-------------------------

The first sign-off run failed on power, ir, parasitics, electrical and
slack. The first four were faults of the flow and are fixed, and the second
run fails on slack alone::

    fail slow_1p08V_125C: 58 of 10219 loaded nets have no or partial parasitics (unrouted or open?): clock_balance_core_free_1, ...
    fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[18], scan_in[19], scan_out[16], scan_out[17]
    fail setup/func/slow_1p08V_125C: -1.3135 ns (at least 0), scan_in[9] to u_node2/scan_in[1]
    fail output_setup/shift/slow_1p08V_125C: -15.018 ns (at least 0), u_node3/scan_out[2] to scan_out[14]
    fail hold/shift/slow_1p08V_125C: -1.1226 ns (at least 0), node1_data[17] to u_node1/node_data[17]
    fail setup/capture/slow_1p08V_125C: -8.531 ns (at least 0), scan_en to u_node3/scan_en

- Power, ir and parasitics stopped on one fault of the flow. The trunk and
  delay cells gave their output nets the cell's own name, and the netlist
  reader stops on the second declaration. Both scripts now name the net
  ``<cell>_out``, and the delay cells are spread along the row so that each
  short net has a wire of its own.
- The stock port buffers are in place before the chains exist, so four
  scan ports met a flop directly. ``scan_stitch.tcl`` now buffers every
  chain end itself.
- ``scan_in`` to ``u_node2`` in functional mode fails only by the
  partition's view. Flat, the ``SCD`` check is disabled in functional mode
  and the path is not timed. The long wire from the south pins (1.8 mm) is
  still weakly buffered and carries two hold cells from the shift stagger.
- In shift and capture modes the partition views give ``scan_out`` and
  ``scan_in`` arcs against ``clk_core``, which the test modes keep as a
  clock, so the timer checks ``clk_core`` against the group clocks across
  each partition. These are the -15 ns misses. They need test-mode views of
  the partition or an exception in the test-mode constraints, and both lie
  outside this flow.
- The node links get no hold repair against the group clocks, because the
  layout's constraints time them against ``clk_core`` alone.
- ``scan_en`` to the partitions misses in capture mode by up to 8.5 ns.
  The flow's constraints time it from the top group's edge to node0's, and
  its long nets from the south pins are not buffered as a tree.
- The output buffer's clock pins arrive about 0.7 ns before the top's
  registers, which sets the flat skew of 1.12 ns against the 0.8 ns limit.
  The tree builder puts the SRAM on a short branch of its own. The balance
  step should treat its clock pins as one more branch.

Not checked
-----------

Metal density fill was not run (``USE_FILL`` stays 0), so TopMetal1 density
is still below the kit's minimum. DRC, LVS and the strict antenna deck were
not run. Flat timing in capture mode and on the second routed database, and
the equivalence of the routed netlist, were not run.
