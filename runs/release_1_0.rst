Release 1.0
===========

Release 1.0 is commit 03b21ad. It was built and signed off
from a clean clone with an empty build folder::

    git clone REPOSITORY src && cd src && ln -s EMPTY_FOLDER build
    make signoff && make handoff
    signoff run signoff/rag_node.toml -j 8 --release
    signoff run signoff/rag_top.toml -j 8 --release

``make signoff`` and ``make handoff`` together took 22 minutes 39 seconds on
8 threads and ended with ``4 passed, 0 open, 0 failed``. The release bars
of both levels took 13 minutes 38 seconds. Their last lines::

    SIGNOFF PASS rag_node: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS rag_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Signed off
----------

=========================== ======================== ========================
Run                         rag_node                 rag_top
=========================== ======================== ========================
``make signoff``            SIGNOFF PASS, 29 passed  SIGNOFF PASS, 30 passed
``signoff run --release``   SIGNOFF PASS, 29 passed  SIGNOFF PASS, 30 passed
=========================== ======================== ========================

Every project check passed in the same run: scan flush, hold share, group
hold, idle power, shift IR, flat timing in every mode and corner, core
clock, stagger, channels and the four-state reset check. ``make handoff``
wrote every view of both levels, and its view and chain read-back checks
passed. The figures equal those of the pass before release on commit
7034bab, listed in ``runs/signoff_release.rst`` and in the README.

Open
----

- ``fiber_skew`` (``signoff/pending``): 873 periods (8.7 us) of fiber skew
  covered, against about 10 us in the requirements.

Not run
-------

- The lock check reads the locked limits from a folder beside the
  checkout, which the clone in the cache folder does not have, so both runs
  list it as not applicable. ``signoff lock`` in the working checkout at
  the same commit gave ``LOCK PASS``, and CI runs it on every landing.
- The kit's extra DRC rules at the top (``decks.extra_rules = false`` above
  10,000 cells) and the density rules, which the block cannot meet without
  the chip's fill (``doc/integration.rst``, Metal fill).
- The stricter antenna deck of the kit was not run on the merged GDS.
- Gate-level simulation with delays; sign-off's gate-level runs have none.
