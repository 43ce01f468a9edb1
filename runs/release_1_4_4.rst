Release 1.4.4
=============

Release 1.4.4 lays out the top again with one change to its power grid, so
that TopMetal2 keeps the kit's spacing beside wide lines (rule TM2.bR), and
adds two tests: a project check of that rule and a directed test of the
partition buffer's overflow test at a relock. The RTL is release 1.4.3's
(frozen at 21fa2bb), and so are the partition's layout, every limit and
goal, the workload, the draws' seeds and every mutant setting. No check was
removed or loosened.

The run of record is a clean ``make signoff`` of commit b51bd11 from a clean
clone beside the locked limits with an empty build folder, which took
37 minutes 43 seconds (2263 s) and ended ``9 passed, 0 open, 0 failed``:

====================== =========================================================
Configuration          Verdict
====================== =========================================================
``rag_node``           ``SIGNOFF PASS``, 30 passed (frozen, rebuilt, levels and
                       faults not applicable)
``rag_top``            ``SIGNOFF PASS``, 31 passed (frozen, rebuilt and faults
                       not applicable)
project checks         every one passed, the TopMetal2 spacing check and its
                       test included
base checksums         release 1.4.4's, recorded in the run, and a changed base
                       refused
read qualification,    passed, the nine directed tests each failing on its
directed tests         patched copy
four-state check,      passed
SRAM rule tests
gate-level runs        partition slow and fast with two self-tests, top
                       functional slow and fast, shift and capture fast: passed
====================== =========================================================

Every sign-off item passed at both levels, ``lock``, DRC, LVS, antennas,
timing in every mode and corner, crossings, ``rtl`` and ``equiv``,
``record`` (16 of 16 against ``runs/signoff.csv``, whose top rows were
written with ``--record`` on the same layout, b51bd11) and both draws of
mutants included, so release 1.4.4 is signed off in full. The final DEFs of
both levels are byte-equal to those of the build in which the record was
written, and the partition's to release 1.4.3's. ``make handoff`` (with its
chain read-back, 20 chains, 13,057 flops and one lockup latch), ``make
test-views`` and ``make short-reset-netlist`` (12,960 sweep and 3,072
boundary cases) passed on the same build, and ``make base-sums`` wrote
release 1.4.4's checksums, committed in ``eco/``.
CI (``.ci/run`` with an empty ``HOME``, clean clone of commit b51bd11)
passed 11 of 11 steps in 15 minutes 18 seconds.

TopMetal2 spacing
-----------------

The kit's rule TM2.bR asks for 5.0 um between TopMetal2 lines where one is
wider than 5.0 um and they run in parallel for more than 50.0 um. It is a
recommended rule, which sign-off's DRC does not run, and release 1.4.3's top
broke it in three places:

::

    rag_top:drc:rule/TM2.bR: 3 of 'Min. space beside a line wider than 5.0 um, over a run of
    more than 50.0 um, is 5.0 um' at (108.14, 34.37), (677.50, 34.37), (1518.91, 34.37)

The top's TopMetal2 straps are 20 um wide and 10 um apart, VSS and VDD in
turn, placed so that one is centred in each channel between partitions. On
this outline that puts the lowest VSS strap at 36.74 to 56.74 um, and the
pattern's VDD strap below it (6.74 to 26.74 um) was not drawn, because the
grid's offset was taken modulo the full pitch of a VSS and VDD pair. The
grid generator then found no VDD strap in the south margin and put one of
its own in the middle of it, from 12 to 32 um over x = 10.28 to 1888.82 um,
4.74 um from the VSS strap. The south taps cut that strap at x = 206 to 246
and 1109 to 1149 um, which leaves runs of 196, 863 and 740 um, one marker
each. The north margin holds both nets' straps at the pattern's spacing and
had no such strap.

The kit's own deck, run with its recommended rules on (table ``topmetal2``,
deep and flat modes), reports no TM2.bR marker on release 1.4.3's GDS, nor
on two 20 um straps 4.74 um apart over 200 um, so the project now checks the
rule itself (``checks/tm2_space.py``, 4c6b7e5, ``make
check-tm2-space-rag_top`` in ``make checks``). On release 1.4.3's GDS it
gives the three markers above::

    TM2.bR at (108.14, 34.37): 4.74 um over 195.72 um
    TM2.bR at (677.50, 34.37): 4.74 um over 863.00 um
    TM2.bR at (1518.91, 34.37): 4.74 um over 739.82 um
    TM2 SPACE rag_top FAIL: 3 TM2.bR marker(s), the first at (108.14, 34.37)

``make test-tm2-space`` runs it on six small layouts, three of which break
the rule, and on a missing file.

The grid now takes the offset modulo half the pitch and names the net of its
first strap, so the pattern starts at its lowest strap, the VDD strap from
6.74 to 26.74 um (``flow/rag_top/pdn.tcl``, b2fe6de). It reaches 0.82 um
below the rows, which the grid allows. Against release 1.4.3's grid, that
strap is the only TopMetal2 change: it now runs the full width, spine
included, with nine more via stacks to the spine's TopMetal1 straps, and
the VDD taps at x = 677 and 1580 um land on it. The VSS tap at 2032 um now
passes through a gap in it as the other two VSS taps do. On the new layout::

    TM2 SPACE rag_top PASS: no TopMetal2 space under 5.0 um beside a line wider than 5.0 um
    over more than 50.0 um (104 merged shapes, 104 wide parts)

