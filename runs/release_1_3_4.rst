Release 1.3.4
=============

Release 1.3.4 adds to the testbench a monitor of the SRAM macro's pin rules
at each of the nine macros, on the frozen layouts of releases 1.3 and 1.3.1.
The RTL, both levels' base layers, release 1.3.1's metal, every limit and
goal, the draw, its seed and every mutant setting, the workload run's
stimulus and its ``FIGURE`` line are unchanged, and no check was removed or
loosened. The bench keeps its twelve runs.

The monitor found no used read that meets its own write and no scan mode
read or write in the RTL, so there is no finding that needs a change and no
further metal patch. It found that the partition banks of release 1.3 are
read at the edge that writes the same row, with words that nothing uses
(review row R1.3-13), and it closes the gap that no check read the pin
rules (R1.3-14). With it the partition's draw over all modules catches 26
of 30 and meets its bar, so ``tb/pending`` is gone (removed in commit
de990bf with the monitor) and all four configurations are signed off.

The monitor
-----------

``tb/rag_sram_monitor.sv`` is bound to ``RM_IHPSG13_2P_512x32_c2_bm_bist``
by module name. At every rising edge of the macro's clock it checks both
``MEN`` pins low with ``scan_mode`` high, the tie-offs (``A_DLY`` and
``B_DLY`` at 1, every BIST input at 0, ``A_REN`` and ``B_WEN`` at 0,
``A_BM`` all ones) and one clock for both ports, and it counts each port B
read of the row that port A writes at the same edge. For each such read it
forces ``B_DOUT``, until the next read, to a word that differs from the
model's (old) word and from the written word. The kit's two model files are
used unchanged; the monitor reads the model's read register to form that
word. The rules are stated once in the specification (Memories, Macro
rules) with the datasheet's sections.

Sign-off's bench check refused the first form, with the ``bind`` among the
bench's files (``fail bench/inside: 1 places where the bench reaches inside
the design: tb/rag_sram_monitor.sv:145 bind ...``). The monitor is
therefore given to sign-off as part of the macro's simulation model
(``[[macro]] model`` in ``signoff/LEVEL.common.toml``: the kit's two files
and the monitor), which sign-off's help allows, and a model may read
variables in a package of the bench: the bench hands its ``scan_mode`` to
the monitor that way. The same source therefore runs in the bench, the
mutant runs and both netlists of sign-off's gate-level check, and the
monitor's counts there equal the RTL's (gate-level check, run ``disable``
from random start 1, final netlist: the same counts, 800 scan mode edges
at each macro, no violation). A first form that drove the package from an
``always_comb`` never updated it in the simulator, so the bench now also
fails a run that entered scan mode if a monitor saw no edge there.

The shift power simulation, which the bench does not cover, compiles the
monitor too and fails unless every macro reports edges in scan mode and no
violation (``checks/README.rst``).

Seen to fail
------------

``make test-sram-rules`` (``tests/sram_rules/run.sh``; in CI since this
release, about 25 s) on scratch copies of the checkout:

========================= ============================================= =====================================================
Case                      Scratch change                                Result
========================= ============================================= =====================================================
``scan``                  wrapper read enable without ``~scan_mode``    ``disable`` fails, ``MEN high in scan mode`` at all
                                                                        nine macros from the first capture edge
``same_edge``             output buffer keeps every word in row 0       ``workload`` fails (bad header and timestamp words
                                                                        from the first output frame), 18521 same-edge reads
``same_edge_off``         the same, ``+sram_corrupt=0``                 ``workload`` passes, 18521 same-edge reads
========================= ============================================= =====================================================

With ``SRAM_RULES_UNCHANGED=1`` all three cases fail as they should (no
violation, no same-edge read). On a copy of the partition's final netlist
with ``u_bank0``'s ``B_MEN`` tied high the shift simulation failed at its
first edge in scan mode. ``tests/sram_rules/counts.py`` failed on the
``scan`` case's logs (no ``BENCH PASS``, violations at nine macros).

Same-edge reads by macro and run
--------------------------------

From the run of record (``make sram-counts``), sign-off's bench of the
partition. The top's configurations run the same bench on the same RTL and
gave the same counts, and so did every one of the 384 netlist runs of
sign-off's gate-level check (four configurations, synthesized and final
netlists, three random starts and all ones): same-edge reads, scan mode
edges and reads equal to the RTL run's at every macro, no violation. The
corruption acted in those netlist runs as in the RTL runs (each same-edge
read returned the corrupted word), and every run passed.

