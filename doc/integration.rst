Integration notes
=================

The chip integrates ``rag_top`` as one hard block, with the four ``rag_node``
partitions already placed inside it. The hub chip carries two copies, and
each copy has its own pins, supplies and registers. Ports, budgets, register
map and reset outcomes are in the interface specification, and the sizes and
budgets behind them in the specification.

Release 1.4 adds a memory self-test of the nine SRAMs, started and read
through the register port, and changes every layer of both levels. Both
outlines are 17.28 um wider than in release 1.3, every signal pin keeps its
place (those on the east edge move out with the edge), and the supply taps
have moved. Release 1.4.1 mends four defects of release 1.4's RTL and lays
both levels out again on the same outlines, pins and floorplan. Release
1.4.2 mends two defects of the top's clock domain crossings and lays out the
top again on the same outline, pins and floorplan. Release 1.4.3 mends the
start of the partition's reader after a lock and lays out both levels again
on release 1.4's outlines, pins and floorplans. Release 1.4.4 lays out the
top again with one change in its TopMetal2 grid, on the same outline, pins
and floorplan, and keeps release 1.4.3's partition. The measured figures on
this page come from the run of record of release 1.4.4 (commit b51bd11),
from its sign-off runs (``build/signoff/LEVEL/report.json``) and from its
project checks (``make checks``, which writes under ``build/checks``). The
partition's figures in that run are the same as in release 1.4.3's. Where a
section names another run, its figures were not taken again on these
layouts. The gate-level runs with delays are described in
``checks/gls/README.rst``.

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

Releases
--------

Release 1.4 is a full-layer revision. Its RTL carries release 1.3.1's SRAM
read qualification and the memory self-test, both levels are laid out again
with their spare groups placed by the same rules, and the chip takes new
views of both levels. Release 1.4.1 is a full-layer revision of release 1.4
with its RTL mends (window validity, loop tracking, backward hub time loads
and the reset views) and replaces it; its outlines and pins are release
1.4's. Release 1.4.2 is a full-layer revision of the top alone, on release
1.4.1's outlines and pins, and replaces release 1.4.1. After a core reset
its configuration and status crossings take no request until the register
port has cleared its request toggles, and the status answer held for the
port has no reset (design review, R1.4.2-1 and R1.4.2-2). Its partition kept
the RTL and layout of release 1.4.1. Release 1.4.3 is a full-layer revision
of both levels on release 1.4's outlines and pins, and replaces release
1.4.2. After a lock the partition's reader now starts at the first word of
pair ``f-1`` of the third counting release, so the reader is level after a
relock that keeps the learned rate (design review, R1.4.3-1). The number of
zero samples after a lock is unchanged. Two layout steps changed with it.
The spare groups now also reach the places beside each partition input where
the antenna cells and hold buffers go later, and the top's ECO upsizes the
inverters on the core reset run to the partitions and keeps the drivers of
those nets from the hold repair. Release 1.4.4 is a full-layer revision of
the top alone, on release 1.4's outlines and pins, and replaces release
1.4.3. Its RTL is unchanged. The top's TopMetal2 pattern now starts at its
lowest strap, so the south margin holds a VDD strap from 6.74 to 26.74 um,
10 um from the first VSS strap. Before, the grid generator added a VDD strap
there 4.74 um from that VSS strap, which broke the kit's recommended rule
TM2.bR (5.0 um beside lines wider than 5.0 um). The partition is release
1.4.3's, byte for byte. Releases 1.3 and 1.3.1 are built from commit
b9c5768: a checkout of that commit and ``make signoff`` rebuild both
releases at both levels, release 1.3.1's metal-only variant included
(``runs/release_1_4_eco_retirement.rst``). Later commits carry no ECO
variant, and ``make handoff`` writes one set of views for each level.

=================== ================== ============================ ================================
Release             Built from         Partition views              Top views
=================== ================== ============================ ================================
1.3, base           commit b9c5768     ``build/rag_node/views``     ``build/rag_top/views``
1.3.1, metal only   commit b9c5768     ``build/rag_node/eco_views`` ``build/rag_top/eco/views``
1.4, all layers     commit e96d332     ``build/rag_node/views``     ``build/rag_top/views``
1.4.1, all layers   commit 9e6b0bb     ``build/rag_node/views``     ``build/rag_top/views``
1.4.2, all layers   commit ff5a39f     ``build/rag_node/views``     ``build/rag_top/views``
1.4.3, all layers   commit 1bf10b8     ``build/rag_node/views``     ``build/rag_top/views``
1.4.4, all layers   commit b51bd11     ``build/rag_node/views``     ``build/rag_top/views``
=================== ================== ============================ ================================