The other recommended rules of the kit's deck concern pads, MIM capacitors
and npn transistors, which neither level draws.

Overflow test at a relock
-------------------------

The partition's buffer takes its overflow test at the first payload word of
each block (link word ``2 + 6j``), while the loop is locked. A one-line fault
that raises the block start flag on every link word (``in_valid |`` in
place of ``in_valid &`` in ``node_unpack``) passed the bench, both mutant
draws and the directed tests. Within a block the margin only falls as the
reader moves on, so the fault changes an outcome in one case alone: the loop
is unlocked at a block's first payload word and locked again within the
block, with the margin at or above zero. The fault then discards the frame
at a later word of the same block, where the RTL writes the block and
overflows at the next block's first word.

``tests/overflow_relock`` (7c43b75) makes that case with ``rd_sync`` pulses
around block starts of a stream read past the upper bound, at read delays
of 1400 and 1333 periods and orders 2 and 3, and checks at the ports that
every ``st_discard`` follows link word 0, 1 or ``2 + 6j`` and that each
frame gives exactly one status pulse. It counts the blocks taken unlocked
and relocked with the margin at zero or above (10 at 1400, 8 at 1333) and
fails below 6. It passes on the RTL, and on a copy with the fault
(``tests/cases/overflow_relock_mutant.patch``) all four runs fail, with
``st_discard`` after words 3 and 4 (1400) and 21 (1333) where words 8 and 26
are due. It runs in ``make test-before-mend``, in CI and in ``make signoff``.

Figures
-------

The partition's layout is release 1.4.3's, byte for byte, and so are its
figures. The top's netlist, placement and clock tree follow from the new
grid's via stacks in the south margin:

=============================== ======================= =======================
Top figure                      1.4.3                   1.4.4
=============================== ======================= =======================
placed cells                    12,895                  12,899
cell area                       227,852 um2             227,907 um2
setup, slow                     +0.217 ns               +0.232 ns
hold, fast                      +0.107 ns               +0.107 ns
flat setup / hold               +0.156 / +0.101 ns      +0.159 / +0.101 ns
core clock insertion, skew      3.43, 0.67 ns           3.42, 0.67 ns
power, block                    77.14 mW                77.14 mW
idle share with the partitions  3.18%                   3.19%
shift IR case                   0.595%                  0.591%
hold buffers                    3.81%                   3.83%
spare reach                     131.8 um                131.8 um
test power, block               52.32 mW                52.32 mW
``BIST_EN``, slow / fast        +5.415 / +0.403 ns      +5.553 / +0.390 ns
TM2.bR markers                  3                       0
=============================== ======================= =======================

Mutants and coverage (same seeds and settings):

========= ===================== ===================== ======================================
Level     Over all modules      Control               Survivors
========= ===================== ===================== ======================================
rag_node  26 of 30, 86.7%       18 of 20, 90%         3, 19, 20, 28; control 96, 99
rag_top   28 of 30, 93.3%       17 of 20, 85%         3, 13; control 95, 96, 103
========= ===================== ===================== ======================================

The survivors are those of release 1.4.3, by number. The block start fault
of ``tests/overflow_relock`` is not one of the draws' mutants. Coverage:
99.6% of lines and 99.0% of branches in the partition, 99.7% and 99.0% in
the top (90% needed). The twelve bench runs took 29.1 s (partition) and
22.7 s (top) in the run of record.

Not run or still open
---------------------

- The TopMetal2 spacing check is the project's own and covers TM2.bR alone;
  sign-off's DRC still runs the kit's deck without its recommended rules.
- ``tests/overflow_relock`` runs a node at 0 ppm with exact timestamps and
  two read delays, the partition alone. The case can only arise at the first
  block that can overflow, so it reaches blocks 0 and 3 only.
- In that test a stream read past the upper bound commits nothing once
  locked, so the fifth and sixth frames after its last commit fail the
  timestamp check and make a new time base, and the stream restarts and
  relocks every seven frames. This follows from the interface's rules, which
  do not state it as an outcome.
- The same test measured the margins against the specification's upper
  bound: a block overflows from a read delay about 3 periods above the
  bound's figure, because the bound takes a block as written when its word
  arrives and the buffer tests it four cycles later. The bound is the safe
  side of that.
- Carried from release 1.4.3: the relock test's reach (two lock fractions,
  two ``LOOP`` settings, one read delay), the short core reset test at
  ``hclk`` rates other than 100 and 25 MHz, a status read whose acknowledge
  synchronizer and reset view split at a core reset within about 1 ns of an
  ``hclk`` edge (reasoned, not simulated), a ``TIME_CMD`` or ``MBIST_CTRL``
  request sent after a core reset arrives but before the register port sees
  it (stated, no case), the output buffer's DONE bit at two edges, the
  relock, learned-rate restart and backward load rules in the bench
  (directed tests only), a rise of ``OUT_DELAY`` by more than 64, SRAM pin
  rules with delays, the kit's density deck, the short register port reset
  runs with delays (``make short-reset-gls``, a listed miss), and the items
  carried from release 1.3.4.
