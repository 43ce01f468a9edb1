Sign-off of both levels at RTL freeze
=====================================

This record covers the whole sign-off of both levels, in every mode at the
slow, typical and fast corners, and the project checks, on three commits in
turn. The first pass (commit 18c2097) found one flat timing miss and the
partition above its utilization target. Both were fixed in the layout
constraints and settings, with the RTL unchanged, and the final pass ran on
commit 43b9457::

    make rag_node rag_top handoff
    signoff run signoff/rag_node.toml -j 8 --record
    signoff run signoff/rag_top.toml -j 8 --record
    make checks
    tests/xcheck/run.sh

The partition's run must finish before the top's starts. An attempt that ran
the two side by side failed the top's lvs and levels checks, because the
partition's run had emptied ``build/signoff/rag_node`` under them.

First pass
----------

The partition gave SIGNOFF PASS once the crossings check had its last entry.
That check found 19 busy flags on ``shift_clk`` feeding the ``clk_core`` root
gate's enable in capture::

    fail unlisted/capture: 26 crossings with no [[crossing]] entry: enabled (shift_clk)
      to u_root_gate.u_icg.GATE (clk_core), smp_valid (shift_clk) to u_root_gate.u_icg.GATE ...

The gate's output reaches only the functional input of the shift mux, which
``scan_mode`` disables, so they are listed with that reason in
``signoff/rag_node.toml``, as the top's root gates already were. The top gave
SIGNOFF OPEN with the mutant check as its one open item.

Among the project checks, flat timing failed in capture at slow on the core
reset into the partitions' ``enable_requested`` registers, which run on
``clk_core``::

    Startpoint: rst_core_n (input port clocked by shift_clk_top)
    Endpoint: u_node3/enable_requested$_DFF_PN0_ (recovery check against rising-edge clock clk_core)
                            2.000    5.318 ^ input external delay
         2    0.252    0.797    0.679    6.336 ^ rebuffer2452/Y (sg13g2_inv_2)
         3    0.015    0.090    0.479    6.815 ^ u_node3/input297/X (sg13g2_buf_2)
                                         8.565   data arrival time
                               8.500    8.500   max_delay
                                        -0.270   slack (VIOLATED)

The 8.5 ns bound of the test-mode crossings starts at the top group's mean
clock arrival (3.3 ns) plus the tester's 2.0 ns, and the top took up to
1.5 ns to the partition pin. The partition's flow constraints gave the path
2.8 ns from the pin, and the flow met that with the flop at the end of the
reset buffer tree, 1.75 ns from the pin. The partition's view leaves the
check out, so neither level's own repair saw it.

An ECO on the routed top that brought the buffers and inverters on the
reset's way to the 8x drive resized two cells, and the hold repair then put
a delay cell on the same net. The worst slack moved only to -0.17 ns at
``u_node0``, and the ECO was dropped. Commit e21b7da gives the path 1.2 ns
from the pin in the partition's flow constraints instead, which takes the
flop off the end of the reset tree: flat capture at slow then met by
+0.99 ns.

The partition measured 55.1% utilization, against 53%, because its width had
followed the synthesized area, which the clock tree, hold buffers and repair
then outgrew. Commit 43b9457 fixes the core width at 1755.84 um from the
first pass's areas (335,370 um2 of cells, 301,300 um2 of banks), as the
specification plans for RTL freeze.

Final pass
----------

``SIGNOFF PASS rag_node: 28 passed; not applicable: frozen, rebuilt, levels,
goals, faults, record``.

``SIGNOFF OPEN rag_top (not signed off): 29 passed; open: mutants; not
applicable: frozen, rebuilt, faults, record``. Every timing, layout, deck and
project check passes, levels included, with the partition judged by its own
run above. The mutant check stays open::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The five survivors were traced port by port in the reset and disable runs of
a scratch copy of the bench. Two change no port at all: a reset synchronizer
released one edge early while its clock gate stays closed, and a resend flag
whose resend carries the defaults that the core already holds. One changes
only a status read that the interface lets end OKAY or ERROR, one only
clock-gate power in functional mode, and one only a capture-mode write that
the interface leaves undefined. None can be caught by a test of specified
behaviour, so the item stays in ``signoff/pending``.

