Release 1.3.1
=============

Release 1.3.1 is release 1.3 with the SRAM read qualification that review
finding R1.2-12 left open, put in by metal only on release 1.3's spare
cells: a partition bank is read only in a release cycle that takes a word
from it (specification, Power). ``rtl/`` and the flow's scripts stay at
release 1.3. The RTL change is ``eco/rag_node_read_qualification.patch``,
which make applies to a copy, and the layout change is
``eco/rag_node.eco``, which the ECO stage carries out on the rebuilt base.
Both levels' variants are signed off by ``signoff/eco/LEVEL.toml``.

The sign-off run of record is a clean ``make signoff`` of commit aeea65c, the commit of releases 1.3 and 1.3.1. It took 65 minutes 44 seconds (3943.75 s)
and built both releases at both levels: the ECO stage accepted the rebuilt
base (``BASE rag_node PASS: DEF and GDS equal the recorded base``, and
likewise for the top), and the final DEFs of both releases equal, byte for
byte, those of the first clean run (commit 6955475, below) and of the
working build from which the checksums and ``runs/signoff.csv`` were
recorded; every figure of ``runs/signoff.csv`` came out the same to its
last recorded digit. All four sign-off configurations ended OPEN, with
every check passed but the mutant bar of the draw over all modules (and at
the top the ``levels`` item that repeats it)::

    SIGNOFF OPEN rag_node (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN rag_top (not signed off): 29 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN rag_node-eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN rag_top-eco (not signed off): 30 passed; open: mutants, levels; not applicable: rebuilt, faults

Every project check of both releases (``make checks``, ``make
checks-eco``) and the four-state check passed, and the run ended::

    3 passed, 4 open, 0 failed

``make handoff`` after it wrote and checked the views of both releases
(``CHECK rag_node PASS: 12 view files``, and likewise for the top and for
both ECO folders). The views check of commit 72d1c10, which also compares
the Liberty files' clock-to-output delays across corners, passed on all
four folders (partition 1.156, 1.767 and 2.872 ns fast, typical and slow;
top 1.690, 2.612 and 4.271 ns), and ``tests/views/run.sh`` saw it fail on
a copy whose fast view holds the slow delays.

The first clean ``make signoff``, of commit 6955475 (56 minutes 20
seconds), built the same layouts and ended with the same four verdicts, but
three project checks were wrong about the spare cells, not the layouts, so
that run ended ``1 passed, 4 open, 2 failed``: flat timing failed on an open
spare output without parasitics (``spare_g00_a21oi/Y``), the core clock
check counted the spare flops, whose clock is tied low, as registers off
``clk_core``, and the ECO variant's idle check read its activity from a
folder that the activity script did not write. They were fixed in 46cf5ce
and f793aa8, which change no layout, and the commit of record of releases 1.3 and 1.3.1,
first 6955475, became aeea65c once its complete run had
passed every project check.

``.ci/run`` from a clean clone of 6955475 with an empty HOME passed all
eight steps in 26 minutes 47 seconds, on 4474da6 (this record's first
form) in 25 minutes 52 seconds, and on 0fffb03, which runs the two function
steps side by side, in 14 minutes 42 seconds with the same verdicts.

Breakdown first
---------------

Sign-off's power check of release 1.3 at the workload (slow corner,
``make power-breakdown-rag_node``) puts each partition bank at 2.552 mW, 5.10
of the partition's 18.96 mW. Port B of each bank is enabled in 80.4% of the
cycles (the activity that sign-off's gate-level run annotates on
``B_MEN``), and a word is taken from it in only 30.1% of the cycles, so
62.5% of the reads are used by no release. Reads are most of a bank's power
(the write port is enabled in 29.8% of the cycles), so the expected saving
was about 62% of 5.1 mW, some 3 mW a partition, against the 1.9 mW that
R1.2-12 had estimated from release 1.1's figures. The goals, 17.40 mW a
partition and 83.6 mW for the block, were set with room below that.

The top's output buffer is read only when a word leaves it for the output
stage (``read_issue`` in ``rag_out_fifo``), and each read word is used, so
it is not qualified.

The change
----------

Bank read enable = ``rd_en & take & ~scan_mode``, with the take of the same
cycle and no new register:

- ``take0 = take[1] | (take[0] & fetch_word[0])`` in group g17, east of the
  loop towards bank 0: ``a21oi_1`` on the three kept nets and the group's
  ``inv_4`` to drive the take net;