Each folder is that of a build of the commit named. The views of releases
1.4 to 1.4.4 are those that ``make handoff`` writes at their commits of
record. On the build of release 1.4.4's run of record, ``make handoff``
found the views of both levels up to date, ``checks/views.sh`` passed on
each folder, and the chain files were written and read back against the
final netlists (20 chains with 13,057 flops and one lockup latch at the
top). ``make test-views`` then passed at both levels, which shows that the
check still fails on a copy whose fast view carries the slow corner's
delays. Release 1.3.1 kept the top's own layout of release 1.3 and merged
the changed partition into it, so its LEF, pins and outline are those of
release 1.3.

A later change of function or power on release 1.4.4 goes in by metal only,
in the spare groups within 150 um of every standard cell (specification,
Spare cells). On release 1.4.4 the largest distance from a standard cell to
the nearest whole group is 136.3 um in the partition and 131.8 um in the top
(``make check-reach-LEVEL``). ``make base-sums`` writes the checksums of
release 1.4.4's final DEF and GDS (the GDS rewritten without time stamps) to
``build/base_sums/release_1_4_4.LEVEL.sums``, and the release keeps both
files in ``eco/``, so the chip can check that its copy of the base is the
one such a change is made on. The partition's checksums equal those of
release 1.4.3. The files of releases 1.4.1 to 1.4.3 stay in ``eco/`` for
those releases. The scripts of a metal-only change are taken from commit
b9c5768 and proven again on the new base.

Outline and pins
----------------

The block is 2257.44 x 2976.96 um (core 2246.88 x 2963.52 um). Release 1.4
made it 17.28 um wider than release 1.3 (2240.16 um), because each partition
grew to 1837.44 x 691.74 um for the self-test. Revision 1.1 had widened it
by 60.48 um from release 1.0's 2179.68 um for the packed elastic buffer. The
height is unchanged. Every signal pin keeps its name, direction, layer, edge
and place of release 1.3, and the pins on the east edge moved out with the
edge by 17.28 um. ``make check-lef-rag_top`` holds the abstract to release
1.3's pin table (``tests/cases/rag_top_pins_b9c5768.txt``). Release 1.4 adds
no pin, because the self-test is reached through the register port.

The block routes signals on Metal1 to TopMetal1 and carries its grid on
TopMetal2 over the whole outline. The LEF obstructs every layer from Metal1
to TopMetal2 over the whole outline, so the chip routes around the block and
reaches its pins only from the die edge side. Signal pins are on Metal2
(south edge) and Metal3 (east and west edges), and the supply taps on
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
ideal source. The taps are spread evenly over the die's width, so the wider
outline of release 1.4 moved them east by up to 16 um against release 1.3,
and the chip's straps to them must follow.

The requirement allows 2% static drop per rail at 1.25 times the larger of
full-load and shift power. The block uses all of it, measured from its taps
(1.1% in the top and 0.5% in the partitions at workload power), and the
self-test is held to the same shares (Power). Drop in the chip's own grid up
to the taps is not covered by that figure and has to be budgeted by the chip.

Power
-----

Sign-off's power check simulates the bench's workload run (four streams)
at slow_1p08V_125C and the 8.5106 ns period. Release 1.4.4 draws 77.14 mW
there: 15.75 mW in each partition, as in release 1.4.3, and 14.15 mW in the
top's own cells and its output buffer SRAM (release 1.4.3: 77.14, 15.75
and 14.16 mW; release 1.4.2: 76.16, 15.49 and 14.19 mW; release
1.4.1: 76.18, 15.49 and 14.21 mW; release 1.4: 75.87, 15.42 and 14.17 mW;
release 1.3.1: 75.52, 15.36 and 14.07 mW). With every stream disabled the
standard cells draw 0.80% of their workload power in the partition and
3.19% at the top with its four partitions (``make check-idle-LEVEL``). The
register group gates and the self-test controllers' gates are latch-based
gates with ``scan_en`` on their test enable, so in shift every flop takes
every shift edge (Shift power and IR drop below).

Self-test power
~~~~~~~~~~~~~~~

A memory self-test runs every SRAM at one access a cycle for 10,240 cycles,
with every partition tree and the top's datapath tree running, so it is a
power case of its own. Each level's test power is measured as the
specification gives it (Self-test power). The clean test is simulated on the
level's final netlist without delays and with every stream disabled. Its
activity from the start to the end of the test goes into sign-off's power
analysis at slow_1p08V_125C with the final parasitics. Where a level draws
more in the test than at full load, its static drop is also computed at 1.25
times test power and held to the level's share, as for shift. ``make
check-test-power-LEVEL`` writes ``build/checks/test_power/LEVEL/test_power.txt``.
The top's figures include the four partitions, and the SRAM share is the
macros' part of the self-test figure.

