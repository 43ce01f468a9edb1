Release 1.2
===========

Release 1.2 is commit edf4a80. It cuts the block's
power at the workload by 20% with register group clock gates (specification, Power),
with every port, latency, throughput, outline and limit of release 1.1
held. Its build inputs are those of commit f7dce51, which was built and
signed off from a clean clone beside the locked limits, with an empty build
folder::

    git clone REPOSITORY src && cd src && ln -s EMPTY_FOLDER build
    make signoff && make handoff
    signoff run signoff/rag_node.toml -j 8 --release --out build/signoff/rag_node.release
    signoff run signoff/rag_top.toml -j 8 --release --out build/signoff/rag_top.release
    signoff run signoff/rag_top.extra_drc.toml -j 4 --only drc --out build/signoff/rag_top.extra_drc
    signoff run signoff/rag_node.extra_drc.toml -j 4 --only drc --out build/signoff/rag_node.extra_drc
    make power-breakdown-rag_node && make power-breakdown-rag_top
    VCD=build/checks/power/rag_top/idle.vcd SCOPE=power_dump_top/bench/dut make power-breakdown-rag_top
    make density-rag_top

Verdicts
--------

``make signoff`` took 29 minutes 11 seconds on its pinned threads (eight for
the partition's layout and sign-off, six for the top's layout) and ended
with ``2 passed, 2 open, 0 failed``: both levels SIGNOFF OPEN, every project
check and the four-state reset check passed. ``make handoff`` then added
7 seconds, since the views were built, and its view and chain read-back
checks passed. Last lines::

    SIGNOFF OPEN rag_node (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN rag_top (not signed off): 29 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults

The release bars (``signoff run --release``), which allow no open item,
took 9 minutes 44 seconds for the partition and 11 minutes 45 seconds for
the top, and failed on the same items alone; every other check passed
again, the record check included (the figures of both levels lie within 2%
of ``runs/signoff.csv``)::

    SIGNOFF FAIL rag_node (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL rag_top (not signed off): 29 passed; failed: mutants, levels; not applicable: frozen, rebuilt, faults

=========================== ============================ ============================
Run                         rag_node                     rag_top
=========================== ============================ ============================
``make signoff``            SIGNOFF OPEN, 29 passed      SIGNOFF OPEN, 29 passed
``signoff run --release``   FAIL: mutants                FAIL: mutants, levels
Extra DRC rules             PASS, no marker              PASS, no marker
=========================== ============================ ============================

The open item at each level is the mutant bar of the draw over all modules:
24 of 30 caught (80%, 85% needed). The control draws passed (partition 19
of 20, top 16 of 20). The top's ``levels`` item is open only because the
partition's report is. The locked bench of release 1.2 may not change, so
both rows stand in ``tb/pending``, and ``runs/rev_1_2_mutants.rst`` gives
every survivor's cause. In this run the partition's control mutant 96 (the
CRC remainder written at word 50) was proved equivalent within the mutant
check's time limit, as release 1.1's control mutant 95 was in some runs
(``runs/mutant_95.rst``); the other survivors are those of that record.

The lock check ran in both levels' runs and passed: the bench, its vectors,
the narrowed outline goals and ``tb/pending`` agree with the locked set.
The power goals (``[[goal]]`` in ``signoff/LEVEL.toml``) passed at both
levels. Every project check passed in the same run: scan flush, hold share,
group hold, idle power, shift IR, flat timing in every mode and corner
(with the ``rd_en`` shares), core clock, stagger, channels and the
four-state reset check.

A local run of ``.ci/run`` from a clean clone of f7dce51 with an empty HOME
passed all eight steps (``8 passed, 0 failed``) in 23 minutes 37 seconds,
with the release bars running beside it.

A second clean clone, of the release commit edf4a80 itself, repeated
``make signoff`` in 27 minutes 56 seconds with ``2 passed, 2 open, 0
failed``, the same verdicts at both levels (29 passed each, only the mutant
bar open) and the same DEF at both levels, byte for byte, as the run of
f7dce51. Beside it, ``.ci/run`` from a clean clone of commit cd73537, which
names the release in the README, passed all eight steps with an empty HOME
in 22 minutes 50 seconds.

The kit's extra DRC rules took 9 minutes 49 seconds in the partition and
10 minutes 32 seconds at the top, side by side, and passed with no marker
(``PASS  drc  3 of 3 items passed`` at both levels). The top's run takes the
partitions as black boxes, and the partition's own run covers them. The
kit's density deck (``make density-rag_top``, 22 minutes) gave the
densities of ``doc/integration.rst``, Metal fill, within 0.4 point of
release 1.1's. The kit's antenna deck, made stricter so that a driver joined
only by a higher metal is not taken for a diode, was run once with KLayout on
the top's merged GDS, partitions included, in 9 minutes, and reported no
antenna violation. Its copy of the deck lives outside the repository.

Against release 1.1
-------------------

Release 1.1's figures are those of ``runs/release_1_1.rst`` and
``runs/power_1_2.rst``. Its slack in each mode and its port-register
arrivals, which that record does not hold, come from release 1.1 built
again from its commit in a clone of its own (``git checkout 2c565fa``,
empty build folder, ``make rag_node rag_top``, then ``signoff run
signoff/LEVEL.toml -j 4 --only slack,clocks``). That build gave the
recorded worst slacks of release 1.1 to the last digit (+0.70441 and
+0.034801 ns in the partition, +0.38836 and +0.10376 ns at the top).

Power at the workload, slow corner, by level:

=============================== ============= ============= ========
Level                           Release 1.1   Release 1.2   Change
=============================== ============= ============= ========
partition (``power_mw``)        23.783 mW     18.877 mW     -20.6%
four partitions                 95.134 mW     75.508 mW     -20.6%
top's own cells                 12.065 mW     8.844 mW      -26.7%
top's output buffer SRAM        5.207 mW      5.210 mW
top's own share                 17.272 mW     14.054 mW     -18.6%
whole block (``power_mw``)      112.406 mW    89.562 mW     -20.3%
=============================== ============= ============= ========

The top's own share is 15.7% of the block (15.4% in release 1.1).

By group (``make power-breakdown-LEVEL``):

=========================== ========= ========= ========= =========
Group                       rag_node  rag_node  rag_top   rag_top
                            1.1, mW   1.2, mW   own 1.1   own 1.2
=========================== ========= ========= ========= =========
clock trunks                                    0.175     0.171
tree buffers and muxes      3.988     2.639     2.890     2.000
clock gates                 0.003     0.008     0.004     0.010
register clock pins         8.322     4.857     5.289     2.945
registers, rest             3.252     3.253     1.834     1.819
combinational logic         3.074     2.970     1.801     1.832
port buffers                0.046     0.047     0.071     0.068
SRAM macros                 5.097     5.102     5.207     5.210
total                       23.783    18.877    17.272    14.054
=========================== ========= ========= ========= =========

By measure, from the units that each gate serves (the gates' own power and
the tree below them included):

================================= =========== =========== ==========
Measure                           Unit        1.1 to 1.2  Saving
================================= =========== =========== ==========
N1 to N3, slot records, marks,    u_buffer    4.421 to    3.48 mW a
frame registers                               0.941 mW    partition
partition tree below the gates    clock       3.991 to    1.36 mW a
                                              2.635 mW    partition
T1 status counters                u_status    1.125 to    1.00 mW
                                              0.128 mW
T2 crossings                      u_cdc       1.002 to    0.94 mW
                                              0.063 mW
T3 commit times                   u_hub_time  1.057 to    0.42 mW
                                  (with       0.642 mW
                                  them)
top's trunks, trees and roots     clock       3.071 to    about
                                              about 2.19  0.88 mW
================================= =========== =========== ==========

The partition's saving is 4.91 mW against 4.5 mW planned (specification,
Power), and the top's own 3.22 mW against 2.7 mW. The interpolator, the
SRAMs and the logic are unchanged, as planned.

Idle, every stream disabled (``make check-idle-LEVEL``; the top's own
figure with its SRAM and trunks from the breakdown of the idle dump):

=================================== ============= =============
Figure                              Release 1.1   Release 1.2
=================================== ============= =============
whole aggregator, standard cells    4.08%         2.96%
partition, standard cells           0.65%         0.63%
top's own standard cells            26% (2.58 of  17.3% (1.365
                                    10.04 mW)     of 7.908 mW)