- ``take1 = take[1] | (take[0] & ~fetch_word[0])`` in group g18 towards bank
  1, with one ``inv_4`` for ``~fetch_word[0]``, the ``a21oi_1`` and the other
  ``inv_4``;
- at each bank, the group's ``and3_2`` takes the read enable as it stood
  (``rd_en & ~scan_mode``), the take and a tie high, and drives the macro's
  ``B_MEN`` and ``B_REN``; the group's diode sits on the take net at its
  load.

The patched RTL passes the locked bench at both levels, and its assertion
``taken_words_read`` (every word that the interpolator keeps was read in its
release cycle) fails the bench once on a qualification by a need registered
at the previous release (``make test-eco-assertion``, 11 of 12 runs). The
bench's data checks pass on that bad qualification, because the SRAM model
holds its output while the port is idle (R1.3-9).

Attempts
--------

The ECO stage first holds the rebuilt base to ``eco/release_1_3.LEVEL.sums``
and refuses it if it differs (``make test-eco-refuse``). It then edits the
base database, routes only the changed nets in a scratch session in which
the other 26,054 nets are held as special wiring, and splices their wires
back.

=========== ============================================== ============ =========================
Attempt     Change                                         Setup, slow  Result
=========== ============================================== ============ =========================
1           both takes in group g13, 100 um west of the    -0.106 ns    fails ``slack``
            loop: nor2, nand2, mux2 and buf_4 for bank 0,
            inv, a21oi and inv_4 for bank 1
2           each take in the group on the way to its bank  +0.519 ns    every check passes
            (g17, g18) with a21oi and inv_4; changed nets
            spanning more than 300 um on Metal4 and Metal5
=========== ============================================== ============ =========================

In the first attempt the whole of ``u_loop.take[0]`` was routed again in
the crowded lower layers, from 83 um to 510 um, and the new take net to bank
0 took 1,364 um; the ``nor2_1`` that drives ``take[0]`` then carried 106 fF
(1.07 ns) and the path ``u_loop.position[16]`` to ``u_bank0.u_macro/B_MEN``
missed by 0.106 ns::

    6  105.6079    1.3446    1.0735    7.6902 ^ u_loop._06209_/Y (sg13g2_nor2_1)
    2   15.7454    0.2628    0.4062    8.0964 v spare_g13_nor2_0/Y (sg13g2_nor2_2)
    ...
                                        9.4130   data arrival time
                                        9.3068   data required time

The second attempt moved the takes into the groups east of the loop, took
the or and the mux off the path, and put the two long take nets (745 and
715 um between their pins) on Metal4 and Metal5. It routed with no
violation and no antenna fault in 5 seconds::

    ECO: 28 pins moved, 20 nets to route
    ECO route: 26054 nets held as special wires, 20 nets to route
    ECO route: eco_take0 spans 745 um, routed on Metal4-Metal5
    ECO route: eco_take1 spans 715 um, routed on Metal4-Metal5
    ECO route: 0 antenna violations

Frozen check and figures
------------------------

Sign-off's frozen check of the partition's variant compares its final DEF
with release 1.3's routed DEF, with base layers, ports, pins and outline
kept, and passed::

    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 20

The 20 nets are the seven new ones, the three kept loop nets that gained
pins, the two read enables that lost the macro pins, and eight tie nets of
the four groups whose inputs moved. The top's variant keeps the top's own DEF of
release 1.3 byte for byte, after the ECO stage has held it to its checksums;
sign-off refuses a frozen start equal to the final layout, so the top's
frozen table compares the netlist with release 1.3's final netlist (ports,
netlist and logic kept), and passed.

Power at the workload, slow corner (sign-off's ``power_mw``, breakdown by
``make power-breakdown-rag_node``):

=========================== =========== ============= ==========
Figure                      Release 1.3 Release 1.3.1 Change
=========================== =========== ============= ==========
partition                   18.955 mW   15.362 mW     -3.593 mW
of it, SRAM banks           5.104 mW    1.486 mW      -3.618 mW
bank 0, bank 1              2.552 mW    0.743 mW      each
rest of the partition       13.851 mW   13.876 mW     +0.025 mW
whole block                 89.888 mW   75.515 mW     -14.373 mW
top's own share             14.067 mW   14.067 mW
=========================== =========== ============= ==========

Worst slack of each mode and corner:

======== ======= ======= ========= =========== ========= ==========
Level    Mode    Corner  Setup 1.3 Setup 1.3.1 Hold 1.3  Hold 1.3.1
======== ======= ======= ========= =========== ========= ==========
rag_node func    slow    +0.693 ns +0.519 ns   +0.202 ns +0.203 ns
rag_node func    typical +1.845 ns +1.844 ns   +0.120 ns +0.120 ns
rag_node func    fast    +2.402 ns +2.402 ns   +0.062 ns +0.062 ns
rag_node shift   slow    +1.490 ns +1.489 ns   +0.217 ns +0.217 ns
rag_node shift   typical +2.525 ns +2.525 ns   +0.128 ns +0.128 ns
rag_node shift   fast    +3.091 ns +3.091 ns   +0.068 ns +0.068 ns
rag_node capture slow    +1.490 ns +1.489 ns   +0.217 ns +0.217 ns
rag_node capture typical +2.525 ns +2.525 ns   +0.128 ns +0.128 ns
rag_node capture fast    +3.091 ns +3.091 ns   +0.068 ns +0.068 ns
rag_top  func    slow    +0.244 ns +0.244 ns   +0.325 ns +0.325 ns
rag_top  func    typical +2.445 ns +2.445 ns   +0.187 ns +0.187 ns
rag_top  func    fast    +3.298 ns +3.298 ns   +0.108 ns +0.108 ns
rag_top  shift   slow    +1.002 ns +1.002 ns   +0.325 ns +0.325 ns
rag_top  shift   typical +2.481 ns +2.481 ns   +0.187 ns +0.187 ns
rag_top  shift   fast    +3.304 ns +3.304 ns   +0.108 ns +0.108 ns
rag_top  capture slow    +1.002 ns +1.002 ns   +0.325 ns +0.325 ns
rag_top  capture typical +2.481 ns +2.481 ns   +0.187 ns +0.187 ns
rag_top  capture fast    +3.304 ns +3.304 ns   +0.070 ns +0.070 ns
======== ======= ======= ========= =========== ========= ==========

Only the partition's functional setup at slow changes: its worst path is
now ``u_loop.position[16]`` into ``u_bank1.u_macro``'s read enable, +0.519
ns. Hold and every other figure are those of release 1.3, since no other
wire moved. The port-register clock arrival of the partition is that of
release 1.3 to the picosecond in every mode and corner:

========= ===================================== ========== ==========
Level     Port-register clock arrival           1.3        1.3.1     
========= ===================================== ========== ==========
rag_node  clk core func fast                    0.810 ns   0.810 ns
rag_node  clk core func slow                    1.908 ns   1.908 ns
rag_node  clk core shift fast                   0.778 ns   0.778 ns
rag_node  clk core shift slow                   1.859 ns   1.859 ns
rag_node  shift clk shift fast                  0.748 ns   0.748 ns
rag_node  shift clk shift slow                  1.762 ns   1.762 ns
========= ===================================== ========== ==========

The static IR drop is 0.058% in the partition, as in release 1.3, and
0.144% for the top with its partitions (0.167%). Sign-off's ``antenna``,
``routing``, ``drc`` and ``lvs`` checks passed on both variants. No changed
net misses hold (the partition's hold figures are release 1.3's above), so
the groups' delay cells were not needed; the ECO's scratch route reported no
antenna violation, and the two diodes on the long take nets are connected as
the ECO file plans. The kit's antenna deck, made stricter so that a driver
joined only by a higher metal is not taken for a diode, was run once with
KLayout on the ECO top's merged GDS of the run of record (aeea65c), the
changed partitions included, in 12 minutes 6 seconds, and reported no
item.

The kit's extra DRC rules, which a level's own configuration leaves out
above 10,000 cells, were run once on the ECO variant's final GDS of both
levels (``signoff/eco/LEVEL.extra_drc.toml``, commit 0225686) on the build
of the repeat run of commit d9b121d (``runs/release_1_3.rst``, Repeat on a
second machine), whose final DEFs equal those of the run of record: ``PASS
drc 3 of 3 items passed`` for the partition (644 s) and for the top with
the changed partitions as black boxes (653 s). Density was not checked, as
for release 1.3.

Open
----

As release 1.3: the mutant bar of both draws over all modules, which the
patched RTL leaves where it was (the ECO variants' runs catch 24 of 30 at
each level, like the base), metal fill, gate-level simulation with delays,
R1.1-8's case and resets shorter than the synchronizers' window.