========= ============ ============ ================= ============ =============== ========
Level     Workload     Self-test    SRAM share        IR case      VDD / VSS drop  Limit
========= ============ ============ ================= ============ =============== ========
rag_node  14.382 mW    11.123 mW    4.171 mW (37.5%)  workload     0.381 / 0.341%  0.625%
rag_top   71.988 mW    52.321 mW    18.763 mW (35.9%) workload     0.591 / 0.541%  1.375%
========= ============ ============ ================= ============ =============== ========

Neither level draws more in the test than at full load (77.3% of it in the
partition and 72.7% at the top), so the drops above are those of the
workload case under Shift power and IR drop.

The chip's supply has to carry the larger of a copy's workload and
self-test power while the production test runs.

Metal fill
----------

The GDS of both levels carries no metal, active or poly fill. The sign-off
DRC judges every rule except density, and the chip's own fill has to bring
each layer within the kit's density rules over the whole die. Sign-off's DRC
also leaves out the kit's recommended rules, and of those the TopMetal2
spacing beside wide lines (TM2.bR) is checked on the top's merged GDS by the
project's own check, ``make check-tm2-space-rag_top``. The kit's density
deck, run on the merged ``rag_top`` GDS (``make density-rag_top``), gives
the global densities of the block. They were not measured at releases 1.4 to
1.4.4: at 1.4 the deck did not finish on its GDS within 15 minutes (its
window rules had reached Metal3), and it was not run at 1.4.1 to 1.4.4. The
figures below are those of commit f7dce51 (release 1.2). Release 1.4 changed
every layer and widened the outline by 0.8%, so they give the order of each
density, not its value now.

============ =========== ================ ===========================================
Layer        Density     Global limits    Note
============ =========== ================ ===========================================
Activ        31.7%       35% to 55%       fill needed, also 25% in every 800 um window
GatPoly      23.4%       at least 15%     met
Metal1       23.9%       35% to 60%       fill needed
Metal2       13.0%       35% to 60%       fill needed
Metal3       15.4%       35% to 60%       fill needed
Metal4       13.8%       35% to 60%       fill needed
Metal5        8.3%       35% to 60%       fill needed
TopMetal1    15.3%       25% to 70%       fill needed
TopMetal2    66.5%       25% to 70%       no fill, close to the maximum
============ =========== ================ ===========================================

Metal1 to Metal5 must also reach 25% in every 800 x 800 um window. The block
alone missed that in 17 to 35 windows a layer at commit 2f4ccfd (release
1.1), and the window count has not been taken since. TopMetal2 is the
block's supply grid and covers about two thirds of its area. The global
limit of 70% holds for the whole die, so the chip puts no TopMetal2 fill
over the blocks, and its own TopMetal2 elsewhere must keep the die's average
under 70%.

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

``time_ref`` may be up to 500 ppm and ``clk_core`` up to 100 ppm off
nominal. ``time_ref`` has to be the reference that the nodes' time bases
follow, because hub time counts it and the loop can only track node sample
rates within 3900 ppm of the hub's (a rate change of at most 64/256 period a
frame). At the reset value of ``LOOP``, the settled loop holds each stream
within 0.03 sample of its timestamps for nodes within 3900 ppm. The
partition's loop tracking runs (``tests/loop_tracking``, reset ``LOOP``, 3,800
and 3,900 ppm either way) gave at most 0.017 sample from 40 frames after the
lock. At the slowest ``LOOP`` settings the rate takes several hundred frames
to settle, and a stream relocks while its error reaches 4 samples.

Every clock enters on Metal2 or Metal3 at one pin. The pin centres below are
those of release 1.3's pin table, which release 1.4 keeps with the east edge
moved out by 17.28 um (origin at the south-west corner):

.. list-table::
   :header-rows: 1
   :widths: 16 10 20 54

   * - Pin
     - Edge
     - Position (um)
     - Drives
   * - ``clk_core``
     - east
     - 2257.44, 1488.5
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
     - 2257.44, 1480.5
     - core reset synchronizers of the top and of each partition
   * - ``hresetn``
     - south
     - 1932.0, 0
     - register port reset synchronizer

Port budgets count from the mean clock arrival at the block's port
registers, so the chip balances the PCS and the receiver to that arrival. In
the run of record of release 1.4.4 sign-off's clock arrival figure of the
top (``clock_arrival_clk_core_func_*``) is 2.86 ns after the clock pin at
the slow corner and 1.14 ns at the fast one. In release 1.4.3 it was 2.87 ns
and 1.14 ns, in release 1.4.2 2.90 ns and 1.15 ns, in release 1.4.1 2.87 ns
and 1.13 ns, and in releases 1.3 and 1.3.1 2.67 ns and 1.05 ns (sign-off of
commit b198afb).

