Runs
====

One row per run that decided something. Figures come from the run's own
reports; a dash means the stage was not reached or the figure was not
measured. Each run with a record has an ``.rst`` file of the same name.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record

   * - rag_top_placement
     - never committed (330 um spine; 51aeb8d has 400 um)
     - rag_top
     - global route, 330 um spine
     - +0.29
     - 0
     - -0.48
     - 23,198 edges
     - \-
     - 174,776
     - rag_top_placement.rst
   * - rag_top_route
     - 51aeb8d
     - rag_top
     - GDS, sign-off timing and layout
     - -1.08
     - -3.34
     - -1.39
     - 1,362 tracks
     - 0
     - 190,260
     - rag_top_route.rst
   * - rag_top_closure
     - 9cff381
     - rag_top
     - GDS, sign-off timing, layout, drc and lvs
     - +0.329
     - 0
     - +0.072
     - 1,931 tracks
     - 0
     - 191,292
     - rag_top_closure.rst
   * - rag_node_route, first sign-off
     - never committed (flow on 27d65c6; fixed in 6c2273e)
     - rag_node
     - GDS, sign-off timing and layout
     - -0.241
     - -0.241
     - +0.031
     - 0
     - 0 (router)
     - 334,316
     - rag_node_route.rst
   * - rag_node_route
     - 6c2273e
     - rag_node
     - GDS, views, sign-off timing, layout, drc and lvs
     - +0.648
     - 0
     - +0.050
     - 0
     - 0
     - 333,957
     - rag_node_route.rst
   * - signoff_final, first pass
     - 18c2097
     - rag_node
     - whole sign-off, SIGNOFF PASS; project checks
     - +0.344
     - 0
     - +0.055
     - 0
     - 0
     - 335,470
     - signoff_final.rst
   * - signoff_final, first pass
     - 18c2097
     - rag_top
     - whole sign-off, SIGNOFF OPEN (mutants); flat capture -0.27 ns
     - +0.030
     - 0
     - +0.093
     - 0
     - 0
     - 192,515
     - signoff_final.rst
   * - signoff_final
     - 43b9457
     - rag_node
     - whole sign-off, SIGNOFF PASS; project checks pass
     - +0.644
     - 0
     - +0.046
     - 0
     - 0
     - 334,999
     - signoff_final.rst
   * - signoff_final
     - 43b9457
     - rag_top
     - whole sign-off, SIGNOFF OPEN (mutants); project checks pass
     - +0.375
     - 0
     - +0.006
     - 0
     - 0
     - 195,396
     - signoff_final.rst
   * - rag_top_mutants
     - a40bb6f
     - rag_top
     - design, bench, coverage and mutants only; mutants 26 of 30 and 15 of 20, PASS
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - rag_top_mutants.rst
   * - rag_top_hold
     - 7034bab
     - rag_top
     - GDS at corner RC, flat timing every mode
     - +0.118 (flat)
     - 0
     - +0.011 (flat)
     - 0
     - 0
     - 193,021
     - rag_top_hold.rst
   * - signoff_release, pass before release
     - 7034bab
     - rag_node
     - whole sign-off, SIGNOFF PASS; project checks pass
     - +0.644
     - 0
     - +0.046
     - 0
     - 0
     - 334,999
     - signoff_release.rst
   * - signoff_release, pass before release
     - 7034bab
     - rag_top
     - whole sign-off, FAIL on record alone (recorded again)
     - +0.197
     - 0
     - +0.076
     - 0
     - 0
     - 193,021
     - signoff_release.rst
   * - signoff_release, release run
     - 03b21ad
     - rag_node
     - clean clone, make signoff and --release, SIGNOFF PASS
     - +0.644
     - 0
     - +0.046
     - 0
     - 0
     - 334,999
     - release_1_0.rst
   * - signoff_release, release run
     - 03b21ad
     - rag_top
     - clean clone, make signoff and --release, SIGNOFF PASS
     - +0.197
     - 0
     - +0.076
     - 0
     - 0
     - 193,021
     - release_1_0.rst
   * - rev_1_1_layout, first pass
     - 3ff905b (outline free)
     - rag_node
     - GDS, sign-off timing and layout checks pass
     - +0.707
     - 0
     - +0.035
     - 0
     - 0
     - 382,490
     - rev_1_1_layout.rst
   * - rev_1_1_layout, first pass
     - 3ff905b (outline free)
     - rag_top
     - GDS, sign-off timing fails (framer CRC in func mode)
     - -0.078
     - -0.106
     - +0.066
     - 1,984 tracks over the adjusted capacity
     - 0
     - 192,300
     - rev_1_1_layout.rst
   * - rev_1_1_layout, func repair
     - b43b72a
     - rag_top
     - GDS, sign-off timing and layout checks pass
     - +0.301
     - 0
     - +0.104
     - \-
     - 0
     - 196,120
     - rev_1_1_layout.rst
   * - rev_1_1_layout, east strap
     - 9cd1f7d
     - rag_node
     - whole sign-off with --record, SIGNOFF PASS; project checks pass
     - +0.704
     - 0
     - +0.035
     - 0
     - 0
     - 382,483
     - rev_1_1_layout.rst
   * - rev_1_1_layout, east strap
     - 9cd1f7d
     - rag_top
     - whole sign-off with --record, SIGNOFF PASS
     - +0.284
     - 0
     - +0.100
     - \-
     - 0
     - 194,368
     - rev_1_1_layout.rst
   * - rev_1_1_layout, clean clone
     - 489a30b
     - both
     - make signoff, SIGNOFF PASS at both levels; flat check fails on the rd_en share (4.011 of 3.0 ns)
     - +0.284 (top)
     - 0
     - +0.025 (flat)
     - \-
     - 0
     - 194,368 (top)
     - rev_1_1_layout.rst
   * - rev_1_1_layout, rd_en share
     - cc36db1
     - rag_top
     - whole sign-off with --record, SIGNOFF PASS; project checks pass
     - +0.293
     - 0
     - +0.112
     - \-
     - 0
     - 197,574
     - rev_1_1_layout.rst
   * - rev_1_1_layout, clean clone
     - 3d08971
     - both
     - make signoff, SIGNOFF PASS at both levels; flat check fails on scan_out[17] hold (-0.027 ns, func fast)
     - +0.293 (top)
     - 0
     - -0.027 (flat)
     - \-
     - 0
     - \-
     - rev_1_1_layout.rst
   * - rev_1_1_layout, scan_out hold
     - b8be091
     - rag_top
     - whole sign-off with --record, SIGNOFF PASS; flat check passes
     - +0.388
     - 0
     - +0.104
     - \-
     - 0
     - 194,934
     - rev_1_1_layout.rst
   * - release_1_1
     - 2f4ccfd
     - rag_node
     - clean clone, make signoff and --release, SIGNOFF PASS; project checks pass
     - +0.704
     - 0
     - +0.035
     - 0
     - 0
     - 382,483
     - release_1_1.rst
   * - release_1_1
     - 2f4ccfd
     - rag_top
     - clean clone, make signoff and --release, SIGNOFF PASS; project checks pass
     - +0.388
     - 0
     - +0.104
     - \-
     - 0
     - 194,934
     - release_1_1.rst
   * - rev_1_1_mutants
     - 18eb666
     - both
     - design, bench, coverage and mutants; node 27 and 18 of 20, top 26 and 17 of 20
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - rev_1_1_mutants.rst
   * - slot_reduction
     - 1bbdb64
     - rag_node
     - lock slot proof PASS; FAIL with a reducer sized for 83
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - slot_reduction.rst
   * - power_1_2
     - 2f4ccfd (release 1.1 layout)
     - both
     - power check and breakdown; node 23.783 mW, top own 17.272 mW
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - power_1_2.rst
   * - mutant_95
     - 2c565fa
     - rag_node
     - node control mutant 95 proof against the check's time limit
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutant_95.rst
   * - rev_1_2_layout, gates
     - c1ded2a, b7da19b
     - both
     - GDS and sign-off; core clock skew 1.161 ns, top gatesim, port skew and crossing fail
     - +0.664 node, +0.630 top (flow)
     - 0
     - +0.056 node
     - 0
     - 0
     - 380,416 node
     - rev_1_2_layout.rst
   * - rev_1_2_layout, release RTL
     - aa88739, b81a5d1
     - both
     - GDS and sign-off; OPEN on mutants only, every project check passes
     - +0.284 node, +0.173 top
     - 0
     - +0.074 node, +0.108 top
     - 0
     - 0
     - 381,204 node, 197,833 top
     - rev_1_2_layout.rst
   * - rev_1_2_mutants
     - aa88739
     - both
     - design, bench, coverage and mutants; node 24 and 18 of 20, top 24 and 16 of 20
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - rev_1_2_mutants.rst
   * - release_1_2
     - f7dce51
     - both
     - clean make signoff: OPEN on mutants at both levels; power 18.877 and 89.562 mW
     - +0.284 node, +0.173 top
     - 0
     - +0.074 node, +0.108 top
     - 0
     - 0
     - 381,204 node, 197,833 top
     - release_1_2.rst
   * - release_1_3, first layouts
     - 027b0e7 to 325fd0f
     - both
     - GDS and sign-off; top DRC fails NW.b1 (102) at the link groups' rows
     - +0.693 node, +0.328 top
     - 0
     - +0.062 node, +0.108 top
     - 0
     - 102 top
     - 389,116 node, 207,277 top
     - release_1_3.rst
   * - release_1_3_1, attempt 1
     - 1839768 (ECO file never committed)
     - rag_node
     - ECO stage and sign-off subset; setup fails into bank 0's ``B_MEN``
     - -0.106
     - -0.146
     - +0.062
     - 0
     - 0
     - 389,116
     - release_1_3_1.rst
   * - release_1_3 and release_1_3_1
     - 6955475
     - both
     - clean make signoff of both releases: OPEN on mutants, three project checks failed on spare handling; power 18.955 and 89.888 mW, 15.362 and 75.515 mW
     - +0.693 node, +0.244 top; ECO +0.519, +0.244
     - 0
     - +0.062 node, +0.070 top
     - 0
     - 0
     - 389,116 node, 208,208 top
     - release_1_3.rst, release_1_3_1.rst
   * - release_1_3 and release_1_3_1, run of record
     - aeea65c
     - both
     - clean make signoff of both releases: OPEN on mutants; every project check passed (3 passed, 4 open, 0 failed); layouts byte-equal to 6955475's
     - +0.693 node, +0.244 top; ECO +0.519, +0.244
     - 0
     - +0.062 node, +0.070 top
     - 0
     - 0
     - 389,116 node, 208,208 top
     - release_1_3.rst, release_1_3_1.rst
   * - release_1_3 and release_1_3_1, repeat on a second machine
     - d9b121d
     - both
     - clean make signoff, same verdicts and figures as aeea65c's, bases equal to the recorded sums (3052 s); then the extra DRC rules on the ECO variant's GDS of both levels: no marker
     - +0.693 node, +0.244 top; ECO +0.519, +0.244
     - 0
     - +0.062 node, +0.070 top
     - 0
     - 0
     - 389,116 node, 208,208 top
     - release_1_3.rst, release_1_3_1.rst
   * - resets_1_3_2
     - 2e643fb
     - both
     - lock, design, bench, coverage and mutants with the reset and every-cycle tests; node 24 and 19 of 20, top 25 and 16 of 20
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - resets_1_3_2.rst
   * - test_modes_mutants
     - 83bef5e
     - both
     - design, bench, coverage and mutants with the test mode and stream enable tests; node 25 and 19 of 20, top 26 and 16 of 20
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - test_modes_mutants.rst
   * - release_1_3_2
     - b198afb
     - both
     - clean make signoff of both releases with the release 1.3.2 bench and the gate-level runs with delays (4099 s): bases equal to the recorded sums, every figure as recorded; mutants node 25 (open) and 18 of 20, top 27 and 16 of 20
     - +0.693 node, +0.244 top; ECO +0.519, +0.244
     - 0
     - +0.062 node, +0.070 top
     - 0
     - 0
     - 389,116 node, 208,208 top
     - release_1_3_2.rst
   * - release_1_3_3
     - 1dd67ea
     - both
     - clean make signoff of both releases with the top's functional and capture runs with delays on the flat SDF (4455 s): bases and final DEFs equal to the recorded, every figure as in release 1.3.2; short register port resets of 4 to 40 ns (R1.3-10 to R1.3-12)
     - +0.693 node, +0.244 top; ECO +0.519, +0.244
     - 0
     - +0.062 node, +0.070 top
     - 0
     - 0
     - 389,116 node, 208,208 top
     - release_1_3_3.rst
   * - release_1_3_4
     - b9c5768
     - both
     - clean make signoff with the SRAM pin rule monitor in the bench, the mutant runs and the netlist runs (3760 s): bases and final DEFs equal to the recorded, every figure as recorded; SIGNOFF PASS at all four configurations; mutants node 26 and 19 of 20, top 28 and 16 of 20; 63 same-edge reads at release 1.3, no output reached
     - +0.693 node, +0.244 top; ECO +0.519, +0.244
     - 0
     - +0.062 node, +0.070 top
     - 0
     - 0
     - 389,116 node, 208,208 top
     - release_1_3_4.rst
   * - rag_top held outline, spine 375.52 um
     - c3f0c21; the same with the sum's packed valid pipe, never committed
     - rag_top
     - GDS at c3f0c21; global route failed with the packed pipe (320 nets for 258 tracks beside the output buffer)
     - +0.116 (c3f0c21, flow)
     - 0
     - +0.111
     - 3,514 tracks after 30 rounds (c3f0c21); failed (packed pipe)
     - 0 (c3f0c21)
     - \-
     - release_1_4.rst
   * - rag_top held outline, spine 382.72 um
     - 7aae599 with the die held, never committed
     - rag_top
     - detailed route failed: no access to 14 pins of the output buffer (DRT-0073)
     - \-
     - \-
     - \-
     - 4,479 tracks after 27 rounds
     - \-
     - \-
     - release_1_4.rst
   * - release_1_4
     - e96d332
     - both
     - clean make signoff (2337 s): SIGNOFF OPEN at both levels, rag_node 28 passed (open: mutants, 25 of 30), rag_top 29 passed (open: levels); every project check and gate-level run passed; record 16 of 16 at both levels
     - +0.286 node, +0.256 top
     - 0
     - +0.063 node, +0.102 top
     - 0
     - 0
     - 399,513 node, 225,169 top
     - release_1_4.rst
   * - release_1_4_1, first clean build
     - 4cbab5f
     - both
     - clean make signoff (3079 s): every item passed but record (figures of 1.4) and the partition's mutants (25 of 30, survivor 32 inside the bench's status read bracket); decided the bench's edge-exact self-test checks and the new record
     - +0.500 node, +0.252 top
     - 0
     - +0.052 node, +0.107 top
     - 0
     - 0
     - 404,350 node, 226,466 top
     - release_1_4_1.rst
   * - release_1_4_1
     - 9e6b0bb
     - both
     - clean make signoff (2833 s): SIGNOFF PASS at both levels, rag_node 30 passed, rag_top 31 passed; every project check, directed test and gate-level run passed; mutants 26 of 30 and 27 of 30
     - +0.500 node, +0.252 top
     - 0
     - +0.052 node, +0.107 top
     - 0
     - 0
     - 404,350 node, 226,466 top
     - release_1_4_1.rst
   * - release_1_4_2, first top layout
     - never committed (crossing mend on 0573698)
     - rag_top
     - GDS, sign-off without the partition's run: capacitance 340.8 fF on ``scan_in[12]``'s port buffer (limit 300), lockup latch 17 and ``port_cleared`` not yet listed
     - +0.176
     - 0
     - +0.109
     - 0
     - 0
     - 227,160
     - release_1_4_2.rst
   * - release_1_4_2
     - ff5a39f
     - both
     - clean make signoff (3249 s): SIGNOFF PASS at both levels, rag_node 30 passed, rag_top 31 passed; every project check, directed test and gate-level run passed; mutants 26 of 30 and 28 of 30
     - +0.500 node, +0.292 top
     - 0
     - +0.052 node, +0.099 top
     - 0
     - 0
     - 404,350 node, 226,457 top
     - release_1_4_2.rst
   * - release_1_4_3, first top layout
     - b022590
     - both
     - clean make signoff, stopped in the gate-level runs: SIGNOFF PASS at both levels, spare reach of the top 162.8 um at the antenna cells beside ``u_node3``'s inputs (limit 150)
     - +0.226 node, +0.342 top
     - 0
     - +0.062 node, +0.099 top
     - 0
     - 0
     - 405,758 node, 228,293 top
     - release_1_4_3.rst
   * - release_1_4_3, second top layout
     - d7a8992 (spare step of 09b6ec3)
     - rag_top
     - sign-off PASS, project checks: flat capture setup at slow -1.169 ns into ``u_node3``'s enable register
     - +0.173
     - 0
     - +0.107
     - 0
     - 0
     - 227,816
     - release_1_4_3.rst
   * - release_1_4_3
     - 1bf10b8
     - both
     - clean make signoff (2795 s): SIGNOFF PASS at both levels, rag_node 30 passed, rag_top 31 passed; every project check, directed test and gate-level run passed; mutants 26 of 30 and 28 of 30
     - +0.226 node, +0.217 top
     - 0
     - +0.062 node, +0.107 top
     - 0
     - 0
     - 405,758 node, 227,852 top
     - release_1_4_3.rst
   * - release_1_4_3, TopMetal2 spacing
     - 4c6b7e5 (check) on the GDS of 1bf10b8
     - rag_top
     - project check of the kit's recommended rule TM2.bR: 3 markers at y = 34.37 um, 4.74 um between the south margin's VDD strap and the first VSS strap
     - +0.217
     - 0
     - +0.107
     - 0
     - 3 (TM2.bR, project check)
     - 227,852
     - release_1_4_4.rst
   * - release_1_4_4
     - b51bd11
     - both
     - clean make signoff (2263 s): SIGNOFF PASS at both levels, rag_node 30 passed, rag_top 31 passed; every project check (TopMetal2 spacing included), directed test and gate-level run passed; mutants 26 of 30 and 28 of 30
     - +0.226 node, +0.232 top
     - 0
     - +0.062 node, +0.107 top
     - 0
     - 0
     - 405,758 node, 227,907 top
     - release_1_4_4.rst

