Release 1.4.3
=============

Release 1.4.3 mends one defect of release 1.4.2's partition RTL, the start
of the reader after a lock (review row R1.4.3-1), and lays both levels out
again on release 1.4's outlines, pins and floorplans. Every limit and goal,
the workload's stimulus and its ``FIGURE`` line, the draws' seeds and every
mutant setting are those of release 1.4.2, and no check was removed or
loosened.

The run of record is a clean ``make signoff`` of commit 1bf10b8 from a clean
clone beside the locked limits with an empty build folder, which took
46 minutes 35 seconds (2795 s) and ended ``9 passed, 0 open, 0 failed``:

====================== =========================================================
Configuration          Verdict
====================== =========================================================
``rag_node``           ``SIGNOFF PASS``, 30 passed (frozen, rebuilt, levels and
                       faults not applicable)
``rag_top``            ``SIGNOFF PASS``, 31 passed (frozen, rebuilt and faults
                       not applicable)
project checks         every one passed
base checksums         release 1.4.3's, recorded in the run, and a changed base
                       refused
read qualification,    passed, the eight directed tests each failing without
directed tests         its mend
four-state check,      passed
SRAM rule tests
gate-level runs        partition slow and fast with two self-tests, top
                       functional slow and fast, shift and capture fast: passed
====================== =========================================================

Every sign-off item passed at both levels, ``lock``, DRC, LVS, antennas,
timing in every mode and corner, crossings, ``rtl`` and ``equiv``,
``record`` (16 of 16 against ``runs/signoff.csv``, whose rows were written
with ``--record`` on the same layouts) and both draws of mutants included,
so release 1.4.3 is signed off in full. The final DEFs of both levels are
byte-equal to those of the build in which the record was written.
``make handoff`` (with its chain read-back, 20 chains, 13,057 flops and one
lockup latch), ``make test-views`` and ``make short-reset-netlist`` (the
RTL's outcome in all 16,032 cases) passed on the same build, and ``make
base-sums`` wrote release 1.4.3's checksums, committed in ``eco/``.
CI (``.ci/run`` with an empty ``HOME``, clean clone of commit 1bf10b8)
passed 11 of 11 steps in 19 minutes 43 seconds.

Mend
----

After a lock the loop gives two void releases and then counting releases,
of which the first two give zero samples. The first counting release took
no word and set the reader before the first word of its own pair ``f+1``,
and each later release takes the words up to the last word of its pair
``f+2``, two at most. That holds the four pairs ``f-1`` to ``f+2`` of the
third counting release only when the two advances in between add up to two
pairs, which is always so after a lock with ``q = 0``. A lock after the loop
has unlocked itself keeps ``q``, and the first two advances after such a
lock are 0x10000, so the lock's fraction is still there when the counting
releases advance by ``step``:

- With ``q > 0`` and a fraction within ``2 (step - 0x10000)`` of 1.0, the
  two advances add up to three pairs. Pairs ``f+1`` to ``f+5`` of the first
  counting release span five words when pair ``f+1`` starts at bit 16 or 24
  of its word, and two releases take four, so the reader fell a word behind.
  The assertion ``reader_level`` fired, and with it taken out the sample
  was formed from the wrong bits.
- With ``q < 0`` and a fraction near 0, they add up to one pair. The first
  word of pair ``f-1`` of the third counting release then lay before the
  start unless that pair starts at bit 0, and it was never taken, so the
  sample was zero although every frame had committed.
- Where the first advance crossed two pairs into the next frame, the second
  counting release took the last word of the frame before ``p``, which the
  assertion ``taken_words_near`` refused.

The first counting release now starts the reader before the first word of
pair ``f-1`` of the third, which it works out from its own position: the
next two advances are both ``step``, so that pair is ``f + 1 + k`` with
``k`` the carry of ``p[15:0] + 2 (step - 0x10000)``. The four pairs lie in
at most four words, the second counting release takes the first two, and
the third counting release is level for every ``q``. A word of frame
``F-1`` that the second counting release takes (``q < 0``, ``p`` just into
frame ``F``) is qualified by the record of slot ``r - 1``. The number of
zero samples after a lock is unchanged. A new assertion, ``reader_start``,
checks at the second counting release that the reader stands before the
first word of pair ``f-1`` of the position that release advances to.

=================== ============================================== ============================ ==========
Test                Stimulus                                       Before the mend              After
=================== ============================================== ============================ ==========
``relock_fetch``    partition, a node 3,800 ppm fast or slow,      11 of 14 runs fail:          none of 14
                    ``LOOP`` 0x57, ten frames moved 130 to 210     ``reader_level`` and a wrong
                    units to force an unlock, relocks at           sample (3 runs at order 3,
                    fractions 0xFF00 and 0x0100 over all four      2 at order 2), a wrongly
                    word alignments; a natural relock at ``LOOP``  zero sample (4),
                    0x77; orders 3 and 2                           ``taken_words_near`` (2)
=================== ============================================== ============================ ==========

The test was committed (9398c94) before the mend (21fa2bb) and runs in
``make test-before-mend`` with a patch that takes the mend out
(``tests/cases/relock_fetch_before.patch``). Before the mend, ``fast_150``
and ``slow_130`` pass, since their relocks need no word outside the old
start. The other seven directed tests, the lock slot proof and the bench
pass unchanged.

Layout
------

The outlines, pins and floorplans are release 1.4's, and the top's abstract
still matches release 1.3's pin table (306 signal pins, ``make
check-lef-rag_top``). The partition's new netlist met timing at its first
layout. The top's first layout on it passed sign-off but failed the
project's spare reach check, in a clean ``make signoff`` of commit b022590
that was stopped in its gate-level runs, and the second, with the spare step
mended, failed the flat timing check in capture mode:

::

    SPARE REACH rag_top FAIL: 17 of 12268 cells beyond 150 um, largest reach 162.8 um at antenna_guard_717
    FLAT TIMING rag_top capture slow FAIL: setup -1.169 ns, hold 0.317 ns

**Spare reach.** The spare step places its groups before the clock tree, at
the cells then placed. The antenna cells beside each partition input come
before global routing, and hold buffers after the tree. Beside ``u_node3``'s
inputs no cell stood when the groups were placed, and 13 diodes and 4 hold
buffers ended up 155 to 163 um from the nearest whole group (the output
buffer SRAM's). Earlier layouts had a lattice group there for other cells.
The spare step now also reaches the places beside every partition input, at
the antenna cells' clearance from the partition's edge
(``flow/common/spares.tcl``, 09b6ec3): 40 groups, largest reach 131.8 um.
The partition's layout is unchanged by it.

**Flat capture timing.** In capture mode the core reset runs from its pin to
each partition's enable register, and the top's repair times it against the
partition's view only. The ECO step therefore raises every weak buffer of
that run to ``buf_8`` and keeps the nets to the partitions from the hold
repair. On this layout the repair had built the 2.1 mm run to ``u_node3``
with an inverter pair, where the walk stopped, leaving an ``inv_1`` and a
``buf_2`` behind it (0.74 ns slew), and the hold repair had resized the port
buffer, which drives a kept net, to a ``dlygate4sd3_1`` (0.71 ns), since a
net's ``dont_touch`` does not stop the resizing of its driver::

    rst_core_n (in)                                        6.026
    input448/X (sg13g2_dlygate4sd3_1)          0.705       6.731
    _1344_/Y (sg13g2_inv_1)                    0.585       7.637
    load_slew3114/X (sg13g2_buf_2)             0.784       8.422
    u_node3/enable_requested$_DFF_PN0_/RESET_B             9.459
    slack                                                 -1.169

The walk now goes through inverters too (``inv_1`` and ``inv_2`` become
``inv_8``), and the capture pass keeps the drivers of those nets as well as
the nets (``flow/rag_top/eco.tcl``, 1961268). The path now has +0.452 ns.

The partition's new logic is the start position of the first counting
release (an 18-bit sum and a three-way choice) and the slot record of the
word before the frame. Its thinnest setup path is now the loop's read slot
into the buffer's record valid bits (``u_loop.read_slot[4]`` to
``u_buffer.record_valid[13]``), which the partition's placement moved. The mend adds
no flop: the partition's four chains hold 696, 697, 696 and 697 flops, and
the top's chains 16 to 19 hold 478, 478, 478 and 479, with the lockup latch
of chain 16 after bit 290.