top's own, breakdown                3.663 mW      1.720 mW
=================================== ============= =============

Timing, worst slack of each level in every mode (sign-off, slow corner for
setup, fast for hold):

========= ======== ============= ============= ============= =============
Level     Mode     Setup 1.1     Setup 1.2     Hold 1.1      Hold 1.2
========= ======== ============= ============= ============= =============
rag_node  func     +0.704 ns     +0.284 ns     +0.035 ns     +0.074 ns
rag_node  shift    +1.499 ns     +1.752 ns     +0.042 ns     +0.081 ns
rag_node  capture  +1.499 ns     +1.752 ns     +0.042 ns     +0.081 ns
rag_top   func     +0.388 ns     +0.173 ns     +0.104 ns     +0.108 ns
rag_top   shift    +1.055 ns     +0.819 ns     +0.110 ns     +0.108 ns
rag_top   capture  +1.055 ns     +0.819 ns     +0.110 ns     +0.108 ns
flat      all      +0.352 ns     +0.119 ns     +0.075 ns     +0.103 ns
========= ======== ============= ============= ============= =============

The partition's worst setup path is a lock slot path in ``u_loop`` that the
gates do not touch, and the top's an ``ahb_hwdata`` input with hold delay
cells on it, whose register is clocked 0.16 ns earlier than the mean
arrival of the port registers, from which its budget counts. Both meet.
Hold is better than in release 1.1 at both levels.