Release 1.3 (``rag_node``)::

    =================== ======= ====== ===== ===== ===== ===== ========== ========== ===== ===== ======== =====
    macro               disable faults idle  join  lower ready reset_core reset_hclk skew  upper workload wrap
    =================== ======= ====== ===== ===== ===== ===== ========== ========== ===== ===== ======== =====
    u_node0.u_bank0     1       0      0     0     0     0     0          0          0     0     0        0
    u_node0.u_bank1     1       0      0     0     0     0     0          0          0     0     0        0
    u_node1.u_bank0     1       0      0     1     0     1     1          0          1     1     1        1
    u_node1.u_bank1     2       1      0     0     0     1     2          1          1     1     1        1
    u_node2.u_bank0     2       1      0     1     1     1     1          1          1     1     1        1
    u_node2.u_bank1     0       0      0     1     1     1     0          1          1     1     1        1
    u_node3.u_bank0     1       1      0     1     1     1     1          1          1     1     1        0
    u_node3.u_bank1     1       2      0     1     1     1     1          1          1     1     1        1
    u_out_fifo.u_buffer 0       0      0     0     0     0     0          0          0     0     0        0
    =================== ======= ====== ===== ===== ===== ===== ========== ========== ===== ===== ======== =====

Release 1.3.1 (``rag_node-eco``): no same-edge read at any macro in any run.

``disable``, the one run that enters capture, clocks every macro 800 times
in scan mode at both releases, with no violation. Not exercised for the
same-edge rule: ``u_out_fifo.u_buffer`` at both releases (its reads never
meet its writes) and every bank at release 1.3.1.