Release 1.4 adds one clock gate for each self-test controller
(``u_mbist.u_gate`` in each partition and in the top), below its level's
root cells. It opens while a test is pending or running, or while the level
is in reset. The partitions' root gates and the top's datapath gate are also
held open through a test. At idle every one of them is closed, so the idle
figure holds no self-test clock. A test runs on ``clk_core`` in func mode,
with ``hclk`` running for the register port.

In func mode ``scan_mode`` and ``scan_en`` are tied low and ``test_clk`` is
held low. In the test modes ``clk_core`` and ``hclk`` are not used and can be
held.

Port budgets at the pins
------------------------

Every budget counts from the mean clock arrival at the block's port
registers, as in the Liberty view, not from the clock pin. The chip closes
its side of each path against the block's Liberty at each corner. The
block meets its side in every mode at the slow and fast corners (sign-off
timing of the run of record, commit b51bd11).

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

The partition's own ports are met inside the block, and they matter to the
chip only where it times the block flat or uses the partition's views
(``constraints/README.rst``, Partition budgets). Release 1.4 adds five, all
registered at both ends, so each carries 4.25 ns of outside delay and the
partition keeps 4.0 ns of the period:

=========================== ===== ================ =====================================
Partition port              Dir   Outside delay    Counted from
=========================== ===== ================ =====================================
``mbist_start``             in    4.25 ns          half the period, ``clk_core``
``mbist_done``              out   4.25 ns          half the period, ``clk_core``
``mbist_fail[1:0]``         out   4.25 ns          half the period, ``clk_core``
``mbist_fail_row[8:0]``     out   4.25 ns          half the period, ``clk_core``
``mbist_fail_bank``         out   4.25 ns          half the period, ``clk_core``
=========================== ===== ================ =====================================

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