=========================== ======================== ========================
Figure                      rag_node                 rag_top
=========================== ======================== ========================
Die                         1759.68 x 691.74 um      2179.68 x 2976.96 um
Core                        1755.84 x 684.18 um      2169.12 x 2963.52 um
Synthesized cells           19,270                   7,299
Placed cells                22,142                   10,961
Cell area                   334,999 um2              195,396 um2
Macro area                  301,300 um2              5,019,614 um2
Utilization                 52.97%                   81.1%
Worst setup, every mode     +0.644 ns (func, slow)   +0.375 ns (func, slow)
Worst hold, every mode      +0.046 ns (func, fast)   +0.006 ns (func, fast)
Workload power              22.8 mW                  108.7 mW with partitions
Static IR drop              0.063%                   0.194%
Coverage, lines/branches    100% / 100%              99.8% / 99.8%
Mutants, all / control      26 of 30 / 16 of 20      25 of 30 / 15 of 20
DRC, LVS                    clean                    clean
=========================== ======================== ========================

Project checks on the final layouts:

=================== ============================================================================
Check               Result
=================== ============================================================================
Scan flush          PASS, 4 chains of 599 flops at most in each group, 20 chains at the top
Hold share          PASS, 0.39% of cell area (partition), 2.60% (top)
Idle power          PASS, 0.55% of full load (partition), 4.23% whole aggregator (top's own 25%)
Shift IR            PASS, 0.253% against 0.625% (partition), 0.745% against 1.375% (top)
Capture charge      666 pC for all five groups, 199 pC for a partition's shift frame (reported)
Core clock          PASS, insertion 2.81 ns (4.6), skew 0.51 ns (0.8), flat at slow
Shift stagger       PASS, separation 7.11 ns slow and 7.64 ns fast (6.0), means within 0.24 ns
Channels            PASS, widest 30.0 um, west margins 20.0 um
Flat timing         PASS in every mode at slow and fast
Four-state reset    PASS on both levels
=================== ============================================================================

Flat timing by session, setup and hold slack in ns, before (18c2097) and
after (43b9457):

=========== =============== =============== =============== ===============
Mode        Slow, before    Slow, after     Fast, before    Fast, after
=========== =============== =============== =============== ===============
func        +0.162, +0.198  +0.381, +0.127  +2.961, +0.021  +3.130, +0.027
shift       +2.074, +0.328  +2.282, +0.333  +3.360, +0.092  +3.280, +0.112
capture     -0.270, +0.328  +0.748, +0.333  +3.545, +0.092  +3.539, +0.112
=========== =============== =============== =============== ===============

In ``func`` the ``rd_en`` paths take at most 1.86 ns in the top (3.0 allowed)
and 1.76 ns in the partition (3.5 allowed) at slow.

From a clean checkout
---------------------

``make signoff`` ran once in a fresh clone of commit aefdb55, with ``build/``
linked to an empty cache folder, on 8 threads. It rebuilt both levels from
the RTL to GDS, ran both sign-offs, the project checks and the four-state
check, and took 22.5 minutes::

    SIGNOFF PASS rag_node: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF OPEN rag_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

The record check passed on both levels against the committed
``runs/signoff.csv``, and every project check gave the figures above. The
target's last line then read ``4 passed, 0 failed``, because it counted a
level by the command's exit status, which is 0 for SIGNOFF OPEN as well. It
now counts PASS, OPEN and failures apart and fails unless every level
passes.

Not run
-------

The kit's density deck was not run in this pass. Neither level carries fill,
and the chip's own fill is expected to meet density (``doc/integration.rst``).