Releases 1.3 and 1.3.1 are built from commit b9c5768: a checkout of that
commit and ``make signoff`` rebuild both at both levels. Later commits no
longer carry release 1.3.1's patch, ECO file and variant configurations
(``release_1_4_eco_retirement.rst``).

RTL freeze
----------

Release 1.4.4 keeps the RTL of release 1.4.3, frozen at 21fa2bb. It lays
out the top again with a change to its power grid and adds a directed test
of the buffer's overflow test at a relock (``tests/overflow_relock``),
which fails on a copy with a block start fault put in.

Release 1.4.3 lifted the freeze for one defect of release 1.4.2's partition
(review row R1.4.3-1): after a relock that keeps the learned rate, the reader
could start a word early or late for the third counting release. The first
counting release now starts it at the first word of that release's pair
``f-1`` (21fa2bb). The directed test ``tests/relock_fetch``, committed first
in 9398c94, fails without the mend. The RTL is frozen again at 21fa2bb.

Release 1.4.2 lifted the freeze for two defects of release 1.4.1 found after
its layout (review rows R1.4.2-1 and R1.4.2-2), both in ``rag_cdc``: the
crossings now take no request after a core reset until the register port has
cleared its toggles, and the held status answer has no reset (2211345). Each
has a directed test that fails without its mend (``tests/short_core_reset``,
``tests/core_reset_answer``, committed first in 72b416c). The RTL is frozen
again at 2211345.

