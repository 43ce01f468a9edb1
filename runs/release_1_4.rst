Release 1.4
===========

Release 1.4 adds a memory built-in self-test of the nine SRAM macros,
started and read through the register port, and lays both levels out again.
Each partition tests its two banks in parallel with its own controller
(``u_mbist``), and the top tests the output buffer with another; all nine
run March C- with a solid and a row-and-bit checkerboard background, one
access a cycle, in 10,240 accesses. Release 1.3.1's read qualification is
now part of the partition's RTL. Every limit and goal of the specification,
the function at every existing port and register, the workload's stimulus
and its ``FIGURE`` line, the draws' seeds and every mutant setting are those
of release 1.3.4; no check was removed or loosened. Releases 1.3 and 1.3.1
are built from commit b9c5768 (``runs/release_1_4_eco_retirement.rst``).

The run of record is a clean ``make signoff`` of commit e96d332 from a
clean clone with an empty build folder, which took 38 minutes 57 seconds
(2337 s) and ended ``6 passed, 2 open, 0 failed``:

====================== =========================================================
Configuration          Verdict
====================== =========================================================
``rag_node``           ``SIGNOFF OPEN``, 28 passed; open: mutants (25 of 30 over
                       all modules, 26 needed; ``tb/pending``)
``rag_top``            ``SIGNOFF OPEN``, 29 passed; open: levels (the partition's
                       open item)
project checks         every one passed, the new ones included: test power, the
                       ``BIST_EN`` paths, the top's pins against release 1.3
four-state check,      passed
SRAM rule tests
base checksums         release 1.4's recorded, and a changed base refused
gate-level runs        partition slow and fast with two self-tests, top
                       functional slow and fast, shift and capture fast: passed
====================== =========================================================

Every other sign-off item passed at both levels, DRC, LVS and antennas
included, and every figure equals ``runs/signoff.csv`` (``record``, 16 of
16). That clone did not stand beside the locked limits, so its runs marked
``lock`` as not applicable; ``signoff run --only lock`` of the same commit
beside them passed at both levels. ``make handoff`` and ``make test-views``
passed on the same build. Release 1.4 is therefore not signed off in full:
its only open item is the partition's mutant draw. The twelve bench runs
took 33.8 s (partition) and 32.7 s (top) against 40 s. CI (``.ci/run`` with an empty
``HOME``, clean clone of commit 44fbe50, which adds documents, the survivor
trace script and ``tb/pending``'s wording to e96d332) passed 10 of 10 steps
in 15 minutes 13 seconds, the partition's function step with its mutant
item open as listed.

Before and after
----------------

Release 1.3.4's figures are those of releases 1.3 and 1.3.1 (the base and
its metal-only read qualification), from its run of record; release 1.4's
from its run of record (``make signoff`` and ``make checks``).

=============================== ======================= =======================
Figure                          1.3.4 (1.3 / 1.3.1)     1.4
=============================== ======================= =======================
partition die                   1820.16 x 691.74 um     1837.44 x 691.74 um
top die                         2240.16 x 2976.96 um    2257.44 x 2976.96 um
partition synthesized cells     22,587 / 22,724         22,955
top synthesized cells           7,404                   8,153
partition cell area             389,116 um2             399,513 um2
top cell area                   208,208 um2             225,169 um2
partition setup, slow           +0.693 / +0.519 ns      +0.286 ns
partition hold, fast            +0.062 ns               +0.063 ns
top setup, slow                 +0.244 ns               +0.256 ns
top hold, fast                  +0.070 ns               +0.102 ns
flat setup / hold               +0.184 / +0.050 ns      +0.212 / +0.077 ns
core clock insertion, skew      3.17, 0.54 ns           3.26, 0.58 ns
power, partition / block        18.96 / 89.89 mW,       15.42 / 75.87 mW
                                15.36 / 75.51 mW
