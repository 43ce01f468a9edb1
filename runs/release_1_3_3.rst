Release 1.3.3
=============

Release 1.3.3 runs, on the frozen layouts of releases 1.3 and 1.3.1, what
release 1.3.2 left unrun: the top's functional and capture runs with delays,
a partition boundary that the top's simulation sees as in the chip, and
register port resets shorter than the stated minimum with the bus busy. The
RTL, both levels' base layers, release 1.3.1's metal, every limit, the
workload run's stimulus and its ``FIGURE`` line are unchanged, and no check
was removed or loosened. The bench keeps its twelve runs.

The runs found three review rows and no fault that needs a change of the
RTL or the layouts. R1.3-10 and R1.3-12 are settled by documentation, and
R1.3-11 needs nothing (``doc/design_review.rst``).

SDF of the whole block
----------------------

The top's runs now take one SDF, written by openroad from a session that
links the top's and the partition's sign-off netlists flat and reads one
SPEF of the whole block. ``checks/gls/stitch_spef.py`` writes that SPEF from
the levels' sign-off SPEF: each partition net under its instance, each
partition port net joined to the top net at its pin, coupling on the joined
nets grounded as the timer grounds all coupling. The timer cannot join the
levels itself: linked with hierarchy it left 3354 drivers without
parasitics, the partitions' port drivers among them, and saw only pin loads
there. The flat session fails unless every driver has parasitics except the
SRAMs' write port data, the spare cells and the unread ``ahb_htrans[0]``;
``make test-gls-flat-unjoined`` feeds it the top's SPEF alone and passes
because it is refused (``WRITE SDF FAIL: 104633 drivers without
parasitics``).

The partition's own SDF differs from the flat one only at its port cells
and at arcs that the two modes' constraints disable (``make gls-boundary``,
release 1.3):

======== ====================================================== ======================================
Corner   Largest output driver difference (280 arcs)            Largest input cell difference (348)
======== ====================================================== ======================================
slow     +0.797 ns, ``u_node3/output440`` (``st_ts[2]``),       +0.316 ns, ``u_node2/input315``
         0.379 ns alone, 1.176 ns flat                          (``cfg_gain[6]``)
fast     +0.230 ns, ``u_node0/output400`` (``smp_q[12]``),      +0.125 ns, ``u_node2/input315``
         0.096 ns alone, 0.326 ns flat
======== ====================================================== ======================================

Release 1.3.2's top shift run, with each partition's own SDF at its
instance, therefore simulated the output drivers up to 0.23 ns fast at the
fast corner and left the 368 wires into partition pins unresolved. With the
flat SDF every cell (113,491), delay (453,655) and wire (290,473) is
applied. The router's own flat session agreed with the joined SPEF on the
output drivers within 1 ps but was not used, because its SDF writer gives
zero delay to arcs that the constraints hold constant (``tools/README.rst``).

Top functional run
------------------

``make gls-top-func`` (in ``make gls`` and ``gls-eco``) runs the top with
its four partitions at slow and fast on the flat functional SDF: both
resets released mid-cycle away from the other clock's edges, the workload
configuration written over the register port with ``hclk`` at 10.041 ns, so
that its edges step 1.53 ns through the core cycle and status reads start at
80 of 85 positions of 0.1 ns, ``time_ref`` at 10.24 MHz with its edges on
falling ``clk_core`` edges, the four workload links, ``up_ready`` low for
cycles 5200 to 5359 (one resynchronization), a CTRL write of 0 placed away
from a core edge, and every status register read at the end. The run is
compared with the RTL from the same harness: ``up_*`` in every core cycle,
the register port in every ``hclk`` cycle except the ten after each status
read start, status read wait states by outcome (5 to 8) and every read by
value (``checks/gls/README.rst``, Comparison).

The first stages of the synchronizers in the crossing lists lose their
timing checks by name (``checks/gls/sync_stages.py``, 13 instances):

- ``u_hub_time.u_ref_sync.stage1``, the four ``u_cdc`` request and
  acknowledge synchronizers' ``stage1``;
- ``u_core_reset_sync.stage1``, ``u_hreset_sync.stage1``,
  ``u_core_reset_view.stage1``, ``u_hreset_view.stage1`` and each
  partition's ``u_reset_sync.stage1``.

