Release 1.3
===========

Release 1.3 is release 1.2's RTL (unchanged since aa88739) laid out again with
spare cell groups at both levels, so that later changes can go in by metal
only (specification, Spare cells). Its base layers are the ones the chip
takes. Every port, latency, throughput, outline, pin side, channel and
limit of release 1.2 is held.

It was built and signed off from a clean clone beside the locked limits,
with an empty build folder, in the same ``make signoff`` as release 1.3.1
(``runs/release_1_3_1.rst``)::

    git clone REPOSITORY src && cd src && ln -s EMPTY_FOLDER build
    make signoff && make handoff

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

What was built, and what failed first
-------------------------------------

The placing stage (``flow/common/spares.tcl``) runs before legalisation.
In the partition it placed the two bank groups at the pins that enable
each bank's read, then a lattice of 10 columns 175 um apart with groups
170 um apart in a column; 7 lattice groups reached no cell that the others
left out and were dropped, which left 32 groups. At the top it placed the
output buffer's group, one group at each partition's link pins, and two
staggered columns 196 um apart with groups 146 um apart; 29 of 36 lattice
groups were kept, 34 groups in all::

    Spare groups: 24932 standard cells to reach
    Spare lattice: 10 columns 175.2 um apart, groups 170.1 um apart in a column
    Spare groups: 7 lattice groups dropped, 32 kept
    Spare groups: 32 groups, 7954 um2, largest reach 136.8 um (aim 140.0 um)

Three things failed on the way, each fixed before the release:

- The first net of tie cells was named like its cell, which Yosys refuses
  in sign-off's netlist step (``Cannot add cell spare_g00_tiehi_0 because a
  signal with the same name was already created``). Tie nets are now
  ``spare_GROUP_low_N`` and ``spare_GROUP_high_N``.
- At the top, the first link group found no place: the west margin rows
  are 9.6 um wide and the flop is 13.92 um. The rows beside each
  partition's link pins were made to run on to the partition (R1.3-7).
- With those rows ending 0.32 um from the partition, sign-off's DRC found
  102 NW.b1 markers (``Min. PWell width between NWell regions (different
  net) is 1.8 um``): the cells' NWell reached 19.92 um and the partitions'
  starts at 21.68 um. The rows now stop at 19.20 um, where the flop still
  fits, and the DRC passed.

Reach
-----

The project's reach check (``make check-reach-LEVEL``) reads the final DEF:

============ ======== ======================= ============================
Level        Groups   Largest reach           Cell and group
============ ======== ======================= ============================
``rag_node`` 32       133.8 um (limit 150)    ``u_descrambler._355_``, g03
``rag_top``  34       147.2 um (limit 150)    ``antenna_guard_679``, g17
============ ======== ======================= ============================

The top's largest reach is an antenna diode that the flow adds after the
spares, beside a gate that a partition drives. ``make test-spare-reach`` removes the whole
group nearest the mean position of the partition's cells (g17) from a copy
of the DEF: the check then fails, with 179 cells beyond 150 um and a
largest reach of 176.5 um.

Against release 1.2
-------------------

Release 1.2's figures are those of its clean run (``runs/release_1_2.rst``,
commit f7dce51). Worst slack of each mode and corner, sign-off's figures:

======== ======= ======= ========= ========= ========= =========
Level    Mode    Corner  Setup 1.2 Setup 1.3 Hold 1.2  Hold 1.3
======== ======= ======= ========= ========= ========= =========
rag_node func    slow    +0.284 ns +0.693 ns +0.283 ns +0.202 ns
rag_node func    typical +1.680 ns +1.845 ns +0.156 ns +0.120 ns
rag_node func    fast    +2.306 ns +2.402 ns +0.074 ns +0.062 ns
rag_node shift   slow    +1.752 ns +1.490 ns +0.298 ns +0.217 ns
rag_node shift   typical +2.663 ns +2.525 ns +0.164 ns +0.128 ns
rag_node shift   fast    +3.168 ns +3.091 ns +0.081 ns +0.068 ns
rag_node capture slow    +1.752 ns +1.490 ns +0.298 ns +0.217 ns
rag_node capture typical +2.663 ns +2.525 ns +0.164 ns +0.128 ns
rag_node capture fast    +3.168 ns +3.091 ns +0.081 ns +0.068 ns
rag_top  func    slow    +0.173 ns +0.244 ns +0.324 ns +0.325 ns
rag_top  func    typical +2.069 ns +2.445 ns +0.186 ns +0.187 ns
rag_top  func    fast    +3.145 ns +3.298 ns +0.108 ns +0.108 ns
rag_top  shift   slow    +0.819 ns +1.002 ns +0.324 ns +0.325 ns
rag_top  shift   typical +2.363 ns +2.481 ns +0.186 ns +0.187 ns
rag_top  shift   fast    +3.220 ns +3.304 ns +0.108 ns +0.108 ns
rag_top  capture slow    +0.819 ns +1.002 ns +0.324 ns +0.325 ns
rag_top  capture typical +2.363 ns +2.481 ns +0.186 ns +0.187 ns
rag_top  capture fast    +3.220 ns +3.304 ns +0.108 ns +0.070 ns
======== ======= ======= ========= ========= ========= =========

