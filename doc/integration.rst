Integration notes
=================

The chip integrates ``rag_top`` as one hard block, with the four ``rag_node``
partitions already placed inside it. The hub chip carries two copies, and
each copy has its own pins, supplies and registers. Ports, budgets, register
map and reset outcomes are in the interface specification, and the sizes and
budgets behind them in the specification. Releases 1.3 and 1.3.1 keep the
ports, budgets and outlines of release 1.2. The measured figures on this
page come from the clean ``make signoff`` of commit b198afb (release 1.3.2,
``runs/release_1_3_2.rst``), which built the layouts of releases 1.3 and
1.3.1, from its sign-off runs (``build/signoff/LEVEL/report.json``) and its
project checks (``make checks`` and ``make checks-eco``, which write under
``build/checks``). The run of record of release 1.3.3 (commit 1dd67ea,
``runs/release_1_3_3.rst``) and that of release 1.3.4 (commit b9c5768,
``runs/release_1_3_4.rst``), which signed off all four configurations, gave
the same final DEFs, sign-off figures and project check lines. Where a section names another run, its figures were not
taken again on these layouts. The gate-level runs with delays are described
in ``checks/gls/README.rst``.

Views
-----

Both levels are built by make from a clean checkout, and ``make handoff``
writes every view of both levels into ``build/LEVEL/views``. It then runs
``checks/views.sh`` on each folder. The check fails if a file is missing or
empty, if a Liberty file names a different corner in its library name, nominal
voltage or temperature, if the mean clock-to-output delay of the Liberty files
does not rise from fast through typical to slow, or if the total net
capacitance of the SPEF files does not. The chip needs the top's views.
The partition's views are handed over as well, because its GDS is merged into
the top's and its Liberty times the top.

Each timing view is written in a session of its own, from the SPEF of its own
corner. With several corners loaded in one session, the fast view would take
the slow corner's delays and hide hold misses at the next level. The Liberty
models are written without input drivers, because the model would count the
driver into every arc.

.. list-table::
   :header-rows: 1
   :widths: 32 48 20

   * - File
     - Contents
     - Corner and RC
   * - ``LEVEL.gds``
     - layout. For ``rag_top`` the partitions and SRAMs are merged in
     - none
   * - ``LEVEL.lef``
     - outline, pins and obstructions
     - none
   * - ``LEVEL.v``
     - final netlist, with the scan chains stitched
     - none
   * - ``LEVEL_slow_1p08V_125C.lib``
     - timing model at 1.08 V and 125 C
     - maximum RC
   * - ``LEVEL_typ_1p20V_25C.lib``
     - timing model at 1.2 V and 25 C
     - nominal RC
   * - ``LEVEL_fast_1p32V_m40C.lib``
     - timing model at 1.32 V and -40 C
     - minimum RC
   * - ``LEVEL_slow_1p08V_125C.spef``
     - parasitics of every routed net
     - maximum RC
   * - ``LEVEL_typ_1p20V_25C.spef``
     - parasitics of every routed net
     - nominal RC
   * - ``LEVEL_fast_1p32V_m40C.spef``
     - parasitics of every routed net
     - minimum RC
   * - ``LEVEL.chains``
     - scan chain definitions for the pattern tool (see Scan chains)
     - none
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``, ``LEVEL.capture.sdc``
     - constraints of each mode as sign-off reads them, written out in
       full with the clocks propagated
     - port reference pins chosen at slow, maximum RC

A SPEF file carries the name of the PVT corner that it is used with, so that
each Liberty file and its parasitics share one stem.

Releases and the ECO variant
----------------------------

Release 1.3 is the base whose base layers the chip takes: release 1.2's RTL
laid out again with spare cells (see Spare cells in the specification).
Release 1.3.1 changes only metal on that base, so its views replace those of
release 1.3 with the same cells in the same places, the same pins and the
same outline. ``make handoff`` writes both:

=================== ============================ ================================
Release             Partition views              Top views
=================== ============================ ================================
1.3, base           ``build/rag_node/views``     ``build/rag_top/views``
1.3.1, metal only   ``build/rag_node/eco_views`` ``build/rag_top/eco/views``
=================== ============================ ================================

The top of release 1.3.1 keeps the top's own layout of release 1.3 and merges
the changed partition into it, so its LEF, pins and outline are those of
release 1.3, and its Liberty and GDS carry the changed partition. The
checksums of release 1.3's final DEF and GDS (the GDS rewritten without time
stamps) are in ``eco/release_1_3.LEVEL.sums``. The ECO stage refuses a rebuilt base
that differs from them, and the same file lets the chip check that its copy
of the base is the one the change was made on.

A later change of function or power is made the same way, in the spare
groups within 150 um of every standard cell. What a group holds, how its
inputs are tied and which groups are already used are in the specification
and in ``eco/``.

Parasitic corners
~~~~~~~~~~~~~~~~~

Parasitics are extracted by OpenROAD's extraction on the final database, once
for each RC corner. The nominal corner uses the kit's OpenRCX rules that the
flow also uses, which the kit's LibreLane set-up gives as generated with a
reference extractor. The kit has no such rules at minimum or maximum RC. It
does have a minimum, a nominal and a maximum rule set generated with Magic, so
we take the spread from those. Their absolute capacitance is about 2.5 times
that of the reference rules on this layout, so only their ratios are used.
For each metal layer, the minimum and maximum rules are the reference nominal
rules with every capacitance entry scaled by the median ratio of total
capacitance (coupling and ground) between the Magic corner set and the Magic
nominal set, and every resistance entry scaled in the same way.

=========== ====== ====== ====== ======
Layer       C max  R max  C min  R min
=========== ====== ====== ====== ======
Metal1      1.113  1.227  0.889  0.773
Metal2      1.116  1.170  0.885  0.830
Metal3      1.119  1.170  0.864  0.830
Metal4      1.114  1.170  0.888  0.830
Metal5      1.110  1.170  0.901  0.830
TopMetal1   1.110  1.167  0.889  0.833
TopMetal2   1.055  1.364  0.943  0.636
=========== ====== ====== ====== ======

The rule sets give no spread for vias, so via resistance is the same at every
corner. It is the technology LEF's (20 ohm a cut on Via1 to Via4, 4 ohm on
TopVia1 and 2.2 ohm on TopVia2). The platform's RC settings leave a tenth of
those figures in the database, and the extraction script sets them back.

On the hand-off views of commit 489a30b (``make handoff``), total net
capacitance and wire resistance compare with the nominal SPEF as follows.

=========== ================ ================ ================ ================
Level       C at max RC      C at min RC      R at max RC      R at min RC
=========== ================ ================ ================ ================
rag_node    +11.6%           -11.9%           +2.0%            -2.0%
rag_top     +11.5%           -11.6%           +3.4%            -3.4%
=========== ================ ================ ================ ================

Resistance moves less than the layer factors because most of it sits in vias.
The sign-off command extracts its own parasitics and scales capacitance by 12%
at slow and fast, with resistance left at nominal. On the six longest nets of
``rag_node`` at commit 43b9457 (release 1.0), our maximum-RC capacitance was
0 to 1.2% below sign-off's slow figure and our minimum-RC capacitance about
2% above its fast figure, and the nominal resistance of those nets was within
0.6% of sign-off's. That comparison was not repeated for revision 1.1. It
still holds because the rules and their scaling have not changed, and the
totals above are within 0.1 point of those measured at 43b9457.

Outline and pins
----------------

The block is 2240.16 x 2976.96 um (core 2229.6 x 2963.52 um). Revision 1.1
made it 60.48 um wider than release 1.0 (2179.68 um), because each partition
grew to 1820.16 x 691.74 um for the packed elastic buffer. The height is
unchanged, and every pin on the east edge moved out with the edge. The block
routes signals on Metal1 to TopMetal1 and carries its grid
on TopMetal2 over the whole outline. The LEF obstructs every layer from
Metal1 to TopMetal2 over the whole outline, so the chip routes around the
block and reaches its pins only from the die edge side. Signal pins are on
Metal2 (south edge) and Metal3 (east and west edges), and the supply taps on
TopMetal2.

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

