Release 1.4.1
=============

Release 1.4.1 mends four defects of release 1.4's RTL and lays both levels
out again from it. A pair whose first word was taken before its frame wrote
it counted as valid; the loop stopped correcting past a phase error of 4
pairs or when its frame entries found no record, and its rate stopped short
of a target above it; a ``TIME_CMD`` load that moved hub time back stopped
the output for as long as the move; and a core reset at the end of a status
read could split the register port's state between two branches and write
a register. The locked limits now give ``clk_core`` a longest period of
8.5106 ns at both levels, the 117.5 MHz of the requirements. Every other
limit and goal, the workload's stimulus and its ``FIGURE`` line, the draws'
seeds and every mutant setting are those of release 1.4; no check was
removed or loosened.

The run of record is a clean ``make signoff`` of commit 9e6b0bb from a
clean clone beside the locked limits with an empty build folder, which took
47 minutes 13 seconds (2833 s) and ended ``9 passed, 0 open, 0 failed``:

====================== =========================================================
Configuration          Verdict
====================== =========================================================
``rag_node``           ``SIGNOFF PASS``, 30 passed (frozen, rebuilt, levels and
                       faults not applicable)
``rag_top``            ``SIGNOFF PASS``, 31 passed (frozen, rebuilt and faults
                       not applicable)
project checks         every one passed
base checksums         release 1.4.1's recorded (``eco/``), and a changed base
                       refused
read qualification,    passed
directed tests
four-state check,      passed
SRAM rule tests
gate-level runs        partition slow and fast with two self-tests, top
                       functional slow and fast, shift and capture fast: passed
====================== =========================================================

Every sign-off item passed at both levels, ``lock`` (the clone stood beside
the locked limits), DRC, LVS, antennas, timing in every mode and corner,
crossings, ``rtl`` and ``equiv``, ``record`` (16 of 16 against
``runs/signoff.csv``) and the partition's draw of mutants included, so
release 1.4.1 is signed off in full. The final DEFs are byte-equal to those
of a clean build of commit 4cbab5f, which differs from 9e6b0bb in the bench,
the records and documents only. ``make handoff`` and ``make test-views``
passed on the same build. CI (``.ci/run`` with an empty ``HOME``, clean
clone of commit 45f4004, which adds documents and test notes to 9e6b0bb) passed 11
of 11 steps in 18 minutes 5 seconds.

Mends
-----

Each mend has a directed test that fails on the RTL before it and passes
after it. ``tests/before_mend/run.sh`` (``make test-before-mend``, in CI and
in ``make signoff``) runs each on the checkout and on a copy with the mend
taken out by its patch in ``tests/cases``; every test's README gives its
stimulus, bounds and figures.

=================== ========================================= ================================== ============================
Test                Stimulus                                  Before the mend                    After
=================== ========================================= ================================== ============================
``stale_pair``      partition, reader taking words before     40 stale samples in 100 frames     none, 6,390 samples checked
                    they are written, orders 2 and 3
``loop_tracking``   partition, +-3,800 ppm, six LOOP settings largest 17.5 to 152 pairs, growing within 4.13 pairs, 0.27 pair
                    with shifts of 5 to 7, 1200 frames        at -3,800 ppm                      over the last 100 frames
``loop_rejoin``     top: a stream locked while late that      14.0, 3.6 and 10.0 pairs off       0.55, 0.36 and 0.30 pair
                    joins, a late spell, a stream at the      while joined
                    lower edge
``time_load_back``  top, hub time moved back 1,205, 2,000     output stopped 1,369, 2,304 and    at most 5 cycles, one resync
                    and 60,000 periods                        70,452 cycles                      a load
``core_reset_read`` top, a core reset at 380 phases of a      15 phases wrote a register and     none
                    waiting status read, split modelled       sent its request
                    within 0.5 ns
=================== ========================================= ================================== ============================