After a core reset, status reads end with ERROR until the third ``hclk``
edge after the core leaves reset, and the links take frames from the eighth
or ninth ``clk_core`` edge after it (interface specification, Release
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
chains and the top four. Every group has its own shift clock, which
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
are those of the layouts of the run of record of release 1.4.4 (commit
b51bd11), as the stitching step's ``chains.txt`` of each level gives them
and the scan flush check shifted through them.

======== ================== ===== =============== ============= ================== =======
Chains   Ports              Group Shift clock     Edge in 40 ns Flops              Lockups
======== ================== ===== =============== ============= ================== =======
0 to 3   scan_in/out[3:0]   node0 shift_clk_node0 0 ns          696, 697, 696, 697 none
4 to 7   scan_in/out[7:4]   node1 shift_clk_node1 8 ns          as node0           none
8 to 11  scan_in/out[11:8]  node2 shift_clk_node2 16 ns         as node0           none
12 to 15 scan_in/out[15:12] node3 shift_clk_node3 24 ns         as node0           none
16       scan_in/out[16]    top   shift_clk_top   32 ns         478                1
17 to 19 scan_in/out[19:17] top   shift_clk_top   32 ns         478, 478, 479      none
======== ================== ===== =============== ============= ================== =======

Every flop shifts on the rising edge of its group clock and no chain inverts
its data. Chain 16 starts on registers of the register port's clock tree and
ends on registers of the core tree. Between the two parts it has a lockup
latch (``scan_lockup_16``) on the first part's clock, transparent while that
clock is low, which adds no shift (after bit 290). Chains 17 to 19 hold
registers of the core trees only and need no latch. Release 1.3 had a second
latch, in chain 17.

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
node0. A memory self-test must have ended before ``scan_mode`` rises (see
Memory self-test).

Both resets bypass their synchronizers in the test modes, so ``rst_core_n``
and ``hresetn`` reach the registers (and ``rst_core_n`` the phase ring)
directly. The tester holds both high while shifting, or the chains would be
cleared. In capture they are timed from their pins like ``scan_en``.

A pattern runs as follows:

1. Load and unload. With ``scan_en`` high, the tester runs 697 frames,
   one for each flop of the longest chain. Each group shifts once a frame,
   on its own edge. A group's ``scan_in`` may change up to 10 ns
   after that group's edge and holds until its next edge, and its
   ``scan_out`` is valid from 30 ns after the edge until the next one. The
   first bits shifted into a shorter chain leave it again before the load
   ends, as many as the chain is shorter than the longest.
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

Memory self-test
----------------

From release 1.4 the block tests its nine SRAMs itself with a March C- test,
which the chip's test program starts and reads through the register port.
One request tests all nine macros at once: each partition's controller tests
its two banks and the top's controller the output buffer. The algorithm, its
cycle counts and the faults that it finds are in the specification (Memory
self-test), and the registers and every outcome in the interface
specification (Memory self-test).

The test runs in func mode on ``clk_core``, with ``scan_mode`` low and
``hclk`` running for the register port. The core accepts a start only while
every stream is disabled and the output datapath is idle, so the test
program stops the streams first. The nodes and the receiver can keep
running, because a disabled stream ignores its link and ``up_valid`` stays
low through the test. The sequence is:

1. Write 0 to ``CTRL``. After a register port reset it is 0 already.
2. Poll ``STATE`` until ACTIVE (bit 17) reads 0. ACTIVE is high while the
   output datapath's clock runs, which it does while a stream is enabled, a
   frame is open, the output buffer holds words or ``up_valid`` is high, so
   ACTIVE at 0 is the condition under which the core accepts a start. The
   frame in progress when the ``CTRL`` write arrives is completed with
   samples of no stream at the normal pace, within about 1 us, and the
   receiver must take its words, since ``up_valid`` has to fall.
   ``OUT_FRAMES`` counts the end of that frame, but it cannot show whether a
   frame was open at all, so it does not replace ACTIVE.
3. Write 1 to ``MBIST_CTRL``. The request crosses with the next
   configuration set and reaches the core within 12 ``clk_core`` cycles
   plus 6 ``hclk`` cycles of the write.
4. Wait about 88 us, then poll ``MBIST_STATUS`` until RUNNING (bit 8) reads
   0. RUNNING falls 10,250 ``clk_core`` cycles (87.2 us) after the request
   reaches the core, and the wait also covers the crossing, so the first
   poll already sees the request's outcome. A read right after the write
   may still show the fields of the last test.
5. Read ``MBIST_STATUS`` and, where a FAIL bit is set, the row registers.
6. Write ``CTRL`` again to restart the streams.

================================= ==================================================
``MBIST_STATUS`` after step 4     Meaning
================================= ==================================================
0x0000001F                        pass: DONE 0x1F, RUNNING and REFUSED 0, no FAIL bit
DONE 0x1F with FAIL bits          the macros that the FAIL bits name failed
REFUSED set                       the start was refused, because the datapath was
                                  not idle or a test was running. DONE and FAIL are
                                  still those of the last accepted test, so the
                                  program goes back to step 2
0                                 no test has ended since the last core reset
================================= ==================================================

REFUSED is cleared only by an accepted start, so a program must check it
before it takes DONE and FAIL as its own result.

=========== ========================= ========================================
FAIL bit    Macro                     Row and bank
=========== ========================= ========================================
16          ``u_node0.u_bank0``       ``MBIST_ROW01`` ``[8:0]`` and ``[9]``
17          ``u_node0.u_bank1``       as bit 16
18          ``u_node1.u_bank0``       ``MBIST_ROW01`` ``[24:16]`` and ``[25]``
19          ``u_node1.u_bank1``       as bit 18
20          ``u_node2.u_bank0``       ``MBIST_ROW23`` ``[8:0]`` and ``[9]``
21          ``u_node2.u_bank1``       as bit 20
22          ``u_node3.u_bank0``       ``MBIST_ROW23`` ``[24:16]`` and ``[25]``
23          ``u_node3.u_bank1``       as bit 22
24          ``u_out_fifo.u_buffer``   ``MBIST_ROWOB`` ``[8:0]``
=========== ========================= ========================================

Partition ``u_nodeN`` serves stream ``N``. A row field names the first read
of its level, in test order, that returned a wrong word: its row (the word
address, 0 to 511) and, in a partition, its bank. When both banks of a
partition fail at that read the field names bank 0, and when they fail at
different reads only the earlier is named, so the other bank is known from
its FAIL bit alone. The test runs the solid background before the
alternating one and each in the order of its elements, so the row named is
where the fault first showed, not always the lowest faulty row. For
example, with bit 5 of row 300 of stream 1's bank 0 stuck at 0, the first
wrong word is read when M2 of the solid background expects a 1 there, and
the test ends with ``MBIST_STATUS`` at 0x0004001F and ``MBIST_ROW01`` at
0x012C0000 (row 300, bank 0). The block has no repair, so a FAIL bit fails
the part, and the rows serve failure analysis.

A test takes 10,250 ``clk_core`` cycles from the request at the core, which
is 87.2 us at 117.5 MHz. On a tester that runs ``clk_core`` slower the
cycle count holds and the time grows with the period. With the writes, the
crossings and the polls a test program needs about 0.09 ms for a copy.
Each copy on the hub chip is started and read through its own register
port.

A test must end before ``scan_mode`` rises, so RUNNING must read 0 first.
Scan mode forces ``BIST_EN`` of every macro low at once with no idle edge
before it, which breaks the macro's rule, and the macros' contents and the
test's fields are then undefined until a core reset.

A core reset aborts a test. The macros stop at once and leave test mode at
the next ``clk_core`` edge in reset, and every field reads 0 afterwards. An
``MBIST_CTRL`` write made while the core is in reset is kept and sent when
the core leaves it, and with ``ENABLE`` at 0 the test then starts by itself.
A register port reset does not stop a test: the registers return to their
reset values (``ENABLE`` 0), the test runs to its end, and its result is
read afterwards as usual.

A test leaves its patterns in the eight banks, and the output buffer is
empty after it as before. The first enable of each stream after a test
restarts that stream, which clears its block marks, so no pattern word is
taken as a sample. A ``CTRL`` write that enables a stream during a test is
taken by the register at once, but the core treats every stream as disabled
until RUNNING falls, and the stream then starts afresh.

The test finds stuck-at and transition faults of the cells, address decoder
faults, and coupling faults between rows, all reached through the macros'
BIST pins. The faults that it leaves out are listed in the specification
(Memory self-test), and what that means for the chip is under Known limits.

Memories in test and in chip simulation
---------------------------------------

The nine SRAM macros (``RM_IHPSG13_2P_512x32_c2_bm_bist``) are reached
through the block's functional ports and through the memory self-test. From
release 1.4 the block's self-test controllers drive their BIST pins, and
only ``A_BIST_REN``, ``B_BIST_WEN``, ``B_BIST_DIN`` and ``B_BIST_BM`` (at 0)
and ``A_BIST_BM`` (all ones) remain tied. The BIST pins are not brought out,
so a chip-level memory BIST cannot reach the macros, and the block's own test
takes its place. In scan mode both ``MEN`` pins, both ``BIST_MEN`` pins and
``BIST_EN`` of every macro are held low and its read data is forced to zero,
so the pattern tool may treat each macro as a black box whose outputs read
zero in shift and capture, and no macro current adds to the shift figures
below. The rules the block keeps at the macro pins, with the macro
datasheet's sections, are in the specification (Memories, Macro rules).

The macro's Liberty has no timing check on ``BIST_EN``, so neither sign-off
nor a chip-level timing run judges the path from the controller's flop to
the macro pins. ``make check-bist-en-LEVEL`` reports it against the period
at the slow and fast corners (``build/checks/bist_en/LEVEL_CORNER.txt``),
and its thinnest margin is under Known limits.

A chip-level simulation that wants the same checks can compile
``tb/rag_sram_monitor.sv`` and ``tb/rag_sram_fault.sv`` beside the kit's two
model files. Both bind themselves to every instance of the macro. The
simulation sets three flags in ``rag_sram_monitor_pkg``:

- ``scan_mode`` from the chip's ``scan_mode`` of this block;
- ``power_up`` to 0 once the block's first core reset has ended, because the
  ``BIST_EN`` flop has no value before it. Until then the ``BIST_EN`` rules
  are not checked;
- ``test_window`` to 1 before each ``MBIST_CTRL`` write that it expects to
  be accepted, and back to 0 once a status read shows RUNNING low, or just
  after the first ``clk_core`` edge of a core reset. ``BIST_EN`` high
  outside the window is reported.

The flags are shared by every macro, so with both copies in one simulation
the window has to cover the tests of both. The monitor reports rule
violations as ``ERROR`` lines, counts each macro's test accesses (10,240 in
a whole test) and, at a port B read of the row written at the same edge,
returns a corrupted word in place of the kit model's old word. The fault
model stays idle until the simulation arms one array fault through the same
package, naming the macro by its instance path without the macro's own
``u_macro`` (in the block's bench also without ``rag_tb.dut``;
``tests/README.rst``, SRAM pin rules). The
chip's simulation should judge the counts and violations in the package
before it ends, as ``tb/rag_tb.sv`` does. The block's bench checks every
rule at all nine macros on the RTL and in sign-off's netlist runs.

