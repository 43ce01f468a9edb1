Sign-off of both levels at RTL freeze
=====================================

This run takes both levels as they stand at commit 18c2097 through the whole
sign-off, in every mode at the slow, typical and fast corners, and then
through the project checks. The layouts are those of ``make rag_node`` and
``make rag_top`` on the frozen RTL, and nothing was changed between the runs::

    make rag_node rag_top handoff
    signoff run signoff/rag_node.toml -j 8 --record
    signoff run signoff/rag_top.toml -j 8 --record
    make checks
    tests/xcheck/run.sh

The partition's run must finish before the top's starts. An earlier attempt
ran the two side by side, and the top's lvs and levels checks failed,
because the partition's run had emptied ``build/signoff/rag_node`` under
them.

Partition
---------

``SIGNOFF PASS rag_node: 28 passed; not applicable: frozen, rebuilt, levels,
goals, faults, record``. The one fix on the way was in the crossings check,
which found 19 busy flags on ``shift_clk`` feeding the ``clk_core`` root
gate's enable in capture::

    fail unlisted/capture: 26 crossings with no [[crossing]] entry: enabled (shift_clk)
      to u_root_gate.u_icg.GATE (clk_core), smp_valid (shift_clk) to u_root_gate.u_icg.GATE ...

The gate's output reaches only the functional input of the shift mux, which
``scan_mode`` disables, so they are listed with that reason in
``signoff/rag_node.toml``, as the top's root gates already were.

Top
---

``SIGNOFF OPEN rag_top (not signed off): 29 passed; open: mutants; not
applicable: frozen, rebuilt, faults, record``. Every timing, layout, deck and
project check passes, levels included, with the partition judged by its own
run above. The mutant check stays open::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The five survivors were traced port by port in the reset and disable runs of
a scratch copy of the bench: two change no port at all (a reset synchronizer
released one edge early while its clock gate stays closed, and a resend flag
whose resend carries the defaults that the core already holds), one changes
only a status read that the interface lets end OKAY or ERROR, one only
clock-gate power in functional mode, and one only a capture-mode write that
the interface leaves undefined. None can be caught by a test of specified
behaviour.

=========================== ======================== ========================
Figure                      rag_node                 rag_top
=========================== ======================== ========================
Die                         1695.36 x 691.74 um      2115.36 x 2976.96 um
Core                        1691.52 x 684.18 um      2104.80 x 2963.52 um
Placed cells                22,199                   10,657
Cell area                   335,470 um2              192,515 um2
Macro area                  301,300 um2              4,841,643 um2
Worst setup, every mode     +0.344 ns (func, slow)   +0.030 ns (func, slow)
Worst hold, every mode      +0.055 ns (func, fast)   +0.093 ns (func, fast)
Workload power              22.8 mW                  108.6 mW with partitions
Static IR drop              0.066%                   0.203%
Coverage, lines/branches    100% / 100%              99.8% / 99.8%
Mutants, all / control      26 of 30 / 16 of 20      25 of 30 / 15 of 20
DRC, LVS                    clean                    clean
=========================== ======================== ========================

Project checks
--------------

=================== ============================================================================
Check               Result
=================== ============================================================================
Scan flush          PASS, 4 chains of 599 flops at most (partition), 20 chains at the top
Hold share          PASS, 0.41% of cell area (partition), 2.53% (top)
Idle power          PASS, 0.70% of full load (partition), 4.45% whole aggregator (top's own 26%)
Shift IR            PASS, 0.492% against 0.625% (partition), 0.815% against 1.375% (top)
Capture charge      623 pC for all five groups, 195 pC for a partition's shift frame (reported)
Core clock          PASS, insertion 2.80 ns (4.6), skew 0.52 ns (0.8), flat at slow
Shift stagger       PASS, separation 7.12 ns slow and 7.63 ns fast (6.0), means within 0.29 ns
Channels            PASS, widest 30.0 um, west margins 20.0 um
Flat timing         FAIL in capture at slow only (-0.27 ns), the other five sessions pass
Four-state reset    PASS on both levels
=================== ============================================================================

Flat timing by session, setup and hold slack in ns:

=========== =============== ===============
Mode        Slow            Fast
=========== =============== ===============
func        +0.162, +0.198  +2.961, +0.021
shift       +2.074, +0.328  +3.360, +0.092
capture     -0.270, +0.328  +3.545, +0.092
=========== =============== ===============

In ``func`` the ``rd_en`` paths take at most 1.98 ns in the top (3.0 allowed)
and 1.54 ns in the partition (3.5 allowed) at slow.

The capture miss
----------------

The three misses are recovery checks of the core reset into the partitions'
``enable_requested`` registers, which run on ``clk_core``::

    Startpoint: rst_core_n (input port clocked by shift_clk_top)
    Endpoint: u_node3/enable_requested$_DFF_PN0_ (recovery check against rising-edge clock clk_core)
                            2.000    5.318 ^ input external delay
         2    0.252    0.797    0.679    6.336 ^ rebuffer2452/Y (sg13g2_inv_2)
         3    0.015    0.090    0.479    6.815 ^ u_node3/input297/X (sg13g2_buf_2)
                                         8.565   data arrival time
                               8.500    8.500   max_delay
                                        -0.270   slack (VIOLATED)

The 8.5 ns bound of the test-mode crossings counts from the top group's mean
clock arrival (3.3 ns after ``test_clk``) and takes no clock arrival at its
end. The partition's own constraints count from its shift clock pin, so its
1.75 ns reset buffer chain from the pin to ``enable_requested`` fits there
but not flat. The partition's view leaves the check out, so neither level's
own repair sees it.

We tried one ECO on the routed top that brought every buffer and inverter on
the reset's way to the partitions to the 8x drive. It resized two cells,
and the hold repair then put a delay cell on the same net: the worst slack
moved only to -0.17 ns at ``u_node0``, and the change was dropped. The
tester stops ``clk_core`` in the test modes, so no capture depends on this
check. The miss is listed in ``signoff/pending`` and as finding S-12 in
``doc/design_review.rst``.

Not run
-------

The kit's density deck was not run in this pass. Neither level carries fill,
and the chip's own fill is expected to meet density (``doc/integration.rst``).