idle share, partition / top     0.66% / 3.05%           0.81% / 3.13%
shift IR case, partition / top  0.263% / 0.736%         0.596% / 0.557%
hold buffers, partition / top   0.18% / 4.37%           0.23% / 2.94%
spare reach, partition / top    133.8 / 147.2 um        134.2 / 141.9 um
self-test                       none                    10,240 accesses a macro,
                                                        87.2 us, 10.85 / 51.14 mW
=============================== ======================= =======================

Layout
------

The partition's outline was derived again from release 1.4's synthesis, as
the specification's Floorplan section gives it: 363,499 um2 of cells (flops
at their scan size) and 301,300 um2 of banks at 53% give a core 1833.60 um
wide, 17.28 um more than revision 1.1's, and a die of 1837.44 x 691.74 um.
The first derivation, from the self-test RTL before its compare was
pipelined, gave 1840.80 um; the outline was derived once more from the RTL
as it stands.

The top could not keep its outline. With the die held at 2240.16 um the
spine east of the partitions is 17.28 um narrower, and the channel beside
the output buffer, which carries the buffer's signal pins and now its BIST
pins, did not route:

========================================= ============================================================
Top held at 2240.16 um                    Result
========================================= ============================================================
spine 375.52 um (partition 1840.80 um)    global route failed: "320 nets must cross the edge ... 258
                                          tracks across it" at the output buffer (GRT-0116)
spine 382.72 um (partition 1833.60 um)    global route ended after 27 rounds; detailed route found no
                                          access to 14 of the output buffer's pins (DRT-0073)
spine 400 um, die 2257.44 um              global route in 10 rounds, detailed route with no violation
========================================= ============================================================

So the top widens by the partition's widening alone, to 2257.44 x 2976.96
um, with the 400 um spine of revision 1.1 (``flow/rag_top/config.mk``).

Its signal pins keep their places. The link pins of the top follow those of
the partitions, which the pin placer had put in the opposite order, so up
to 50 um from where they were; the partition's link pins are now fixed in
name order 0.84 um apart from 320.46 um, as they stood since revision 1.1
(``PIN_FIXED`` in ``flow/rag_node/config.mk``). The south pins keep their
x places from 1844.16 um (``SOUTH_PIN_START``), and the east pins their y
places on the new edge. ``make check-lef-rag_top`` compares the top's
abstract with release 1.3's pin table (``tests/cases/rag_top_pins_b9c5768.txt``)::

    outline 2240.16 x 2976.96 um -> 2257.44 x 2976.96 um (width +17.28, height +0.00)
    signal pins compared: 306, of them on the east edge: 38
    supply pin VDD: 5 shapes, largest shift along their edge +16.00 um
    supply pin VSS: 5 shapes, largest shift along their edge +16.00 um
    LEF COMPARE PASS: 306 signal pins on the same edges and places, layers equal, outline +17.28 um wider

The north and south supply taps are spread evenly over the die's width, as
the specification's grid asks, so they moved east by up to 16 um.

Timing
------

The comparator was the only new path that missed. At placement the read of
a bank into the first-fail capture needed 8.731 ns of the 8.5106 ns period
(``u_bank0.u_macro/B_CLK`` to ``u_mbist.fail_row[7]``), so the compare was
registered before the capture. At the top the whole-word compare still
missed by 0.134 ns, since the output buffer's read data pins spread along
its 685 um edge, so the first register keeps one mismatch bit a byte and the
bytes are joined a cycle later. That left the top at -0.165 ns: the buffer's
clock arrives 0.37 ns after the controller's and its read data 6.94 ns
after that at the slow corner::

    2.864 ^ u_out_fifo.u_buffer.u_macro/B_CLK
    9.802 ^ u_out_fifo.u_buffer.u_macro/B_DOUT[5]
   10.685 v u_mbist.compare_bytes[0]$_DFF_PN0_/D
   10.520   data required time
   -0.165   slack (VIOLATED)