Shift-mode results
------------------

The requirement is a staggered-clock scan shift signed off for hold and IR
drop. The sign-off runs time each level in shift and capture with the
partitions by their Liberty views. The project checks below add what those
runs do not measure: the top timed flat with the partitions' own netlists and
parasitics, the paths between the scan groups, the separation of the group
edges and the drop at shift power. Every figure comes from ``make checks``
in the run of record of release 1.4.4 (commit b51bd11), which writes its
result files under ``build/checks``.

Timing in the test modes
~~~~~~~~~~~~~~~~~~~~~~~~

``make check-flat-rag_top`` writes ``build/checks/flat/timing_MODE_CORNER.rpt``,
with the slow corner at maximum RC and the fast one at minimum RC.

========= ======== ============== =============
Mode      Corner   Worst setup    Worst hold
========= ======== ============== =============
shift     slow     1.848 ns       0.317 ns
shift     fast     3.182 ns       0.101 ns
capture   slow     0.326 ns       0.317 ns
capture   fast     3.484 ns       0.101 ns
========= ======== ============== =============

``make check-group-hold-rag_top`` writes the worst hold path of every ordered
pair of groups to ``build/checks/flat/group_hold_MODE_CORNER.txt``. No chain
crosses a group boundary, and no path runs between two partitions. The eight
pairs with paths are the top and each partition, both ways, through the
partition pins.

