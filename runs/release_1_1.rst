Release 1.1
===========

Release 1.1 is commit RELEASE_COMMIT, tagged ``v1.1``. It brings revision
1.1, the packed elastic buffer that answers finding S-2, to sign-off. It was
built and signed off from a clean clone beside the locked limits, with an
empty build folder::

    git clone REPOSITORY src && cd src && ln -s EMPTY_FOLDER build
    make signoff && make handoff
    signoff run signoff/rag_node.toml -j 8 --release --out build/signoff/rag_node.release
    signoff run signoff/rag_top.toml -j 8 --release --out build/signoff/rag_top.release
    signoff run signoff/rag_top.extra_drc.toml -j 4 --only drc --out build/signoff/rag_top.extra_drc
    signoff run signoff/rag_node.extra_drc.toml -j 4 --only drc --out build/signoff/rag_node.extra_drc

RESULTS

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
Placed cells, aggregator        99,102                 114,063
Partition setup / hold          +0.644 / +0.046 ns     +0.704 / +0.035 ns
Top setup / hold                +0.197 / +0.076 ns     +0.293 / +0.112 ns
Flat worst setup / hold         +0.118 / +0.011 ns     +0.301 / +0.009 ns
Power at workload               108.7 mW               112.6 mW
Static IR, partition / top      0.063% / 0.201%        0.056% / 0.200%
Shift IR, partition / top       0.253% / 0.784%        0.231% / 0.748%
Mutants, partition              27 of 30, 16 of 20     27 of 30, 18 of 20
Mutants, top                    26 of 30, 15 of 20     26 of 30, 17 of 20
=============================== ====================== ======================

Open
----

Nothing is open: ``signoff/pending`` is empty. The thinnest margin is the
flat hold of ``scan_out[17]`` in func mode at the fast corner, +0.009 ns
from the flat mean arrival (release 1.0: +0.011 ns on the same port).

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