**Window.** ``node_farrow`` counted the oldest kept word's validity only at
window offset 3, although offsets 1 and 2 also take its upper bits into pair
``f - 1``. It now counts at every offset that reads it, so a pair is valid
only when every word holding its bits was valid when taken.

**Loop.** An entry into a frame that is not yet resolved waits for its
record, and the first counting release of the same frame that finds it
measures; the buffer gives the loop its resolved frame number. The loop
unlocks itself on a measured error of 4 pairs or more, or when it enters the
next frame while still waiting for an unresolved one, and locks again at the
next release with the rate it has learned; the releases concerned give zero
samples, and a joined stream stops holding and is dropped while it relocks.
``tests/loop_tracking`` then found a second fault in the loop: the rate
update, shifted right with floor and kept with no fraction, stopped up to
``2^rate_shift - 1`` short of a target above it (125 against 249 at a shift
of 7), which left a standing phase error of up to 15 pairs at -3,800 ppm.
The rate now carries 7 fraction bits and the step takes it rounded (review
row R1.4.1-3). The model follows the new rate and raises where a run would
relock, which it does not follow, and the workload, skew and wrap vectors
were made again; no bench run relocks.

**Arbiter.** A lag below -64 periods resynchronizes like one above 64: the
frame in progress is completed with samples of no stream, ``rd_time`` is
reloaded and ``RESYNCS`` counts. A rise of ``OUT_DELAY`` by more than 64 now
resynchronizes too, which follows from the RTL and was not run.

**Reset views.** ``rag_reset_view`` clears only its first flop at once, so a
reset pulse of any length is still seen, and passes the reset's arrival and
release through two more flops without reset, so every register behind the
view takes both at one edge. A first form that took the other domain's
reset as plain data through two flops could miss a core reset whose
synchronized low lasts less than an ``hclk`` period, and was replaced before
the run of record. The port now sees a core reset one or two ``hclk``
edges after it arrives and its end one edge later than before, so a status
read ends with ERROR in the first two ``hclk`` cycles after a core reset and
the links open at the eighth or ninth ``clk_core`` edge after ``C``. The
model's release timing, the bench's reads (now in the second and third
cycle) and the ``reset_core`` vectors follow. The same form replaced the
register port reset's view on ``clk_core``, whose asynchronous fall could
mix the core's configuration for a cycle (review row R1.3-12). The crossing
entry of both views in ``signoff/rag_top.common.toml`` now states what it
waives.

Bench
-----

With the new RTL the partition's draw over all modules still caught 25 of
30 in the first runs. Survivor 32, ``test_start`` tied to 1 in
``rag_node``, starts a partition whose link pipeline is still draining up to
three edges early, and in ``idle`` that moves RUNNING and the partition's
DONE bit one cycle earlier. A trace showed it (``tests/mutant_trace``, with
the status register sampled)::

    RTL      243510 ns status 0000011d   243518 ns 0004011f   243527 ns RUNNING 0
    mutant   243510 ns status 0004011f   243518 ns RUNNING 0

The bench placed RUNNING's fall only to within its status reads, so the
generator now plans each start's write and one status read at each
boundary from the known clock edges, and the bench checks RUNNING and the
DONE bits to the edge (``tests/README.rst``, Self-test timing). The interface
states the edges that the bench measures: RUNNING rises at ``A + 1`` and
falls at ``A + 10,250`` (``A + 10,251`` with a draining partition), the
output buffer's DONE bit is set at ``A + 10,247``. With it the draw catches
26 of 30 and ``tb/pending`` has no row.

Layout
------

Both outlines, the pins and the floorplan are release 1.4's. The partition
synthesizes to 23,596 cells (22,955 at 1.4) and places 27,220; the top to
8,193 and 12,774. At the first top layout the router took one scan input's
net around the partitions on TopMetal1, and its ``buf_1`` drove 314.5 fF
against its 300 fF limit, so the top's repair keeps 15% of each capacitance
limit in hand (``CAP_MARGIN`` in ``flow/rag_top/config.mk``). The top's
abstract still matches release 1.3's pin table (306 signal pins, ``make
check-lef-rag_top``).