========== ======== ============== ============ ==========================
Mode       Corner   Worst pair     Slack        Pairs with paths
========== ======== ============== ============ ==========================
shift      slow     node0 to top   9.012 ns     8 of 20
shift      fast     node0 to top   8.425 ns     8 of 20
capture    slow     node1 to top   0.607 ns     8 of 20
capture    fast     top to node0   0.219 ns     8 of 20
========== ======== ============== ============ ==========================

In shift the groups rise 8 ns apart, so every path between two groups keeps
about 8 ns of hold margin. In capture all five group clocks rise on one edge
and these paths carry the skew between the trees, which makes capture at the
fast corner the tightest case. The lockup latch of chain 16 stays inside the
top group. The worst hold into it at the fast corner in capture is
0.230 ns and out of it 4.015 ns. The thinnest hold of the test modes,
0.101 ns at the fast corner, is not between groups. It lies inside each
partition, from ``u_farrow.u_horner_i.g_quadratic.delayed_result[1][7]``
into the scan input of ``u_farrow.read_word1[3]``. In the top's own
registers the thinnest is 0.108 ns, in the register port reset
synchronizer from ``u_hreset_sync.stage1`` into ``u_hreset_sync.stage2``.

Separation of the shift edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-stagger-rag_top`` writes ``build/checks/flat/stagger_CORNER.txt``.
The separation of a group from the next is the next group's earliest clock
arrival with the early derate less this group's latest with the late derate.

======== ============= ============= ============= ============= =============
Corner   node0-node1   node1-node2   node2-node3   node3-top     top-node0
======== ============= ============= ============= ============= =============
slow     7.010 ns      7.005 ns      6.949 ns      7.180 ns      6.895 ns
fast     7.614 ns      7.608 ns      7.583 ns      7.621 ns      7.612 ns
======== ============= ============= ============= ============= =============

The requirement asks for at least 6 ns between the edges of any two groups,
and every separation is above it.

Shift power and IR drop
~~~~~~~~~~~~~~~~~~~~~~~

``make check-shift-rag_top`` (which runs ``check-shift-rag_node`` first)
writes ``build/checks/shift_power/LEVEL/shift_ir.txt``. The chains are
filled from one 32-bit LFSR a chain (x^32 + x^22 + x^2 + x + 1), loaded with
a fresh seed for every pattern as in section 2.1.2 of "In-depth exploration
and optimization of low-power test vector generation based on LFSR
reseeding". No low-power fill or seed ordering is used, so the shift is the
high-activity case that section 2.2.1 of that document names as the main
source of test power. The fill made 46.7% of the partition's 2,786 scan
flops and 48.1% of the top's 1,913 change on each shift edge. The functional
clocks, which the shift harness ties low, are held at 0 in the analysis, and
the macros are idle.

Power is taken at slow_1p08V_125C with the final parasitics, and each drop is
scaled to 1.25 times the power of its case. The top's figures include the
four partitions.

========= ========= ============ ============ ============ ========
Level     Case      Power        VDD drop     VSS drop     Limit
========= ========= ============ ============ ============ ========
rag_node  shift     6.134 mW     0.051%       0.081%       0.625%
rag_node  workload  14.382 mW    0.381%       0.341%       0.625%
rag_top   shift     29.707 mW    0.234%       0.213%       1.375%
rag_top   workload  71.988 mW    0.591%       0.541%       1.375%
========= ========= ============ ============ ============ ========

The larger case of each level sets its judged drop. Full load draws 2.3
times the shift power in the partition and 2.4 times at the top, so the
workload sets it, 0.381% in the partition and 0.591% in the top. The limit
of each level is 1.25 times its share of the 2% at workload power. The root
of the partition's core clock tree sits at its east edge, and at the width of
revision 1.1 the last regular VSS strap on TopMetal1 lay 62 um from it. The
partition's grid therefore adds one VSS strap 10 um inside the east edge,
and the top bridges that strap across the channels like the others.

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
of up to 72 cycles, or 25 cycles during a drop wait, is bridged without loss.

Known limits
------------