Every other check stays on. ``make test-gls-top-func-sync`` keeps those
checks too and passes only when the run then fails on them alone. On the
flat SDF it failed on one setup check of
``u_cdc.u_status_request_sync.stage1`` at 30578.690 ns (limit 131 ps,
missed by 8 ps), whose unknown reached the register port, and ended ``GLS
SYNC CHECKS PASS: the run fails on 1 violations, all on first stages``.

=================== ======= ======= ====================================================================
Release             slow    fast    Result
=================== ======= ======= ====================================================================
1.3                 65 s    58 s    ``GLS rag_top FUNC PASS: slow PASS; fast PASS, 7961 core cycles,
                                    5427 hclk cycles and 154 transfers compared``
1.3.1               64 s    52 s    the same line
=================== ======= ======= ====================================================================

No check fired outside the list. The mean clock arrival at the port
registers was 2.551 ns (``clk_core``) and 1.264 ns (``hclk``) at slow and
1.002 and 0.536 ns at fast. The netlist without delays equalled the RTL in
every record.

Top capture run
---------------

The top run goes on from its staggered shift into one capture with
``clk_core`` and ``hclk`` stopped and an unload, and compares all 12,407
captured bits with the same run without delays. Note that the design
captures all five groups on one ``test_clk`` edge: in capture the phase ring
opens every group gate in phase 0 (``doc/interface.rst``, Capture), so "one
pulse a group in the staggered order" is one edge for all groups, as the
integration notes' tester sequence applies it. Every input changes to its
complement 1.3587 ns after the capture edge, the earliest that its budget
allows.

The thinnest margin of the block is the flat capture hold at fast, +0.050
ns, from ``node1_data[27]`` through ``input299``, ``hold2885``, ``hold3361``,
``u_node1/input344`` and ``u_node1/hold5727`` to
``u_node1/link_data[27]``. In the simulation its data arrives at 1.781 ns and
its clock at 1.683 ns after the capture edge, against a hold limit of
-0.099 ns: a margin of 0.197 ns. The difference from sign-off is what the
simulation leaves out, 0.050 ns of hold uncertainty and 0.105 ns of OCV
derate, and the flat session without them gives 0.195 ns. The least margin
of the 136 link flops is 0.194 ns (``u_node0/link_data[25]``). With the
partitions' own SDF it was 0.183 ns, 12 ps below the flat session, from the
boundary approximation above.

``make test-gls-bad-capture-sdf`` zeroes the path's two delay cells in a copy
of the flat SDF (``hold2885``, 0.157 ns, and ``u_node1/hold5727``, 0.097 ns).
The data then changes 0.035 ns ahead of the flop's hold limit, the flop takes
the new value without a check firing, and 1 of 12,407 bits differs:
``GLS BAD CAPTURE SDF PASS: the capture fails without the path's delay
cells``. With ``hold2885`` alone zeroed (``GLS_BAD_PATH_CELLS=largest``) the
run still passes with a margin of 0.051 ns, so both cells must go, as on the
partitions' own SDF. ``make test-gls-bad-sdf`` (chain 7's crossing) still
fails its run, now also with 307 captured bits wrong.

Short register port resets
--------------------------

``tests/short_reset`` pulses ``hresetn`` for 4 to 40 ns while a
``LINK_DELAY`` write and a ``HUB_TIME`` read cross, at five phases against
``hclk``, six against ``clk_core`` and four read positions (the sweep, 480
cases a length), and looks closer at 4 to 6 ns (the boundary set, 384 a
length). It issues a read and a write at ``R3`` and checks recovery,
transfers taken in reset, late writes and hangs.

=================================== ================ ============================================ ==========
Run                                 Cases            Stale first reads by length                  Result
=================================== ================ ============================================ ==========
RTL (in CI)                         12960, 3072      1 at 4 ns; 9 at 4, 4 at 4.25 ns              PASS
netlist without delays              12960, 3072      the same cases                               PASS
flat SDF, fast                      12960, 3072      3 and 2 at 4 and 4.5 ns; 32 to 3 at 4 to 5   FAIL
flat SDF, slow                      12960, 3072      4, 6, 4 at 4 to 5 ns; 66 to 3 at 4 to 6 ns   FAIL
=================================== ================ ============================================ ==========

No case took a transfer in reset, lost or delayed a write, hung or needed
a second reset, at any length. Below about 6 ns a status read at ``R3`` can
end with OKAY and a stale value (R1.3-10): the interface states the 26 ns
minimum with its reason and the outcome of each length, and the integration
notes pass the minimum to the chip. The first transfer at ``R3`` is taken
while the core's copy of the reset may still hold the default set, with no
effect (R1.3-11).