The top's controller therefore registers the read word first
(``DATA_STAGE``), which adds one cycle to the top's test. The partition
keeps the direct byte compare. In the run of record the partition's thinnest setup path is
that compare, from bank 1's read data into ``u_mbist.compare_bytes[6]``,
+0.286 ns at slow (release 1.3's was +0.693 ns, in the loop), and the
top's is the output buffer's read data into ``u_mbist.word[5]``, +0.256
ns.

The macro's Liberty has no check on ``A_BIST_EN`` and ``B_BIST_EN``, so
``make check-bist-en-LEVEL`` reports each pin's path against the period
(``checks/bist_en.tcl``): at slow the latest arrival before the next edge
at the macro's clock pin, less 0.26 ns, and at fast the earliest arrival
after the launching edge, less 0.05 ns.

========= ======== ========================================= ==========
Level     Corner   Worst pin                                 Margin
========= ======== ========================================= ==========
rag_node  slow     ``u_bank0.u_macro/B_BIST_EN``             +6.671 ns
rag_node  fast     ``u_bank1.u_macro/A_BIST_EN``             +0.370 ns
rag_top   slow     ``u_out_fifo.u_buffer.u_macro/A_BIST_EN`` +6.121 ns
rag_top   fast     ``u_out_fifo.u_buffer.u_macro/B_BIST_EN`` +0.309 ns
========= ======== ========================================= ==========

Each ``BIST_EN`` pin is driven by its controller's ``bist_enable`` flop
through the wrapper's scan-mode gate alone. ``make test-bist-en`` fails the
partition's check with a whole period of uncertainty.

Sign-off's register check
-------------------------

With the self-test in the RTL, sign-off's ``rtl`` check found 83 of 1915
registers of the top whose next states differed from the RTL, all in the
sum's valid pipe and the framer behind it. The valid pipe was an unpacked
array, which the check's reading numbers from the other end, so its stages
were paired with the wrong netlist registers; until then the check had
paired them by their function. The pipe is now a packed vector, and the
check passes. The function is unchanged (``rtl/top/rag_sum.sv``).

Power
-----

The project's checks measure power at the slow corner with the final
parasitics (``make checks``, run of record):

=========================== ============ ============ ===============================
Figure                      rag_node     rag_top      Note
=========================== ============ ============ ===============================
full load, workload         14.08 mW     70.80 mW     with four partitions at the top
self-test                   10.85 mW     51.14 mW     77% and 72% of full load
SRAM macros in the test     4.17 mW      18.76 mW     38% and 37% of the test power
idle share of full load     0.81%        3.13%        limit 15%
IR case judged              full load    full load    the test draws less
drop, VDD / VSS             0.398% /     0.557% /     at 1.25 times full load;
                            0.596%       0.536%       shares 0.625% and 1.375%
=========================== ============ ============ ===============================

Sign-off's own power at the workload is 15.42 mW a partition and 75.87 mW
for the block (goals 21.40 and 101.1 mW); release 1.3.1 drew 15.36 and
75.51 mW. The test draws less than full load at both levels, so the
review's case (R1.4-3) does not arise and the IR case stays the full-load
one. The partition's full-load drop rose from 0.263% (release 1.3) to
0.596% of its 0.625% share: its worst VSS point is where it was, in the
strip west of ``u_bank0``'s halo, with 2.7 times the drop, and its worst
VDD point moved to the clock root on the east edge, 45 um east of the last
VDD strap of the wider core. It passes; the grid was not changed.

Verification
------------

The bench keeps its twelve runs. The self-test cases sit in ``idle``,
``reset_core``, ``reset_hclk`` and ``join`` (``tests/README.rst``); every
other run, the workload's stimulus and its ``FIGURE`` line are unchanged.
Each case's status and row registers are compared with the reference
model's March C- on the faulty array (``model/rag_model.py``), and the
SRAM monitor counts 10,240 test accesses at each of the nine macros in
every test, with no rule broken.

================================ ========================== =============== ====================================
Fault (run)                      Macro, row, bit            MBIST_STATUS    First failing row
================================ ========================== =============== ====================================
none, from reset (``idle``)      all nine                   0x0000001F      none
stuck at 0 (``idle``)            stream 1 bank 0, 300, 5    0x0004001F      300, bank 0 (MBIST_ROW01 0x012C0000)
coupling, row 128 rising sets    stream 2 bank 0, 128, 0    0x0010001F      129, bank 0 (MBIST_ROW23 0x00000081)
row 129 (``idle``)
alias of rows 510 and 511        stream 3 bank 1, 510       0x0080001F      511, bank 1 (MBIST_ROW23 0x03FF0000)
(``idle``)
stuck at 1 in both banks         stream 0 banks 0 and 1,    0x0003001F      5, bank 0 (MBIST_ROW01 0x00000005)
(``idle``)                       5, 17
transition to 1 (``reset_hclk``) output buffer, 77, 31      0x0100001F      77 (MBIST_ROWOB 0x0000004D)
stuck at 1 (partition gate-level bank 1, 421, 29            fail 10         421, bank 1, at slow and fast
run with delays)
================================ ========================== =============== ====================================

Each fault is caught at its macro alone, with the model's first failing
row; the neighbouring-row coupling and alias faults are the review's cases
(R1.4-4). The same faults act on the synthesized and final netlists of
both levels in sign-off's gate-level check, as on the RTL.

The interface's outcomes where requests meet a test each have a case: a
start refused while a stream is enabled and right after ``CTRL`` is
cleared in mid-frame, with that frame completing with its CRC and a later
start accepted (``join``, R1.4-2); a start while a test runs, refused with
the test undisturbed; configuration writes and ``TIME_CMD`` during a test;
a stream enabled during a test, which restarts over the patterns afterwards
with exact samples and counts; core resets early, midway and late in a
test with the monitor's ``BIST_EN`` change rule on (R1.4-5); register port
resets during a test, which finishes; ``MBIST_CTRL`` written during a core
reset, refused with streams enabled and started by itself with them off;
the first access after each reset; and a start that reaches a partition
still draining a frame, which waits. A start written just before a core
reset, where a request still crossing is lost, has no case and no stated
outcome (``tests/README.rst``).

The partition's gate-level run with delays (``make gls-rag_node``) adds
two self-tests at slow and fast: ``mbist_done`` falls 3 and rises 10,246
cycles after ``mbist_start`` is driven, each bank makes 10,240 accesses,
the clean test passes and the injected fault is found, with every timing
check of the models active. A bank 1 read 1.5 ns late at slow fails it
(``make test-gls-late-read``). Two faults of the run's own were found and
mended on the way: the SDF had left the macros' 1 ns read paths from the
BIST clock pins in place, which now share the macro's clock net
(``checks/gls/write_sdf.tcl`` copies each read arc to them), and the
phase's reset fell late in a cycle, where the flop models judge setup on D
while in reset (``checks/gls/README.rst``).

Mutants (same seeds and settings; the draws changed with the new module):

========= ===================== ===================== ======================================
Level     Over all modules      Control               Survivors
========= ===================== ===================== ======================================
rag_node  25 of 30, 83.3%       19 of 20, 95%         3, 19, 20, 28, 33; control 96
          (85% needed), open
rag_top   28 of 30, 93.3%       18 of 20, 90%         3, 14; control 95, 96
========= ===================== ===================== ======================================

Coverage in the same runs: 100% of lines and 99.3% of branches in the
partition, 99.9% and 99.2% in the top (90% needed).

Survivor traces
~~~~~~~~~~~~~~~

Every survivor of the release 1.4 draws was traced with
``tests/mutant_trace/run.sh`` on the mutated netlist of its sign-off run,
with and without the mutant. Because the short runs of the bench take
seconds, each survivor was traced in all eleven of them (``disable``,
``idle``, ``join``, ``lower``, ``ready``, ``reset_core``, ``reset_hclk``,
``skew``, ``upper``, ``workload`` and ``wrap``) and not only in its own
last run, ``faults``. ``faults`` was traced for partition 96 alone,
because its CRC error and cut frames are where a change to the CRC could
show. The mutant runs and the reference runs used the bench that ``run.sh``
built for each mutants folder, with the same arguments and sampler. Every
survivor's run and every reference run ended with ``BENCH PASS``.

For a partition draw the trace sampled 64 signals: the 48 outputs that
``run.sh`` samples (the top's and the four partitions' outputs) and the four
self-test outputs of each partition (``mbist_done``, ``mbist_fail``,
``mbist_fail_row``, ``mbist_fail_bank``). ``run.sh`` does not sample these
four outputs yet. For a top draw the trace sampled the top's 8 outputs.
To check that the comparison sees a change, three caught mutants were traced
in the same runs. Partition 8 (``test_active`` stuck at 0) differs in 17
signals in ``idle`` and ``join`` and in 6 in ``reset_core`` and
``reset_hclk``. Partition 106 differs in 10 signals in ``idle``, and top 4
in 4 signals in ``reset_core``. Each of those runs fails.

======== ==== ================================== ================== ============ ==================================================
Level    No.  Change                             Runs traced        Differing    Why no port shows it
======== ==== ================================== ================== ============ ==================================================
rag_node 3    ``u_loop.read_slot`` never reset   short 11           0 of 64      Every use needs the loop locked, and the locking
                                                 (``reset_core``)                cycle loads it. The locking release is void.
rag_node 19   ``u_buffer.record_valid`` never    short 11           0 of 64      The restart at the stream's enable clears the
              reset                              (``reset_core``)                bits, and a disabled, unlocked stream reads no
                                                                                 record.
rag_node 20   ``u_mbist.compare_bytes`` never    short 11           0 of 64      The controller's clock runs in reset and
              reset                              (``idle``,                      ``word_valid`` is reset, so the first edge in
                                                 ``reset_core``)                 reset loads 0. Only a reset that no edge samples
                                                                                 keeps the old value, which is nonzero only in the
                                                                                 cycle after a failing read. That reset also ends
                                                                                 the test, so the clock stays off until the next
                                                                                 test, whose first edge loads the register again
                                                                                 and whose start clears the results. No run
                                                                                 resets the core in that cycle.
rag_node 28   restart dropped from the mark      short 11           0 of 64      A mark counts only with its slot's valid bit,
              gate's enable                      (``disable``,                   which the restart clears. The commit that sets the
                                                 ``join``)                       bit again sets all eight marks.