Power
-----

Sign-off's power check simulates the bench's workload run (four streams)
at slow_1p08V_125C and the 8.5106 ns period. Release 1.3 draws 89.89 mW
there: 18.96 mW in each partition and 14.07 mW in the top's own cells and
its output buffer SRAM. Release 1.3.1, which qualifies the partition's SRAM
reads, draws 75.52 mW: 15.36 mW in each partition and the same 14.07 mW in
the top (release 1.2: 89.56, 18.88 and 14.05 mW; release 1.1: 112.41,
23.78 and 17.27 mW). With every stream disabled the standard cells of
release 1.3 draw 3.05% of their workload power. The register group gates
of release 1.2 and later are latch-based gates with
``scan_en`` on their test enable, so in shift every flop takes every shift
edge as in release 1.1, and shift power is unchanged (Shift power and IR
drop below).

Metal fill
----------

The GDS of both levels carries no metal, active or poly fill. The sign-off
DRC judges every rule except density, and the chip's own fill has to bring
each layer within the kit's density rules over the whole die. The kit's
density deck, run on the merged ``rag_top`` GDS (``make density-rag_top``,
commit f7dce51), gives these global densities of the block:

============ ========= ================ ===========================================
Layer        Density   Global limits    Note
============ ========= ================ ===========================================
Activ        31.7%     35% to 55%       fill needed, also 25% in every 800 um window
GatPoly      23.4%     at least 15%     met
Metal1       23.9%     35% to 60%       fill needed
Metal2       13.0%     35% to 60%       fill needed
Metal3       15.4%     35% to 60%       fill needed
Metal4       13.8%     35% to 60%       fill needed
Metal5        8.3%     35% to 60%       fill needed
TopMetal1    15.3%     25% to 70%       fill needed
TopMetal2    66.5%     25% to 70%       no fill, close to the maximum
============ ========= ================ ===========================================

Metal1 to Metal5 must also reach 25% in every 800 x 800 um window, and the
block alone missed that in 17 to 35 windows a layer at commit 2f4ccfd
(release 1.1); the window count was not taken again for release 1.2, whose
global densities differ from release 1.1's by 0.4 point at most. TopMetal2 is the
block's supply grid and covers two thirds of its area. The global limit of
70% holds for the whole die, so the chip puts no TopMetal2 fill over the
blocks, and its own TopMetal2 elsewhere must keep the die's average under
70%.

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

Every clock enters on Metal2 or Metal3 at one pin (pin centres from
``build/rag_top/views/rag_top.lef`` at commit f7dce51, which releases 1.3
and 1.3.1 keep, origin at the
south-west corner):

.. list-table::
   :header-rows: 1
   :widths: 16 10 20 54

   * - Pin
     - Edge
     - Position (um)
     - Drives
   * - ``clk_core``
     - east
     - 2240.16, 1488.5
     - H-tree in the spine to the four partition clock pins, and the top's own core trees
   * - ``hclk``
     - south
     - 1934.4, 0
     - register port tree and the crossing flops
   * - ``test_clk``
     - south
     - 1928.2, 0
     - phase ring in ``u_scan_ctrl`` at the spine's centre, then the five group trees
   * - ``time_ref``
     - south
     - 1930.1, 0
     - two synchronizer flops in ``u_hub_time``, as data
   * - ``rst_core_n``
     - east
     - 2240.16, 1480.5
     - core reset synchronizers of the top and of each partition
   * - ``hresetn``
     - south
     - 1932.0, 0
     - register port reset synchronizer