Clocks, hold buffers, IR and size:

========================================== ============== ==============
Figure                                     Release 1.1    Release 1.2
========================================== ============== ==============
core clock insertion, skew (flat, slow)    3.12, 0.53 ns  3.12, 0.61 ns
partition port registers, clk_core func,   1.922, 0.839   1.870, 0.834
slow and fast                              ns             ns
partition port registers, shift_clk,       1.751, 0.766   1.720, 0.770
slow and fast                              ns             ns
top port registers, clk_core func, slow    2.650, 1.039   2.642, 1.057
and fast                                   ns             ns
shift separation, slow and fast            7.12, 7.57 ns  6.99, 7.55 ns
hold buffers, partition and top            0.22%, 3.27%   0.22%, 3.72%
static IR, partition and top               0.056%,        0.061%,
                                           0.201%         0.158%
shift IR check, partition and top          0.231%,        0.262%,
                                           0.762%         0.667%
logic cells, all levels                    94,569         94,508
placed cells, aggregator                   113,652        113,747
cell area, partition and top (um2)         382,483,       381,204,
                                           194,934        197,833
outlines                                   unchanged      unchanged
========================================== ============== ==============

Every partition port-register arrival stays within 0.06 ns of release 1.1's
(review finding R1.2-3). The shift IR check judges the workload case at
both levels, which still draws about 3.1 times the shift power.

What stays open and what was not run
------------------------------------

- The mutant bar of both levels' draws over all modules (``tb/pending``).
- The kit's density rules, which the block cannot meet without the chip's
  fill (``doc/integration.rst``, Metal fill).
- Gate-level simulation with delays; sign-off's gate-level runs have none.
- The failing case of R1.1-8 (a commit between the two fetches of a split
  pair) is stated and not run; R1.1-9's is now proved
  (``runs/slot_reduction.rst``).
- SRAM read qualification (review finding R1.2-12) and operand isolation
  (R1.2-5) were not built.
- No bench run pulses ``hresetn`` for less than 26 ns or releases a reset
  inside the 1 ns windows of the synchronizers.