``make sram-trace`` repeated every run of both releases with the
corruption on and off and compared 48 outputs (the top's and the four
partitions' ports) in every nanosecond:

    rag_node:     12 runs, 63 same-edge reads, 48 signals sampled, 0 differ in every run
    rag_node-eco: 12 runs, 0 same-edge reads, 48 signals sampled, 0 differ in every run
    SRAM trace PASS: 12 runs, no output differs with the same-edge reads corrupted (both)

Every same-edge read at release 1.3 falls while the partition's stream is
not locked (its ``st_locked`` low at the read in all 63, from the samples
of the trace build) and the writer fills slot 0 with the first frame after
the stream's start, a disable, a core reset or a new time base: row 0 in
59 reads, rows 18 to 20 in the other four (``disable`` and ``faults``).
The specification (Memories) gives the reason such a word is never used,
from the RTL: its block mark is clear in the cycle that reads it, so its
pairs read as zero whether the stream is locked or not.

Mutants
-------

Draws, seeds and settings unchanged. In the run of record, with the
monitor:

=============== =============== =============== ================================================
Configuration   All modules     Control         Survivors (all; control)
=============== =============== =============== ================================================
rag_node        26 of 30 (was   19 of 20        2, 17, 24, 30; 113
                25), pass
rag_node-eco    26 of 30, pass  19 of 20        the same
rag_top         28 of 30 (was   16 of 20        2, 13; 92, 94, 95, 102
                27), pass
rag_top-eco     28 of 30, pass  16 of 20        the same
=============== =============== =============== ================================================

Partition control mutant 96 was proved to change no output in the run of
record and redrawn (caught); in the check runs made under load before it
(``signoff run ... --only design,bench,coverage,mutants`` on the working
tree before the release commit, both partition configurations side by
side) its proof did not
finish and it survived, giving 18 of 20, as the known weakness in
``tests/README.rst`` says. Either way the control bar (14 of 20) is met.

Newly caught: partition 9 (``~scan_mode`` stuck at 1 in ``u_bank0``'s read
enable) and top 0 (the same in ``u_node0.u_bank0``'s write enable), both by
the scan mode rule in ``disable``.

Every survivor was traced again with this release's bench
(``tests/mutant_trace/run.sh`` on the mutants folders of those check runs,
whose draws and survivors equal the run of record's apart from partition
96, with the bench of the release commit):

Each mutant's own last run (``faults`` for every survivor) was repeated on
its mutated netlist with and without the mutant; both runs ended
``BENCH PASS`` and no sampled output differed in any nanosecond in all
twelve traces (48 signals for a partition draw, the top's and four
partitions' outputs; 8 for a top draw). The causes, from the traces of
release 1.3.2 (``runs/release_1_3_2.rst``, Survivors), are unchanged:

=============== ===================================================== ==========================================
Survivor        Change                                                Verdict
=============== ===================================================== ==========================================
node 2          ``u_loop.read_slot`` never reset                      survives; the locking cycle loads it
                                                                      before any use
node 17         ``u_buffer.record_valid`` never reset                 survives; the restart at enable clears it
node 24         restart dropped from the mark gate's enable           survives; a mark counts only with its
                                                                      slot's valid bit, which restart clears
node 30, top 2  ``u_buffer.record_frame`` never reset                 survives; read only with the valid bit,
                                                                      set with the number by a commit
node 96         ``u_crc.remainder`` also updated at word 50           proved equivalent in the run of record;
                                                                      survives where its proof times out
                                                                      under load (listed weakness)
node 113        a release that is not normal may take two words       survives; such a release is void
top 13          ``u_node2``'s reset synchronizer one edge early       survives; the root gate is closed in that
                                                                      cycle
top 92, 102     ``u_node3``'s ``busy`` terms inverted                 survives; root gate enable only, power
top 94          ``u_node0.u_buffer.has_reference`` never reset        survives; restart clears it before use
top 95          ``u_node1.u_buffer.last_slot`` loaded in a restart    survives; read only with
                cycle                                                 ``has_reference``, which restart clears
node 9, top 0   a bank read (9) or written (0) in scan mode           caught by the scan mode rule (new)
=============== ===================================================== ==========================================

Run of record
-------------

A clean ``make signoff`` of commit b9c5768 from a clean
clone beside the locked limits, with an empty build folder, took 62
minutes 40 seconds (3760 s). It rebuilt both releases at both levels
(``BASE rag_node PASS: DEF and GDS equal the recorded base`` and the same
for the top), signed off all four configurations, ran every project check
of both releases, the four-state check, the SRAM pin rule step and the
gate-level runs with delays of both releases, and ended::

    SIGNOFF PASS rag_node: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rag_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS rag_node-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rag_top-eco: 32 passed; not applicable: rebuilt, faults
    ...
    10 passed, 0 open, 0 failed

The final DEFs are byte-equal to those recorded (SHA-256 f039f77b...
partition 1.3, f8fa4919... partition 1.3.1, 46136cef... top, both
releases), and every figure of ``runs/signoff.csv`` came out equal to its
recorded digits at all four configurations (power 18.955 and 89.888 mW for
1.3, 15.362 and 75.515 mW for 1.3.1; 1.175 cycles a sample). The bench's
time (``rtl_simulation_s``) was 25.2, 28.8, 29.0 and 21.8 s against 40 s.
The top's ``levels`` item, open since release 1.2 because the partition
was open, now passes. Every project check gave release 1.3.3's line, among
them::

    FLAT TIMING rag_top capture fast PASS: setup 3.448 ns, hold 0.050 ns
    CORE CLOCK rag_top PASS: insertion 3.174 ns (limit 4.6), skew 0.539 ns (limit 0.8)
    SHIFT IR rag_top PASS: 0.736% drop at 1.25 times the larger of full-load and shift power, limit 1.375%
    XCHECK rag_top PASS
    SRAM rules PASS: 3 of 3 cases as stated (scan mode rule, same-edge read with and without the corruption)
    SRAM trace PASS: 12 runs, no output differs with the same-edge reads corrupted

The shift simulation's monitor reported 1339 scan mode edges at each of the
nine macros of the top (1340 and 1339 in the partition's two windows) and
no violation. The gate-level runs with delays ended, for each release::

    GLS rag_top FUNC PASS: slow PASS; fast PASS, 7961 core cycles, 5427 hclk cycles and 154 transfers compared
    GLS rag_node PASS: slow PASS; fast PASS, 2673 capture bits, 2400 functional cycles
    GLS rag_top PASS: fast PASS, 20 chains of 669 flops at most, 733 shifts a group, 12407 capture bits, least capture hold margin 0.1942 ns

with the boundary figures of release 1.3.3.

CI
--

``.ci/run`` with an empty ``HOME``, on a clean clone of commit 6c446b4
(release 1.3.4's build inputs with the CI step added), passed 10 of 10
steps in 862 s. The new step ``ci-sram-rules`` gave ``SRAM rules PASS: 3 of
3 cases as stated``. The function steps now pass the mutant check of both
levels outright (partition 626 s, top 721 s, side by side on four cores
each) where they used to end open on the partition's pending row.

Not run
-------

- Reset releases swept in phase in the top's functional run, ERROR
  responses and ``TIME_CMD`` there, and ``hresetn`` pulses between 6 and
  7 ns, as in release 1.3.3.
- The short register port reset runs with delays, still a listed miss
  outside ``make signoff``.
- The monitor in the gate-level runs with SDF delays (``make gls``): their
  harnesses do not include it, and a forced ``B_DOUT`` there would appear
  at the edge, ahead of the macro's access time.
- Metal fill and the kit's density rules, left to the chip as before.