``time_ref`` has to be the reference that the nodes' time bases follow,
because hub time counts it and the loop can only track node sample rates
within 3900 ppm of the hub's (a rate change of at most 64/256 period a frame).
Port budgets count from the mean clock arrival at the block's port registers
(2.67 ns after the clock pin at the slow corner and 1.05 ns at the fast one,
sign-off of commit b198afb, both releases; 2.64 and 1.06 ns in release 1.2),
so the chip
balances the PCS and the receiver to that arrival.

In func mode ``scan_mode`` and ``scan_en`` are tied low and ``test_clk`` is
held low. In the test modes ``clk_core`` and ``hclk`` are not used and can be
held.

Port budgets at the pins
------------------------

Every budget counts from the mean clock arrival at the block's port
registers, as in the Liberty view, not from the clock pin. The chip closes
its side of each path against the block's Liberty at each corner. The
block meets its side in every mode at the slow and fast corners (sign-off
timing of commit b198afb, both releases).

.. list-table::
   :header-rows: 1
   :widths: 30 14 10 46

   * - Ports
     - Clock
     - Chip side
     - What the chip must meet
   * - ``nodeN_data``, ``nodeN_valid``, ``nodeN_sof``
     - ``clk_core``
     - 3.8 ns
     - data from the PCS valid at the pin within 3.8 ns of the edge, and held at least 0 ns after it
   * - ``up_ready``
     - ``clk_core``
     - 3.4 ns
     - from the receiver within 3.4 ns, held 0 ns
   * - ``up_data``, ``up_valid``, ``up_sof``, ``up_eof``
     - ``clk_core``
     - 3.4 ns
     - the receiver's path from the pin at most 3.4 ns with its setup, and at least 0 ns
   * - ``ahb_*`` inputs
     - ``hclk``
     - 4.7 ns
     - from the fabric within 4.7 ns, held 0 ns
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - ``hclk``
     - 4.7 ns
     - the fabric's path at most 4.7 ns with its setup, and at least 0 ns
   * - ``scan_in``
     - its group
     - 10 ns
     - valid within 10 ns of the group's edge, and held to its next edge
   * - ``scan_out``
     - its group
     - 10 ns
     - sampled by the tester from 30 ns after the edge
   * - ``scan_en``, ``rst_core_n``, ``hresetn``
     - capture edge
     - 2.0 ns
     - in capture, settled within 2.0 ns of the capture edge
   * - ``time_ref``
     - none
     - 
     - asynchronous, two synchronizer flops

Every input is timed with ``sg13g2_buf_4`` as its driver and every output
with a load of 20 fF. A stronger driver or a smaller load only helps, but a
longer wire or a weaker driver at the chip's side has to fit in the chip's
share above.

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

After a core reset, status reads end with ERROR until the second ``hclk``
edge after the core leaves reset, and the links take frames from the seventh
or eighth ``clk_core`` edge after it (interface specification, Release
timing). A frame that starts earlier is ignored whole, so the nodes need not
wait for the block.

The chip's reset logic must hold ``hresetn`` low for at least 26 ns, whatever
drives it (a power-on reset, a watchdog or a software-controlled reset
register). The register port reset clears only the ``hclk`` side of the
status crossing, and the core side needs up to three ``clk_core`` periods to
return its acknowledge to rest. With ``hclk`` at 100 MHz a pulse shorter than
about 6 ns can make a status read issued in the first ``hclk`` cycle after
the reset ends return at once with OKAY and a stale value (interface
specification, Short register port resets). The block recovers by itself,
but software would not see the error. A glitch filter or a reset stretcher
on the chip's side meets the minimum. Where that is not possible, software
must not read a status register in the first ``hclk`` cycle after the reset
ends.

The register port reset reaches the core's configuration asynchronously, so
in the ``clk_core`` cycle in which it arrives the configuration can be a mix
of the old and the default set. The output frame in progress when
``hresetn`` falls ends as for a disable, and its last samples should be
dropped by the receiver. A chip that must keep the output clean through a
register port reset writes CTRL to 0 and waits for the frame to end before
asserting ``hresetn``.

Scan chains
-----------