rag_node 33   ``test_start`` stuck at 1          short 11           3 of 64 in   Shown at ``u_node1``'s self-test outputs in
                                                 (``idle``)         ``idle``, 0  ``idle``, but at no output of the top (see below).
                                                                    in the
                                                                    others
rag_node 96   ``u_crc.remainder`` also updated   short 11 and       0 of 64      The check at word 50 uses the remainder from
              at word 50 (control)               ``faults``                      before the update, and word 0 of the next frame
                                                                                 starts from all ones.
rag_top  3    ``u_node2.u_buffer.record_frame``  short 11           0 of 8       A number is read only with its slot's valid bit,
              never reset                        (``reset_core``)                and only a commit sets that bit, loading the
                                                                                 number at the same edge.
rag_top  14   ``u_node2.u_reset_sync.stage1``    short 11           0 of 8       The partition's reset ends one edge early. At the
              stuck at 1                         (``reset_core``,                next edge the root gate is closed, and the free
                                                 ``reset_hclk``)                 registers load ``cfg_enable`` and ``mbist_start``,
                                                                                 which the top, still in reset, holds at 0.
rag_top  95   ``u_node0.u_buffer.has_reference`` short 11           0 of 8       The restart at enable clears it before the stream
              never reset (control)              (``reset_core``)                reads it.