Setup is better or equal at the slow corner in the functional mode at both
levels. The partition's test modes lose 0.26 ns of setup and every hold
figure of the partition 0.01 to 0.08 ns, because the spare groups stand
where cells were before and legalisation moved their neighbours; all meet.
The top's capture hold at fast, +0.070 ns, is the link input
``node1_data[27]`` into ``u_node1``, whose input buffer stands beside the
new link group in the west margin.

Each partition port register's clock arrives within 0.05 ns of release
1.2's in every mode and corner (0.1 ns allowed):

========= ===================================== ========== ==========
Level     Port-register clock arrival           1.2        1.3       
========= ===================================== ========== ==========
rag_node  clk core func fast                    0.834 ns   0.810 ns
rag_node  clk core func slow                    1.870 ns   1.908 ns
rag_node  clk core shift fast                   0.749 ns   0.778 ns
rag_node  clk core shift slow                   1.817 ns   1.859 ns
rag_node  shift clk shift fast                  0.770 ns   0.748 ns
rag_node  shift clk shift slow                  1.720 ns   1.762 ns
========= ===================================== ========== ==========

Power, size and coverage (sign-off's figures):

=============================== ============ ============ ============ ============
Figure                          node 1.2     node 1.3     top 1.2      top 1.3
=============================== ============ ============ ============ ============
power at workload, slow         18.877 mW    18.955 mW    89.562 mW    89.888 mW
leakage                         24.7 uW      25.2 uW      13.2 uW      13.8 uW
SRAM macros (top: with nodes)   5.102 mW     5.104 mW     80.718 mW    81.031 mW
placed cells                    25,651       26,355       11,143       12,057
spare cells                     0            608          0            646
cell area                       381,204 um2  389,116 um2  197,833 um2  208,208 um2
spare area                      0            7,955 um2    0            8,452 um2
utilization                     54.92%       55.56%
static IR drop at workload      0.061%       0.058%       0.158%       0.167%
synthesized cells               22,622       22,587       7,404        7,404
lines, branches covered         100, 99.2%   100, 99.2%   99.8, 99.0%  99.8, 99.0%
mutants, all and control        80, 95%      80, 90%      80, 80%      80, 80%
=============================== ============ ============ ============ ============

Power rose by 0.08 mW in the partition, as the logic moved around the
groups, and 0.33 mW for the block; the spares themselves draw 0.48 uW of
leakage a partition and nothing else. The partition's control draw caught
18 of 20 this time against 19 in release 1.2: control mutant 96, whose
proof ends within the mutant check's 20 s limit or not by load
(``runs/mutant_95.rst``), was not proved equivalent in this run. Both stay
above the 70% bar.

Checksums
---------

``eco/release_1_3.rag_node.sums`` and ``eco/release_1_3.rag_top.sums`` hold
the SHA-256 of each level's final DEF and of its final GDS written again by
KLayout without time stamps, since a GDS header carries the time it was
written. The partition's full flow was rebuilt three times while the ECO
stage was developed, and gave the same sums each time; two clean clones of
release 1.2 had given the same GDS sum as well, though their files differed
in the header. ``make test-eco-refuse`` shows that a DEF with one changed
line is refused.

Open
----

The mutant bar of both draws over all modules (``tb/pending``), unchanged
from release 1.2 because the RTL and the bench are; metal fill, which the
chip adds; gate-level simulation with delays; R1.1-8's case; resets shorter
than the synchronizers' window. The kit's extra DRC rules on the final GDS
of each level are reported below.

Repeat on a second machine
--------------------------

A clean ``make signoff`` of commit d9b121d, whose flow and design inputs
are those of aeea65c, was run once more on a newly booted machine with an
empty build folder, in 50 minutes 52 seconds (3052 s). The ECO stage
accepted both rebuilt bases (``BASE rag_node PASS`` and ``BASE rag_top
PASS``: DEF and GDS equal ``eco/release_1_3.LEVEL.sums``), and the four
verdicts, the power figures (18.955, 89.888, 15.362 and 75.515 mW) and
every project check line were those of the run of record, ending ``3
passed, 4 open, 0 failed``. Checksums (SHA-256) of the final DEFs of that
build:

=============================== ================================================================
DEF                             SHA-256
=============================== ================================================================
rag_node, release 1.3           f039f77bd35aa3fefbcea94c413153529529763163787b24829c2559ea7b2c69
rag_top, both releases          46136cef1ac46254d69c40244c1b358cd94d9e9a148b7e98b10bb5b61566730a
rag_node, release 1.3.1         f8fa4919987126fa8b15211da63a594e67d48720a3a8c624ae9070a966a75c27
=============================== ================================================================

The top's own DEF is release 1.3's in both releases, since the ECO stage
copies it after holding it to the recorded sums. ``make handoff`` after it
passed (the same clock-to-output means as above), and ``.ci/run`` from a
clean clone of d9b121d with an empty HOME passed 8 of 8 steps in 890 s.

Project checks and extra DRC
----------------------------

From the clean run of record (commit aeea65c), the same figures as the first clean run's:

========================================== ============== ==============
Figure                                     Release 1.2    Release 1.3
========================================== ============== ==============
hold buffers, partition and top            0.22%, 3.72%   0.18%, 4.37%
idle power, partition and whole block      0.63%, 2.96%   0.66%, 3.05%
shift IR drop, partition and top           0.262%, 0.667% 0.263%, 0.736%
flat setup, worst mode (slow)              +0.119 ns      +0.184 ns
flat hold, worst mode (fast)               +0.103 ns      +0.050 ns
``rd_en``, top and partition (flat, slow)  1.51, 2.18 ns  1.51, 1.51 ns
scan flush and group hold                  pass           pass
========================================== ============== ==============

The flat hold at fast is thinnest in capture mode (+0.050 ns). In the run
of record every project check of both releases passed; among them::

    CORE CLOCK rag_top PASS: insertion 3.174 ns (limit 4.6), skew 0.539 ns (limit 0.8)
    SHIFT STAGGER rag_top slow PASS: separation at least 6.976 ns (limit 6.0), group means within 0.355 ns (limit 0.5), spread at most 0.548 ns (limit 0.8)
    CHANNELS rag_top PASS: widest channel 30.000 um (limit 30.0), west margins 20.000 um (20.0 required)
    SPARE REACH rag_node PASS: largest reach 133.8 um, limit 150 um, 32 whole groups
    SPARE REACH rag_top PASS: largest reach 147.2 um, limit 150 um, 34 whole groups
    FLAT TIMING rag_top capture fast PASS: setup 3.448 ns, hold 0.050 ns
    FLAT TIMING rag_top func slow PASS: setup 0.184 ns, hold 0.235 ns, rd_en top 1.509 of 3.0 ns, partition 1.699 of 3.5 ns
    IDLE POWER rag_node PASS: idle 0.66% of full load, limit 15%
    ECO REFUSE PASS: a changed base is refused
    SPARE REACH TEST PASS: rag_node passes, and fails without group g17 (19 cells removed)

The last four lines come from the ECO variant's checks (``make
checks-eco``). Flat timing with the changed partition gives the same worst
slacks as release 1.3 in every mode and corner, and its ``rd_en`` path in
the partition grows from 1.51 to 1.70 ns of its 3.5 ns through the new
``and3_2``. In the first clean run (6955475) the core clock, stagger and
channel checks and the ECO variant's checks failed or did not run, for the
script faults named above; a second pass on that build with the scripts of
f793aa8 passed them with the same figures.

The kit's extra DRC rules (``signoff/LEVEL.extra_drc.toml``), run once on
each level's final GDS of release 1.3, passed with no marker in 31 minutes
(partition) and 26 minutes (top): ``PASS  drc  3 of 3 items passed``. On
release 1.3.1's changed GDS they passed likewise (``runs/release_1_3_1.rst``).

The kit's antenna deck, made stricter so that a driver joined only by a
higher metal is not taken for a diode (as for release 1.2), was run once
with KLayout on the top's merged GDS of the run of record (aeea65c),
partitions included, in 11 minutes 35 seconds, and reported no item. Its
copy of the deck lives outside the repository.