The block has 20 scan chains in five groups. Each partition carries four
chains, three of 668 flops and one of 669, and the top carries one of 428
and three of 429. Every group has its own shift clock, which
``u_scan_ctrl`` gates from ``test_clk``, so the groups shift one after
another within a 40 ns frame and never on the same edge.

The pattern tool reads the chain definitions from
``build/rag_top/views/rag_top.chains`` and, for the flops inside the
partitions, ``build/rag_node/views/rag_node.chains``. ``make chains-rag_node``
and ``make chains-rag_top`` write both from the routed databases and read them
back against the final netlists. The format is described in
``checks/README.rst``. In the top's file each partition chain is one segment,
and the flop in bit ``b`` of partition chain ``k`` is instance
``u_nodeG/NAME`` of top chain ``4G + k`` at the same bit. The lengths below
are those of the files that ``make handoff`` wrote at commit f7dce51, and
the chain files of the clean run of commit b198afb give the same.

======== ================== ===== =============== ============= ================== =======
Chains   Ports              Group Shift clock     Edge in 40 ns Flops              Lockups
======== ================== ===== =============== ============= ================== =======
0 to 3   scan_in/out[3:0]   node0 shift_clk_node0 0 ns          668, 668, 668, 669 none
4 to 7   scan_in/out[7:4]   node1 shift_clk_node1 8 ns          668, 668, 668, 669 none
8 to 11  scan_in/out[11:8]  node2 shift_clk_node2 16 ns         668, 668, 668, 669 none
12 to 15 scan_in/out[15:12] node3 shift_clk_node3 24 ns         668, 668, 668, 669 none
16       scan_in/out[16]    top   shift_clk_top   32 ns         428                1
17       scan_in/out[17]    top   shift_clk_top   32 ns         429                1
18, 19   scan_in/out[19:18] top   shift_clk_top   32 ns         429 each           none
======== ================== ===== =============== ============= ================== =======

Every flop shifts on the rising edge of its group clock and no chain inverts
its data. Chains 16 and 17 start on registers of the register port's clock
tree and end on registers of the core tree. Between the two parts each has a
lockup latch on the first part's clock, transparent while that clock is low,
which adds no shift (after bit 239 of chain 16 and bit 45 of chain 17).

Tester sequence
~~~~~~~~~~~~~~~

The tester drives ``test_clk`` at 125 MHz (8 ns) in both test modes. Five
edges make one 40 ns frame, and the phase ring in ``u_scan_ctrl`` opens one
group gate for each edge:

============ =========== ============== =====================
Phase        Group       Edge in frame  ``test_clk`` edges
============ =========== ============== =====================
0            node0       0 ns           1, 6, 11, ...
1            node1       8 ns           2, 7, 12, ...
2            node2       16 ns          3, 8, 13, ...
3            node3       24 ns          4, 9, 14, ...
4            top         32 ns          5, 10, 15, ...
============ =========== ============== =====================

Edges are counted from the rising edge of ``scan_mode``, which must be set
while ``test_clk`` is low. While ``scan_mode`` is low, and while the core
reset is asserted, the ring rests in phase 0, so the first edge always shifts
node0.

Both resets bypass their synchronizers in the test modes, so ``rst_core_n``
and ``hresetn`` reach the registers (and ``rst_core_n`` the phase ring)
directly. The tester holds both high while shifting, or the chains would be
cleared. In capture they are timed from their pins like ``scan_en``.

A pattern runs as follows:

1. Load and unload. With ``scan_en`` high, the tester runs 669 frames. Each
   group shifts once a frame, on its own edge. A group's ``scan_in`` may
   change up to 10 ns after that group's edge and holds until its next edge,
   and its ``scan_out`` is valid from 30 ns after the edge until the next one.
   The first bits shifted into a shorter chain leave it again before the
   load ends: one bit in the partitions' 668-flop chains, 240 in the top's
   429-flop chains and 241 in chain 16.