rag_top  96   ``u_node1.u_buffer.last_slot``     short 11           0 of 8       It is read only with ``has_reference``, which the
              also loaded by a commit in a       (``disable``,                   same restart or rebase clears.
              restart or rebase cycle (control)  ``join``)
======== ==== ================================== ================== ============ ==================================================

Partition 3, 19, 28 and 96 and top 3, 14, 95 and 96 are the changes that
release 1.3.4 recorded as survivors under other numbers. The reasons in the table
come from that release's traces and from the RTL. The netlist keeps none of
the registers named above, so what each mutant changes inside is taken from
the RTL.

Partition mutant 33 is not a survivor of ``idle`` at the partition's ports.
In ``idle`` the start reaches ``u_node1`` while its stream is still
draining. Without the mutant its controller waits one more cycle, until
``enable_requested``, ``enabled`` and ``busy`` are all low. The mutant starts it
at the same edge as the three idle partitions, so each self-test output of
``u_node1`` changes one clock cycle early:

========================== =========== ============ ==========================================
Signal                     Mutant (ns) Without (ns) Event
========================== =========== ============ ==========================================
``u_node1.mbist_done``     156,318     156,327      falls at the start
``u_node1.mbist_fail``     174,531     174,540      first failing read (fault in ``u_bank0``)
``u_node1.mbist_fail_row`` 174,531     174,540      row 0x12c taken
``u_node1.mbist_done``     243,493     243,501      rises at the end
========================== =========== ============ ==========================================

