Sign-off for release 1.0
========================

This record covers the sign-off of both levels after the closure work that
followed the final pass of ``runs/signoff_final.rst``: the bench's new
release timing checks (``runs/rag_top_mutants.rst``), the views and routed
repair at sign-off's RC corners, and the top's hold and reset fixes
(``runs/rag_top_hold.rst``). The RTL is unchanged since commit 18c2097.

Pass on commit 7034bab
----------------------

The layouts were rebuilt by make in the working build folder and signed
off with the project checks in one call::

    make signoff

It took 25 minutes on 8 threads. The partition gave SIGNOFF PASS with 30
checks passed. The top passed 30 checks and failed one::

    FAIL  record       15 of 16 items passed, 0 s
            fail setup_slack_ns: 0.19718, recorded as 0.37546 (within 0.17)
    SIGNOFF FAIL rag_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The recorded figures in ``runs/signoff.csv`` were those of commit 43b9457.
The top's setup slack moved from +0.375 to +0.197 ns with the new partition
views, whose slow corner carries maximum RC and the kit's via resistance,
and its hold slack from +0.006 to +0.076 ns. The timing figures were
recorded again::

    signoff run signoff/rag_top.toml -j 6 --only timing --record --out build/signoff/rag_top.record

Every project check passed: scan flush of both levels, hold share (0.39% and
2.84%), idle power (0.55% and 4.27%), shift IR (0.253% and 0.784%), flat
timing in every mode and corner (worst setup +0.118 ns, worst hold
+0.011 ns), core clock (2.993 ns insertion, 0.548 ns skew), stagger
(7.107 ns slow, 7.643 ns fast), channels (30.0 um) and the four-state reset
check. The group hold check, which joined ``make checks`` afterwards, was
run on the same layouts with ``make check-group-hold-rag_top`` (worst
0.179 ns, capture at the fast corner).

=========================== ======================== ========================
Figure                      rag_node                 rag_top
=========================== ======================== ========================
Verdict                     SIGNOFF PASS             FAIL on record only
Setup slack (slow)          +0.644 ns                +0.197 ns
Hold slack (fast)           +0.046 ns                +0.076 ns
Synthesized cells           19,270                   7,299
Placed cells                22,142                   10,534
Logic cells (sign-off)      18,655                   6,956 (81,576 in all)
Cell area                   334,999 um2              193,021 um2
Utilization                 52.97%                   \-
Power (workload)            22.8 mW                  108.7 mW with partitions
Static IR drop              0.063%                   0.201%
Coverage, lines / branches  100% / 100%              99.8% / 99.8%
Mutants, all / control      27 of 30, 16 of 20       26 of 30, 15 of 20
DRC, LVS, antennas          clean                    clean
=========================== ======================== ========================

Not run in this pass: the kit's extra DRC rules at the top, which
``decks.extra_rules = false`` leaves out at over 10,000 cells, and the
density rules, which the block cannot meet without the chip's fill
(``doc/integration.rst``, Metal fill).

Release run on commit 03b21ad
-----------------------------

The release run repeated the sign-off from a clean clone with an empty build
folder, then ran the release bars of both levels (``runs/release_1_0.rst``).
Both levels gave SIGNOFF PASS in ``make signoff`` and again with
``--release``, every project check passed, and every figure in the table
above came out the same. The top's ``record`` check passed against the
recorded figures.