2. ``scan_en`` falls after the top's edge of the last frame. It, and the
   resets, may change only in the first 2 ns after a rising edge of
   ``test_clk`` at the block's pins. Inside the partitions they arrive about
   2 ns later through the top's buffer trees.
3. One idle frame follows, in which the tester leaves out the five pulses of
   ``test_clk``. The ring does not move while the clock is stopped.
4. Capture. With ``scan_en`` low the ring opens all five gates in phase 0, so
   the first edge of the next frame pulses every group at once. The other four
   edges of that frame pulse nothing.
5. ``scan_en`` rises before the first edge of the following frame, and the
   next load unloads the captured response.

The 6 ns separation of the shift edges holds within one copy only. The two
copies on the hub chip receive the same phases from a shared ``test_clk``, so
they are shifted one at a time, with the idle copy's ``test_clk`` held low. An
idle copy with ``scan_mode`` high and ``test_clk`` running would capture on
every frame.

Memories in test and in chip simulation
---------------------------------------

The nine SRAM macros (``RM_IHPSG13_2P_512x32_c2_bm_bist``) are reached only
through the block's ports. Their BIST inputs are tied off inside the block
(``A_BIST_EN`` and ``B_BIST_EN`` low), so a chip-level memory BIST cannot
reach them, and the block offers no memory test mode of its own; the
functional ports and the bench's runs are the only access. In scan mode
both ``MEN`` pins of every macro are held low and its read data is forced
to zero, so the pattern tool may treat each macro as a black box whose
outputs read zero in shift and capture, and no macro current adds to the
shift figures below. The rules the block keeps at the macro pins, with the
macro datasheet's sections, are in the specification (Memories, Macro
rules).

A chip-level simulation that wants the same checks can compile
``tb/rag_sram_monitor.sv`` beside the kit's two model files and set
``rag_sram_monitor_pkg::scan_mode`` from the chip's ``scan_mode`` of this
block: the monitor binds itself to every instance of the macro, reports
rule violations as ``ERROR`` lines and, at a port B read of the row written
at the same edge, returns a corrupted word in place of the kit model's old
word. The chip's simulation should judge the counts and violations in the
package before it ends, as ``tb/rag_tb.sv`` does. In the block's own runs
of release 1.3.4 no rule was broken, and the same-edge reads that release
1.3 makes reach no output (``runs/release_1_3_4.rst``).

Shift-mode results
------------------

