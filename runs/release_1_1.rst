Release 1.1
===========

Release 1.1 is commit 2c565fa. It brings revision 1.1, the
packed elastic buffer that answers finding S-2, to sign-off. Its build
inputs are those of commit 2f4ccfd, which was built and signed off from a
clean clone beside the locked limits, with an empty build folder::

    git clone REPOSITORY src && cd src && ln -s EMPTY_FOLDER build
    make signoff && make handoff
    signoff run signoff/rag_node.toml -j 8 --release --out build/signoff/rag_node.release
    signoff run signoff/rag_top.toml -j 8 --release --out build/signoff/rag_top.release
    signoff run signoff/rag_top.extra_drc.toml -j 4 --only drc --out build/signoff/rag_top.extra_drc
    signoff run signoff/rag_node.extra_drc.toml -j 4 --only drc --out build/signoff/rag_node.extra_drc

``make signoff`` took 25 minutes 44 seconds on its pinned threads (eight for
the partition, six for the top's layout) and ended with ``4 passed, 0 open,
0 failed``; ``make handoff`` then added 7 seconds, since the views were
built. The release bars of both levels took 15 minutes 55 seconds, and the
extra DRC rules 8 minutes 26 seconds at the top and 8 minutes 12 seconds in
the partition. Their last lines::

    SIGNOFF PASS rag_node: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rag_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  drc          3 of 3 items passed, 504 s     (rag_top, extra rules)
    PASS  drc          3 of 3 items passed, 491 s     (rag_node, extra rules)

=========================== ======================== ========================
Run                         rag_node                 rag_top
=========================== ======================== ========================
``make signoff``            SIGNOFF PASS, 30 passed  SIGNOFF PASS, 31 passed
``signoff run --release``   SIGNOFF PASS, 30 passed  SIGNOFF PASS, 31 passed
Extra DRC rules             PASS, no marker          PASS, no marker
=========================== ======================== ========================

The lock check ran in both levels' runs, since the clone stood beside the
locked limits. Every project check passed in the same run: scan flush, hold
share, group hold, idle power, shift IR, flat timing in every mode and
corner (with the ``rd_en`` shares), core clock, stagger, channels and the
four-state reset check. ``make handoff`` wrote every view of both levels,
and its view and chain read-back checks passed. The top's extra DRC run
takes the partitions as black boxes, and the partition's own run covers
them. The kit's antenna deck, made stricter so that a driver joined only
by a higher metal is not taken for a diode,
was run once with KLayout on the top's merged GDS, partitions included, in
8 minutes, and reported no antenna violation. Its copy of the deck lives
outside the repository.

A second clean clone, of the release commit 2c565fa itself, repeated
``make signoff`` in 23 minutes 9 seconds with ``4 passed, 0 open, 0
failed``, SIGNOFF PASS at both levels (30 and 31 passed), and the same DEF
at both levels, byte for byte, as the run of 2f4ccfd. A local run of
``.ci/run`` from a clean clone of 2c565fa with an empty HOME passed all six
steps in 15 minutes 51 seconds, with the clean sign-off running beside it.

Figures
-------

The figures of the README's table and of ``runs/rev_1_1_layout.rst`` are
those of this run. Against release 1.0:

=============================== ====================== ======================
Figure                          Release 1.0            Release 1.1
=============================== ====================== ======================
Fiber skew covered              873 periods (8.7 us)   1193 periods (11.9 us)
Partition outline (die)         1759.68 x 691.74 um    1820.16 x 691.74 um
Top outline (die)               2179.68 x 2976.96 um   2240.16 x 2976.96 um
Logic cells, all levels         81,576                 94,569
Placed cells, aggregator        99,102                 113,652
Partition setup / hold          +0.644 / +0.046 ns     +0.704 / +0.035 ns
Top setup / hold                +0.197 / +0.076 ns     +0.388 / +0.104 ns
Flat worst setup / hold         +0.118 / +0.011 ns     +0.352 / +0.075 ns
Power at workload               108.7 mW               112.4 mW
Static IR, partition / top      0.063% / 0.201%        0.056% / 0.201%
Shift IR, partition / top       0.253% / 0.784%        0.231% / 0.762%
Mutants, partition              27 of 30, 16 of 20     27 of 30, 19 of 20
Mutants, top                    26 of 30, 15 of 20     26 of 30, 17 of 20
=============================== ====================== ======================

Open
----

Nothing is open: ``signoff/pending`` is empty. The thinnest margin is the
partition's hold at the fast corner, +0.035 ns on the input register of
``cfg_phase_shift[1]``. Frozen outlines: the partition 1820.16 x 691.74 um
(1,259,077 um2) and the top 2240.16 x 2976.96 um (6,668,867 um2).

Not run
-------

- The kit's density rules, which the block cannot meet without the chip's
  fill (``doc/integration.rst``, Metal fill).
- Gate-level simulation with delays; sign-off's gate-level runs have none.
- The bench does not place a commit between two given releases, so the
  remaining difference in pair validity from release 1.0 (finding R1.1-8)
  is stated and not tested, and the failing case of R1.1-9 (a lock 447
  frames from its reference) is not run.
- No bench run pulses ``hresetn`` for less than 26 ns or releases a reset
  inside the 1 ns windows of the synchronizers.
