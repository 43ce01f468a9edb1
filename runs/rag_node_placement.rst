rag_node placed on the planned floorplan
========================================

This is the first pass of the partition from the RTL to detailed placement,
with scan swapped in and stitched, on the floorplan of the specification. It
ran with ``FARROW_ORDER`` 2 and the layout constraints
(``constraints/rag_node.flow.sdc``)::

    make rag_node rag_node-timing ci-place rag_node-equivalence

The whole sequence took 52 s on 8 threads. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV and 0.26 ns of setup uncertainty, on placement
estimates and ideal clocks, before any clock tree or setup repair.

Result
------

================================== ==========================================
Figure                             Value
================================== ==========================================
Synthesized cells, registers       19,249, 2,399
Die (core)                         1697.28 x 691.74 um (1693.44 x 684.18 um)
Placed cells                       21,384
Cell area, macro area              325,935 um2, 301,300 um2
Utilization over the core          54.1% (53.0% planned from synthesis)
Worst setup slack, TNS             +0.454 ns, 0 ns
Worst hold slack (no repair yet)   -0.533 ns
Scan                               4 chains of 599 flops, 3 flops unscanned
Scan enable tree                   478 buffers and inverters, fanout at most 8
Placement check for CI             passed
Equivalence, globally placed       equivalent
================================== ==========================================

The width comes from the synthesized area with flops counted at the size of
their scan twins, at the 53% target. Repair buffers and the scan enable tree
then add about a point.

Timing-driven global placement
------------------------------

The first placements ran with timing-driven global placement off, which the
stock scan commands need on this kit. The worst path then ran from a
``cfg_gain`` register into the gain multiplier, and the register sat far
from its loads::

         4    0.185    1.163    1.050    1.050 ^ gain[4]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         1    0.056    0.737    0.635    9.150 ^ _21872_/Y (sg13g2_a21oi_1)
                                        -1.448   slack (VIOLATED)

Our scan swap and stitch are database scripts that do not depend on that
setting, so we turned timing-driven placement on. On the same netlist and
the functional constraints of that time:

======================= ============ ========== ============
Global placement        Worst setup  TNS        Placed cells
======================= ============ ========== ============
not timing-driven       -1.448 ns    -36.8 ns   22,771
timing-driven           +0.428 ns    0 ns       22,761
======================= ============ ========== ============

Supply pins on Metal1
---------------------

With the core equal to the die, the Metal1 rails touched the die edge and
became supply pins (120 Metal1 shapes on each of VDD and VSS, beside the 66
TopMetal1 shapes), and the Metal5 straps over the banks reached the east
edge. The core is now set back by 4 sites and one row, the banks still sit on
the die edge, and the bank straps span only the banks' supply pins. Only the
TopMetal1 straps are supply pins now, and the CI check fails on a supply pin
shape on any other layer.

Worst paths
-----------

==================================================== ======== ===============================================
Path                                                 Slack    Cause
==================================================== ======== ===============================================
``rd_en`` to ``u_loop.position[31]``                 +0.45 ns enable merged into the 32-bit accumulator carry
``u_loop.position`` to ``u_loop.read_row1[7]``       +0.49 ns read address from the accumulator
``u_bank*.u_macro/B_CLK`` to ``u_farrow.read_word*`` +0.66 ns SRAM read access of 6.97 ns of 8.25
``rd_en`` to ``u_bank*.u_macro/B_MEN``               +2.18 ns input delay of 4.75 ns, two gates inside
``u_buffer.bank_data*`` to ``u_bank0/A_DIN`` (hold)  -0.53 ns SRAM hold time of 0.84 ns at the slow corner
==================================================== ======== ===============================================

``rd_en`` arrives 4.75 ns into the cycle, and synthesis folded it into the
carry chain of the phase accumulator, 18 gates deep. Selecting between the
held and the advanced position at the register would leave it two gates.
The read data registers must stay at the bank pins. The write data into the
banks needs hold buffers after the tree.

Checks that failed on purpose
-----------------------------

With the output delays of ``hold``, ``smp_*`` and ``st_*`` removed from a copy
of the functional constraints, ``make ci-place`` stopped::

    FAIL timing: 70 unconstrained endpoints
    Check failed: 1 faults

With ``set_false_path -to [get_pins u_gain/no_such_register/D]`` added,
synthesis stopped on the line (SDC-002), and the placement check run on the
placed database with the same file reported::

    FAIL constraint: [WARNING STA-0363] pin 'u_gain/no_such_register/D' not found.
    FAIL constraint: [WARNING STA-0473] set_false_path does nothing: one of its lists is empty.

A copy of the placed database with ``u_bank0`` moved by 3 nm and 300 um and
turned to R0, and one cell's VDD pin disconnected, gave::

    FAIL macro: u_bank0.u_macro lies outside the die
    FAIL macro: u_bank0.u_macro is off the manufacturing grid
    FAIL macro: u_bank0.u_macro is R0, planned MX
    FAIL macro: u_bank0.u_macro overlaps u_bank1.u_macro
    FAIL supply: u_bank0._122_/VDD is not connected

and a copy without the Metal5 bank straps gave
``FAIL supply: VDD is not joined (PSM-0069)``.

Not checked
-----------

No clock tree, routing, parasitic extraction, fast corner, shift or capture
mode timing, or IR drop was run. Hold is shown before any repair. The read
path only partly lies in the strip: the gain stage and the bank logic fill
it, the Farrow sits at its west mouth and the loop sits west with the
buffer's slot state, which it reads every release.