Release 1.4.1 lifted the freeze for the four defects of release 1.4 found
after its layout (review rows R1.4.1-1 to R1.4.1-5), each with a directed
test that fails without its mend: the window's validity (14a9c07), the
reset views (c4b11bc), the loop's frame entry, relock and rate fraction
(9063654) and the arbiter's resynchronization on a backward load (c59f3c1).
The RTL is frozen again at c59f3c1, and with the bench of 2bbd0dc the
bench, coverage, both mutant draws, the four-state check and equivalence
pass.

Release 1.4 lifted the freeze for the memory self-test and for release
1.3.1's read qualification, which moved from its patch into ``rtl/``. The
self-test's compare was pipelined twice for timing at placement, and the
sum's valid pipe became a packed vector so that sign-off's register check
pairs its stages by name, with no change of function. The RTL is frozen
again at commit a16df9d, with the bench, coverage, the four-state check and
equivalence passing and the partition's draw over all modules open.

Release 1.3 keeps the RTL of release 1.2 (frozen at aa88739); its synthesis
only keeps three nets by name. Release 1.3.1's change of function is a
patch in ``eco/`` that make applies to a copy, so ``rtl/`` stays release
1.3's and make rebuilds that base from the same checkout.

Release 1.2 lifted the freeze for power-only changes: the register group
gates (commit c1ded2a), their reset term (72a566e) and the root gates' reset
term outside scan mode (aa88739), each naming the line of the power
breakdown or the sign-off finding behind it. The RTL is frozen again at
aa88739 with the locked bench, coverage, the four-state check and
equivalence passing and the mutant bar of both "all" draws open.

Revision 1.1 lifted the freeze for the units of the packed buffer and the
OUT_DELAY width (finding S-2, commit 3ff905b) and froze the RTL again at
commit 4bbc170, once the bench, coverage and both mutant draws passed at
both levels.

The RTL of release 1.0 was frozen from the first pass of ``signoff_final`` (commit 18c2097).
The final pass changed only layout constraints and settings.
The last RTL changes before it came from failing tests and from the second
review's cases. From here on an RTL change needs a reason from a report, a
review or a failing test, named in its commit message, and coverage and
mutants run in CI on every change.