=============================== ======================= =======================
Figure                          1.4                     1.4.1
=============================== ======================= =======================
partition synthesized cells     22,955                  23,596
top synthesized cells           8,153                   8,193
partition cell area             399,513 um2             404,350 um2
top cell area                   225,169 um2             226,466 um2
partition setup, slow           +0.286 ns               +0.500 ns
partition hold, fast            +0.063 ns               +0.052 ns
top setup, slow                 +0.256 ns               +0.252 ns
top hold, fast                  +0.102 ns               +0.107 ns
flat setup / hold               +0.212 / +0.077 ns      +0.141 / +0.096 ns
core clock insertion, skew      3.26, 0.58 ns           3.47, 0.68 ns
power, partition / block        15.42 / 75.87 mW        15.49 / 76.18 mW
idle share, partition / top     0.81% / 3.13%           0.96% / 3.29%
shift IR case, partition / top  0.596% / 0.557%         0.539% / 0.588%
hold buffers, partition / top   0.23% / 2.94%           0.21% / 3.60%
spare reach, partition / top    134.2 / 141.9 um        128.0 / 134.2 um
test power, partition / block   10.85 / 51.14 mW        10.89 / 51.32 mW
``BIST_EN``, slow / fast        +6.671 / +0.370 ns,     +6.637 / +0.373 ns,
                                +6.121 / +0.309 ns      +5.479 / +0.354 ns
=============================== ======================= =======================

Mutants (same seeds and settings; the draws moved with the new RTL):

========= ===================== ===================== ======================================
Level     Over all modules      Control               Survivors
========= ===================== ===================== ======================================
rag_node  26 of 30, 86.7%       18 of 20, 90%         3, 19, 20, 28; control 96, 99
rag_top   27 of 30, 90.0%       17 of 20, 85%         3, 13, 24; control 95, 96, 103
========= ===================== ===================== ======================================

Partition control survivor 99 (``phase_error[31:18] == 0`` stuck at 1, so a
large negative error no longer unlocks the loop) and top control survivor
103 (the rate kept at a relock after a restart) act only where a loop
relocks or a stream restarts with a learned rate, which no bench run does;
``tests/loop_tracking`` fails in ten of its twelve cases with 99 applied to
a copy of the RTL, but is not part of sign-off's mutant runs. Coverage in the same runs: 99.6% of lines and 99.0% of branches in
the partition, 99.7% and 99.0% in the top (90% needed). The twelve bench
runs took 40.8 s (partition) and 39.0 s (top) in the run of record, where
sign-off runs its checks side by side, and sign-off prints this as a note.
Alone on the idle machine (``--only design,bench`` of the partition's
configuration at commit b6ba563) they took 31.8 s against 40 s.

Not run or still open
---------------------

- The output buffer's DONE bit is checked as 0 up to ``A + 10,246`` and as
  1 from ``A + 10,249``, not at the two edges between.
- No bench run relocks a loop, restarts a stream with a learned rate or
  moves hub time back: those rules are run only by the directed tests, on
  the RTL. A rise of ``OUT_DELAY`` by more than 64, which now
  resynchronizes, was not run.
- A ``TIME_CMD`` or ``MBIST_CTRL`` request crossing when the core enters
  reset is lost, as the interface now states; no run places one there.
- The SRAM monitor's pin rules are judged without delays only (carried from
  release 1.4).
- The kit's density deck was not run on the 1.4.1 layouts; metal fill stays
  with the chip.
- The short register port reset runs on the netlist and with delays (``make
  short-reset-netlist`` and ``-gls``) were not repeated on the 1.4.1
  netlists; the runs with delays stay a listed miss outside ``make
  signoff``.
- Carried from release 1.3.4: ``hresetn`` pulses between 6 and 7 ns, reset
  releases swept in phase, and ``ERROR`` and ``TIME_CMD`` in the top's
  functional run with delays.