No output of the top differs. The status waits for all five levels, so
the mutant can move the fall of ``RUNNING`` by one cycle at most, which the
bench's status reads do not resolve (each samples the core at a point known
to a few edges), and the fail bits and rows are the same, so
``MBIST_STATUS`` and the bench's test length (10,281 cycles) are equal in
both runs. The bank writes of the draining frame had already stopped with
the disable's restart, so the SRAM monitor reports no ``BIST_EN`` rule
violation. Only a check of the partition's ``mbist_done`` against its start
edge would catch this mutant, and sign-off's bench may not reach the
partition's ports; the partition's gate-level run checks that timing on an
idle partition (``checks/gls``).

Not run: ``faults`` for every survivor except partition 96, and traces of
internal registers, because the mutated netlists keep no RTL names.


Not run or still open
---------------------

- The partition's mutant draw over all modules catches 25 of 30 against
  the 26 it needs, so ``rag_node`` ends ``SIGNOFF OPEN`` with the item in
  ``tb/pending``, and ``rag_top`` ends open on ``levels``, which repeats it.
  The draw changed with the new module and now holds two self-test
  mutants whose change the top hides (33 and 20 above). Two cases were
  written to catch 33: the self-test runs of ``idle``, ``join``,
  ``reset_core`` and ``reset_hclk``, and a start that meets a partition
  still draining a frame (``idle``), which the mutant passes because the
  disable's restart stops the bank writes first.
- The partition's static drop at 1.25 times full load is 0.596% of its
  0.625% share (0.263% at release 1.3); the grid was not changed.
- The SRAM monitor's pin rules are judged without delays only: with delays,
  its rule that the four clock pins of a macro switch together fires at
  bank 1, whose port A and port B clock pins come from two leaves of the
  tree.
- A ``MBIST_CTRL`` or ``TIME_CMD`` write just before a core reset, where a
  request still crossing is lost, has no stated outcome and no case.
- The bench checks ``RUNNING``'s fall only to a few cycles and cannot reach
  the partitions' ``mbist_done``; the partition's gate-level run checks
  that latency on an idle partition.
- The kit's density deck was not run on the 1.4 layouts (it ran past 15
  minutes); metal fill stays with the chip.
- Carried from release 1.3.4: ``hresetn`` pulses between 6 and 7 ns, the
  short register port reset runs with delays (a listed miss outside
  ``make signoff``), reset releases swept in phase and ``ERROR`` and
  ``TIME_CMD`` in the top's functional run with delays.