The requirement is a staggered-clock scan shift signed off for hold and IR
drop. The sign-off runs time each level in shift and capture with the
partitions by their Liberty views. The project checks below add what those
runs do not measure: the top timed flat with the partitions' own netlists and
parasitics, the paths between the scan groups, the separation of the group
edges and the drop at shift power. Every figure comes from ``make checks``
in the clean run of commit b198afb, which writes its result files under
``build/checks``. The flat timing, group hold and stagger figures are those
of release 1.3.1 (``make checks-eco``, whose files replace release 1.3's),
and release 1.3 gave the same worst slacks in every mode and corner
(``runs/release_1_3.rst``). The shift power figures are release 1.3's and
were not measured for release 1.3.1.

Timing in the test modes
~~~~~~~~~~~~~~~~~~~~~~~~

``make check-flat-rag_top`` writes ``build/checks/flat/timing_MODE_CORNER.rpt``,
with the slow corner at maximum RC and the fast one at minimum RC.

========= ======== ============== =============
Mode      Corner   Worst setup    Worst hold
========= ======== ============== =============
shift     slow     1.125 ns       0.321 ns
shift     fast     3.339 ns       0.109 ns
capture   slow     0.406 ns       0.321 ns
capture   fast     3.448 ns       0.050 ns
========= ======== ============== =============

``make check-group-hold-rag_top`` writes the worst hold path of every ordered
pair of groups to ``build/checks/flat/group_hold_MODE_CORNER.txt``. No chain
crosses a group boundary, and no path runs between two partitions. The eight
pairs with paths are the top and each partition, both ways, through the
partition pins.

========== ======== ============== ======== ==========================
Mode       Corner   Worst pair     Slack    Pairs with paths
========== ======== ============== ======== ==========================
shift      slow     node0 to top   9.131 ns 8 of 20
shift      fast     node0 to top   8.442 ns 8 of 20
capture    slow     top to node0   0.685 ns 8 of 20
capture    fast     top to node0   0.142 ns 8 of 20
========== ======== ============== ======== ==========================

In shift the groups rise 8 ns apart, so every path between two groups keeps
about 8 ns of hold margin. In capture all five group clocks rise on one edge
and these paths carry the skew between the trees, which makes capture at the
fast corner the tightest case. The lockup latches of chains 16 and 17 stay
inside the top group. The worst hold into them at the fast corner in capture
is 0.168 ns (``scan_lockup_16``) and out of them 3.953 ns. The thinnest
capture hold of all, 0.050 ns, is not between groups: it is the link input
``node1_data[27]`` into ``u_node1``, referred to the top group's clock.

Separation of the shift edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-stagger-rag_top`` writes ``build/checks/flat/stagger_CORNER.txt``.
The separation of a group from the next is the next group's earliest clock
arrival with the early derate less this group's latest with the late derate.

======== ============= ============= ============= ============= ============
Corner   node0-node1   node1-node2   node2-node3   node3-top     top-node0
======== ============= ============= ============= ============= ============
slow     7.172 ns      6.976 ns      7.165 ns      7.152 ns      7.128 ns
fast     7.652 ns      7.507 ns      7.624 ns      7.591 ns      7.749 ns
======== ============= ============= ============= ============= ============

Every separation is above the 6 ns that the requirement asks for.

Shift power and IR drop
~~~~~~~~~~~~~~~~~~~~~~~

``make check-shift-rag_top`` (which runs ``check-shift-rag_node`` first)
writes ``build/checks/shift_power/LEVEL/shift_ir.txt``. The chains are
filled from one 32-bit LFSR a chain (x^32 + x^22 + x^2 + x + 1), loaded with
a fresh seed for every pattern as in section 2.1.2 of "In-depth exploration
and optimization of low-power test vector generation based on LFSR
reseeding". No low-power fill or seed ordering is used, so the shift is the
high-activity case that section 2.2.1 of that document names as the main
source of test power. The fill made 47.1% of the partition's 2,673 scan
flops and 48.8% of the top's 1,715 change on each shift edge. The functional
clocks, which the shift harness ties low, are held at 0 in the analysis.

Power is taken at slow_1p08V_125C with the final parasitics, and each drop is
scaled to 1.25 times the power of its case. The top's figures include the
four partitions.

========= ========= ========== ============ ============ ========
Level     Case      Power      VDD drop     VSS drop     Limit
========= ========= ========== ============ ============ ========
rag_node  shift     5.928 mW   0.058%       0.072%       0.625%
rag_node  workload  18.251 mW  0.263%       0.218%       0.625%
rag_top   shift     28.409 mW  0.228%       0.196%       1.375%
rag_top   workload  87.422 mW  0.736%       0.630%       1.375%
========= ========= ========== ============ ============ ========

Full load draws about 3.1 times the shift power at both levels (3.7 in
release 1.1, before the register group gates), so the workload case sets
the judged drop (0.263% in the partition and 0.736% in the top). The gates
are open in shift, so shift power is that of release 1.1. The limit of each level is 1.25 times its share of the 2% at
workload power. The root of the partition's core clock tree sits at its
east edge, and at the width of revision 1.1 the last regular VSS strap on
TopMetal1 lies 62 um from it. The partition's grid therefore adds one VSS
strap 10 um inside the east edge, and the top bridges that strap across the
channels like the others.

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

    ``f_max - f_r + 10 <= D <= f_min - f_r + 1203``

which is open for a skew of up to 1193 periods (11.9 us). The window holds
across core resets and ``TIME_CMD``, because the same stream loads hub time
every time. We take the middle of the window, so that the pipeline
uncertainty of a few periods at each end stays well covered. ``LINK_DELAY``
then only decides how far hub time runs from the nodes' time base. With
``LINK_DELAY = 114 + f_r`` the two agree and ``OUT_DELAY`` is
``D + 114 + f_r``. When that would be above 1320, the top of the
``OUT_DELAY`` range, ``LINK_DELAY`` is lowered by the excess, and hub time
runs behind the nodes.

For example, with nodes at ``f`` = 150, 260, 380 and 520 periods and
``TIME_SOURCE = 0``, the window for ``D`` runs from 380 to 1203. With
``D = 790``, ``LINK_DELAY = 264`` and ``OUT_DELAY = 1054``, hub time matches
the nodes' time base and every bound keeps about 410 periods of margin.

With a skew of 1,060 periods, nodes at 100 and 1,160 periods and
``TIME_SOURCE`` on the nearer one, the window runs from 1070 to 1203. The
middle, ``D = 1136``, would need ``OUT_DELAY = 1350`` with ``LINK_DELAY =
214``, above the range, so ``LINK_DELAY`` is lowered to 184 and
``OUT_DELAY`` is 1320, with about 66 periods of margin at each bound.

The reset values (``OUT_DELAY`` 400, ``LINK_DELAY`` 200, ``TIME_SOURCE`` 0,
so ``D = 200``) suit nodes whose latencies lie at most 190 periods above
stream 0's and at most 1003 periods below it.

A frame that never arrives, fails its header check or loses its last words
resolves up to about 22 periods late. On the farthest stream this stops the
releases for that long, so ``DROP_WAIT`` should be at least 27 cycles (the
reset value is 48) for the stream to ride through without a drop.

``DROP_WAIT`` and receiver stalls share a lag of 64 periods before the output
resynchronizes. With the default ``DROP_WAIT`` of 48 cycles, a receiver stall
of up to 75 cycles, or 27 cycles during a drop wait, is bridged without loss.

Known limits
------------

- The thinnest measured margins are listed below, from the sign-off runs
  and ``make checks-eco`` of the clean run of commit b198afb. Releases 1.3
  and 1.3.1 give the same figures except where both are shown. The density
  is that of commit f7dce51 (release 1.2), not measured again.

  ======================= =================== ===================================================
  Margin                  Figure              Where
  ======================= =================== ===================================================
  top hold, flat          +0.050 ns           fast, capture, ``node1_data[27]`` into
                                              ``u_node1/link_data[27]``
  partition hold          +0.062 ns           fast, func, ``rd_time[8]`` into ``release_time[8]``
  top hold, sign-off      +0.070 ns           fast, capture, ``node1_data[27]`` into ``u_node1``
  flat setup              +0.184 ns           slow, func, ``u_cdc.core_config[5]`` into
                                              ``u_arbiter.lag[23]``
  top setup               +0.244 ns           slow, func, output buffer SRAM into
                                              ``u_out_fifo.stage[1][28]``
  partition setup         +0.693 ns (1.3),    slow, func, ``u_loop.read_slot[4]`` into
                          +0.519 ns (1.3.1)   ``u_loop.entry_rate_ok`` (1.3); ``u_loop.position``
                                              into the banks' read enables (1.3.1)
  TopMetal2 density       66.5%               of the block, against the die's limit of 70%
  ======================= =================== ===================================================

  In the gate-level capture run with delays the flat capture hold path keeps
  0.197 ns between its data and the flop's hold limit, which has no derate
  or uncertainty (``checks/gls/README.rst``).

- The fiber skew that the buffer covers is 1193 periods (11.9 us) from
  revision 1.1 on. Release 1.0 covered 873 periods (8.7 us).
- A frame of the farthest stream that never arrives, fails its header check
  or loses its last words stops the releases for up to about 22 periods
  while the stream waits for it, and a ``DROP_WAIT`` below 27 cycles then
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
- The SRAM macros have no memory test access: their BIST inputs are tied
  off inside the block, and scan mode keeps them idle (Memories in test and
  in chip simulation).