The runs with delays fail on timing checks, all within 7 ns after
``hresetn`` falls except the recovery of ``u_hreset_view.stage2`` at its
release: 2646 at fast and 12513 at slow in the sweep. 2340 and 11327 lie on
``hclk`` registers that the reset already holds, whose cell models check
their data whatever the reset pin does, and 90 and 383 on the reset view's
own stages. The other 216 and 803 lie on the core side of the crossing
(``core_config``, ``status_data``, ``u_gate_core_side``): the register port
reset reaches the core's configuration at any phase of ``clk_core``, so for
one cycle the configuration can mix the old and the default set (R1.3-12).
The next edge loads the default set whole, so no second reset is needed,
and the interface and integration notes say that the output frame in
progress at a register port reset is not to be used. The mix itself was not
seen: every case ended with the RTL's outcome. These runs are a listed miss
(``tests/README.rst``) and stay outside ``make signoff``.

Run of record
-------------

A clean ``make signoff`` of commit 1dd67ea from a clean
clone beside the locked limits, with an empty build folder, took 74 minutes
15 seconds (4455 s) and a peak of 4.2 GB. It rebuilt both releases at both
levels (``BASE rag_node PASS: DEF and GDS equal the recorded base`` and the
same for the top), signed off all four configurations, ran every project
check of both releases, the four-state check and the gate-level runs with
delays of both releases, and ended::

    SIGNOFF OPEN rag_node (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN rag_top (not signed off): 30 passed; open: levels; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN rag_node-eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN rag_top-eco (not signed off): 31 passed; open: levels; not applicable: rebuilt, faults
    ...
    5 passed, 4 open, 0 failed

These are release 1.3.2's verdicts. The final DEFs are byte-equal to those
recorded (SHA-256 f039f77b... partition 1.3, f8fa4919... partition 1.3.1,
46136cef... top), and every figure of the four sign-off reports equals that
of release 1.3.2's run of record except the bench's time
(``rtl_simulation_s``: 31.4, 33.5, 35.3 and 32.3 s against 40 s, 35.4 s at
most in release 1.3.2's run). The partition's mutant draw over all modules
caught 25 of 30 again, with the same five survivors. Every project check
gave release 1.3.2's line, among them::

    FLAT TIMING rag_top capture fast PASS: setup 3.448 ns, hold 0.050 ns
    CORE CLOCK rag_top PASS: insertion 3.174 ns (limit 4.6), skew 0.539 ns (limit 0.8)
    SHIFT IR rag_top PASS: 0.736% drop at 1.25 times the larger of full-load and shift power, limit 1.375%
    XCHECK rag_top PASS

The gate-level steps, three jobs side by side, took about 12 minutes for
both releases and ended, for each release::

    GLS rag_top FUNC PASS: slow PASS; fast PASS, 7961 core cycles, 5427 hclk cycles and 154 transfers compared
    GLS rag_node PASS: slow PASS; fast PASS, 2673 capture bits, 2400 functional cycles
    GLS rag_top PASS: fast PASS, 20 chains of 669 flops at most, 733 shifts a group, 12407 capture bits, least capture hold margin 0.1942 ns

with the boundary lines of the table above. The top's shift and capture run
took 146 s (140 s for 1.3.1) and each flat SDF about three and a half
minutes. The failing inputs (``test-gls-bad-sdf``,
``test-gls-bad-capture-sdf``, ``test-gls-flat-unjoined``) and the short
reset runs were made on a complete build of commit b198afb, whose layouts
are these, with the scripts of this release; they are not part of ``make
signoff``.

CI (``.ci/run`` with an empty ``HOME``, clean clone of commit 4581cf7, whose
build inputs are those of 1dd67ea) passed 9 of 9 steps in 866 s. The new
step runs the short resets on the RTL in about 40 s. The partition's
function step ends open on its mutant draw, which ``tb/pending`` lists,
and the sign-off command then exits 0, so CI counts the step as passed, as
in every run since release 1.2.

Not run
-------

- The partition's mutant bar, as in release 1.3.2.
- Reset releases swept in phase in the top's functional run: the second
  stages' recovery checks are on, and the releases are placed.
- A register port reset in mid-traffic with delays other than the short
  reset runs, ERROR responses and ``TIME_CMD`` in the functional run.
- Pulses of ``hresetn`` between 6 and 7 ns.
- Metal fill and the kit's density rules, left to the chip as before.