=============================== ======================= =======================
Partition figure                1.4.2                   1.4.3
=============================== ======================= =======================
synthesized cells               23,596                  23,268
placed cells                    27,220                  27,289
cell area                       404,350 um2             405,758 um2
setup, slow                     +0.500 ns               +0.226 ns
hold, fast                      +0.052 ns               +0.062 ns
power                           15.49 mW                15.75 mW
idle share                      0.96%                   0.80%
shift IR case                   0.539%                  0.381%
hold buffers                    0.21%                   0.22%
spare reach                     128.0 um                136.3 um
test power                      10.89 mW                11.12 mW
``BIST_EN``, slow / fast        +6.637 / +0.373 ns      +6.283 / +0.376 ns
=============================== ======================= =======================

=============================== ======================= =======================
Top figure                      1.4.2                   1.4.3
=============================== ======================= =======================
synthesized cells               8,161                   8,161
placed cells                    12,851                  12,895
cell area                       226,457 um2             227,852 um2
setup, slow                     +0.292 ns               +0.217 ns
hold, fast                      +0.099 ns               +0.107 ns
flat setup / hold               +0.137 / +0.096 ns      +0.156 / +0.101 ns
core clock insertion, skew      3.46, 0.67 ns           3.43, 0.67 ns
power, block                    76.16 mW                77.14 mW
idle share with the partitions  3.41%                   3.18%
shift IR case                   0.583%                  0.595%
hold buffers                    3.75%                   3.81%
spare reach                     133.8 um                131.8 um
test power, block               51.32 mW                52.32 mW
``BIST_EN``, slow / fast        +5.654 / +0.300 ns      +5.415 / +0.403 ns
=============================== ======================= =======================

Mutants and coverage (same seeds and settings):

========= ===================== ===================== ======================================
Level     Over all modules      Control               Survivors
========= ===================== ===================== ======================================
rag_node  26 of 30, 86.7%       18 of 20, 90%         3, 19, 20, 28; control 96, 99
rag_top   28 of 30, 93.3%       17 of 20, 85%         3, 13; control 95, 96, 103
========= ===================== ===================== ======================================

The survivors are those of release 1.4.2, by number and site. In the
partition's control draw sign-off set aside mutants 94, 98 and 107 by its
rule and drew others in their place. Coverage: 99.6% of lines and 99.0% of branches in the partition,
99.7% and 99.0% in the top (90% needed). The twelve bench runs took 30.4 s
(partition) and 31.4 s (top) in the run of record, with sign-off's checks
side by side.

Not run or still open
---------------------

- ``tests/relock_fetch`` runs lock fractions 0xFF00 and 0x0100, ``LOOP``
  0x57 and 0x77 and a read delay of 400 periods, the partition alone, and
  its relocks come from move sizes chosen on this RTL. A release two cycles
  before ``st_locked`` falls may be zero or exact in its check, since the
  harness cannot tell from the ports whether it measured the unlock. The
  bench's model has no word alignment, so only this test runs the case.
- Carried from release 1.4.2: the short core reset test at ``hclk`` rates
  other than 100 and 25 MHz, a status read whose acknowledge synchronizer
  and reset view split at a core reset within about 1 ns of an ``hclk``
  edge (reasoned, not simulated), a ``TIME_CMD`` or ``MBIST_CTRL`` request
  sent after a core reset arrives but before the register port sees it
  (stated, no case), the output buffer's DONE bit at two edges, the relock,
  learned-rate restart and backward load rules in the bench (directed tests
  only), a rise of ``OUT_DELAY`` by more than 64, SRAM pin rules with delays,
  the kit's density deck, the short register port reset runs with delays
  (``make short-reset-gls``, a listed miss), and the items carried from
  release 1.3.4.