- The thinnest measured margins are listed below, from the sign-off runs
  and ``make checks`` of the run of record of release 1.4.4 (commit
  b51bd11). The partition's margins there are those of release 1.4.3. The
  density was not measured at releases 1.4 to 1.4.4 and is that of commit
  f7dce51 (release 1.2, see Metal fill).

  ======================= =================== ==================================================================
  Margin                  Figure              Where
  ======================= =================== ==================================================================
  partition hold          +0.062 ns           fast, func, the ``cfg_phase_shift[0]`` input into
                                              ``phase_shift[0]``
  top hold, flat          +0.101 ns           fast, shift and capture,
                                              ``u_node0/u_farrow.u_horner_i.g_quadratic.delayed_result[1][7]``
                                              into ``u_node0/u_farrow.read_word1[3]`` (scan input), alike
                                              in ``u_node1`` to ``u_node3``
  top hold, sign-off      +0.107 ns           fast, func, shift and capture, ``u_hreset_sync.stage1`` into
                                              ``u_hreset_sync.stage2``
  flat setup              +0.159 ns           slow, func, ``u_sum.kind_pipe[16][1]`` into
                                              ``u_framer.crc[4]``
  partition setup         +0.226 ns           slow, func, ``u_loop.read_slot[4]`` into
                                              ``u_buffer.record_valid[13]``
  top setup               +0.232 ns           slow, func, output buffer SRAM (``u_out_fifo.u_buffer.u_macro``)
                                              into ``u_out_fifo.stage[0][9]``
  ``BIST_EN`` paths       +0.376 ns           fast, after the launching edge, ``A_BIST_EN`` and ``B_BIST_EN``
                                              of the partition's bank 0 SRAM (``u_bank0.u_macro``)
  TopMetal2 density       66.5% (1.2)         of the block, against the die's limit of 70%
  ======================= =================== ==================================================================

  In the top's gate-level capture run with delays of the run of record, the
  least margin between a captured bit and its flop's hold limit, without
  derate or uncertainty, is 0.345 ns (``checks/gls/README.rst``).

- The fiber skew that the buffer covers is 1193 periods (11.9 us) from
  revision 1.1 on. Release 1.0 covered 873 periods (8.7 us).
- A frame of the farthest stream that never arrives, fails its header check
  or loses its last words stops the releases for up to about 22 periods
  while the stream waits for it, and a ``DROP_WAIT`` below 27 cycles can
  then drop the stream. A frame that arrives whole but fails its CRC costs only
  its own samples.
- After a core reset the output starts only once the ``TIME_SOURCE`` stream
  commits a frame. While that node is down, software can name another stream
  in ``TIME_SOURCE``, with ``OUT_DELAY`` and ``LINK_DELAY`` set for it.
- The 24-cycle latency from release to port holds while ``up_ready`` stays
  high. A longer receiver stall than the lag allows makes the output
  resynchronize, which ``RESYNCS`` counts, and so does a ``TIME_CMD`` load
  or an ``OUT_DELAY`` change that moves the output more than 64 periods
  ahead of hub time.
- A stream whose loop measures 4 samples of error, or whose reader has run
  ahead of its frames, relocks by itself; if it was joined it is dropped
  (``DROPS`` counts) and joins again at a later frame.
- Drop in the chip's grid up to the block's taps is outside the block's 2%.
- The phase ring, the reset synchronizer stages and the flops on a
  partition's ungated clock branch (the enable register, the self-test's
  start register and ``test_active``) are not scanned.
- The two copies on the hub chip must not shift at the same time.
- The memory self-test does not find every fault of the macros. The
  specification lists what it leaves out (Memory self-test), data retention
  faults among them. The macros' functional address, data and enable pins
  and their side of the macro's input multiplexer are reached neither by the
  self-test, which uses the BIST pins, nor by scan, which holds the macros
  idle, so faults there show only in functional traffic.
- A memory self-test must end (RUNNING reads 0) before ``scan_mode`` rises,
  or the macros' contents and the test's fields are undefined until a core
  reset.
- One request tests all nine macros at once. Through the register port a
  partition, or the output buffer, cannot be tested alone.
- A test leaves its March patterns in the eight banks. Every stream starts
  afresh at its next enable, so no pattern reaches the output.
- The bench's self-test runs (``tests/README.rst``, Not covered) inject one
  fault at a time, each at one macro and one row, so no run has two levels
  fail in one test, and the coupling fault is run upward only. The fault
  model acts on port A writes only. The bench checks the rise and fall of
  RUNNING and the partitions' DONE bits to the edge in seven tests, a start
  that meets a draining partition included (``tests/README.rst``, Self-test
  timing). Core resets meet a test about 30 accesses in, midway and 60 cycles
  before its end, but not at the edges where ``BIST_EN`` changes, and no
  register port reset shorter than 26 ns meets a test. Of the gate-level
  runs with delays only the partition's carries self-tests, and the SRAM pin
  rules are judged in the runs without delays.
