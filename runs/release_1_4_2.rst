Release 1.4.2
=============

Release 1.4.2 mends two defects of release 1.4.1's configuration and status
crossings (``rag_cdc``) and lays the top out again. The partition's RTL is
unchanged, and its layout is byte-equal to release 1.4.1's. Every limit and
goal, the workload's stimulus and its ``FIGURE`` line, the draws' seeds and
every mutant setting are those of release 1.4.1, and no check was removed or
loosened.

The run of record is a clean ``make signoff`` of commit ff5a39f from a clean
clone beside the locked limits with an empty build folder, which took
54 minutes 10 seconds (3249 s) and ended ``9 passed, 0 open, 0 failed``:

====================== =========================================================
Configuration          Verdict
====================== =========================================================
``rag_node``           ``SIGNOFF PASS``, 30 passed (frozen, rebuilt, levels and
                       faults not applicable)
``rag_top``            ``SIGNOFF PASS``, 31 passed (frozen, rebuilt and faults
                       not applicable)
project checks         every one passed
base checksums         release 1.4.2's, recorded in the run, and a changed base
                       refused
read qualification,    passed, the seven directed tests each failing without
directed tests         its mend
four-state check,      passed
SRAM rule tests
gate-level runs        partition slow and fast with two self-tests, top
                       functional slow and fast, shift and capture fast: passed
====================== =========================================================

Every sign-off item passed at both levels, ``lock``, DRC, LVS, antennas,
timing in every mode and corner, crossings, ``rtl`` and ``equiv``,
``record`` (16 of 16 against ``runs/signoff.csv``, whose top rows were
written with ``--record`` on the same layout at commit 2211345) and both
draws of mutants included, so release 1.4.2 is signed off in full. The
final DEFs of both levels are byte-equal to those of the build in which the
record was written, and the partition's to release 1.4.1's (its recorded
checksums in ``eco/release_1_4_1.rag_node.sums``). ``make handoff``, ``make
test-views`` and ``make short-reset-netlist`` passed on the same build; the
last needed the netlist name of the register port reset view's last flop,
which lost its reset at release 1.4.1, in its harness (d93d239), and then
gave the RTL's outcome in all 16,032 cases.
CI (``.ci/run`` with an empty ``HOME``, clean clone of commit d93d239, which
adds that harness fix and documents to ff5a39f) passed 11 of 11 steps in
21 minutes 43 seconds.

Mends
-----

**Short core resets (review row R1.4.2-1).** The register port sees a core
reset through its view one or two ``hclk`` edges after the core's
synchronized reset falls, and only then returns its configuration and status
request toggles to 0. After a pulse of a few nanoseconds the core can leave
reset before that, already at 100 MHz and more so at a slower ``hclk``, and
its side of the crossings came out of reset with its acknowledges at 0 while
the toggles still stood from before the reset. It took the difference as new requests: it loaded the
last set again, replaying a self-test start or ``TIME_CMD`` and opening the
links before ``H4``, and it answered a status read with the old index, which
the first read after the reset took as its own answer after 2 wait states.
When the port then cleared its toggles, the core took that as one more
request.

The port now raises ``port_cleared`` at the ``hclk`` edge at which it
clears its toggles while its view shows the core in reset. The core reset
clears that flop at once, and only the core side's synchronizer reads it. The
core side takes it through three flops, one more than the toggles pass, so
by the edge at which it rises both request synchronizers have passed the
cleared toggles, and until then it holds both acknowledges at 0 and takes no
request. The release timing of a long reset holds for a pulse of any length.
Sign-off's crossing check takes a flop that another domain's reset clears as
the first stage of a reset synchronizer, which must feed one flop of its own
clock and nothing else, and failed ``port_cleared``::

    fail reset/u_core_reset_sync.stage2: u_core_reset_sync.stage2 to u_cdc.port_cleared: stage 1 of 2
    (u_cdc.port_cleared) must feed one flip-flop of its own clock and nothing else, and feeds
    u_cdc.port_cleared, u_cdc.u_port_cleared_sync.stage1

The flag is not a reset synchronizer of ``hclk``: it is data for
``clk_core``, read by a synchronizer that the same reset clears, and its
release cannot go metastable into anything but that synchronizer. It is
therefore listed in ``signoff/rag_top.common.toml`` as a crossing of its
own (scheme ``other``, with that reason), which sign-off lists as not
verified, and its path into the synchronizer is a synchronizer entry like
the toggles. ``tests/short_core_reset`` is what checks it.

**Status answer (review row R1.4.2-2).** The core reset cleared the answer
register of the status crossing, which the port may still take one or two
``hclk`` edges after the reset arrives, so a read answered just before a
core reset ended OKAY with 0 instead of the value read before the reset, as
the interface states. The answer register has no reset now; it is loaded
only by an answer and read only after the acknowledge.

========================= ========================================= ============================== ===============
Test                      Stimulus                                  Before the mend                After
========================= ========================================= ============================== ===============
``short_core_reset``      top, core reset pulses of 2 to 6 ns at    326 and 445 of 1356 phases:    none of 2712
                          hclk 100 and 25 MHz after a self-test,    self-test without a request,
                          an odd number of status reads and one     stale OKAY after 2 wait
                          ``CTRL`` write; long pulses as control    states, frame taken before the
                                                                    links open
``core_reset_answer``     top, a core reset at 830 phases of a      200 reads OKAY with 0          none
                          read of ``MBIST_STATUS`` (0x1F)
========================= ========================================= ============================== ===============

Both tests were committed (72b416c) before the mend (2211345) and run in
``make test-before-mend`` with patches that take each mend out
(``tests/cases/short_core_reset_before.patch``,
``core_reset_answer_before.patch``). The long pulses pass before and after.
The other five directed tests (``tests/core_reset_read`` among them), the
register port reset sweep (``make short-reset``, the same stale reads at 4
and 4.25 ns as before) and the bench pass unchanged.

Layout
------

The top's outline, pins and floorplan are release 1.4's, and its abstract
still matches release 1.3's pin table (306 signal pins, ``make
check-lef-rag_top``). The first top layout of the new RTL met timing but
failed sign-off's capacitance check at one net::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst input449/X 340.8 fF (at most 300)

``input449`` is the port buffer of ``scan_in[12]``. Timing-driven placement
had put a buffer 1,364 um up the spine on the way to ``u_node3``, and the
step that adds repeaters to the partitions' scan inputs
(``flow/rag_top/test_nets.tcl``) started only behind the last such buffer, so
that stretch had none, and a later repair made the port buffer a ``buf_1``.
The step now puts repeaters on every stretch between the port buffer, the
buffers on the way and the partition pin: 28 repeaters on the 16 nets
against 19 at release 1.4.1, and the nets to ``u_node2`` and ``u_node3`` now have
repeaters over their whole 1.37 and 2.1 mm. The top's repair keeps its 15%
capacitance margin of release 1.4.1, whose 314.5 fF scan input net had a
stretch of the same kind.

The four new flops of ``rag_cdc`` join the top group's scan chains (16 to 19
hold 478, 478, 478 and 479 flops, with the lockup latch of chain 16 after bit
290), and the answer register's 32 flops lost their reset.

=============================== ======================= =======================
Top figure                      1.4.1                   1.4.2
=============================== ======================= =======================
synthesized cells               8,193                   8,161
placed cells                    12,774                  12,851
cell area                       226,466 um2             226,457 um2
setup, slow                     +0.252 ns               +0.292 ns
hold, fast                      +0.107 ns               +0.099 ns
flat setup / hold               +0.141 / +0.096 ns      +0.137 / +0.096 ns
core clock insertion, skew      3.47, 0.68 ns           3.46, 0.67 ns
power, block                    76.18 mW                76.16 mW
idle share with the partitions  3.29%                   3.41%
shift IR case                   0.588%                  0.583%
hold buffers                    3.60%                   3.75%
spare reach                     134.2 um                133.8 um
test power, block               51.32 mW                51.32 mW
``BIST_EN``, slow / fast        +5.479 / +0.354 ns      +5.654 / +0.300 ns
=============================== ======================= =======================

The partition's figures are those of release 1.4.1 (setup +0.500 ns, hold
+0.052 ns, 15.49 mW).

Mutants and coverage (same seeds and settings):

========= ===================== ===================== ======================================
Level     Over all modules      Control               Survivors
========= ===================== ===================== ======================================
rag_node  26 of 30, 86.7%       18 of 20, 90%         3, 19, 20, 28; control 96, 99
rag_top   28 of 30, 93.3%       17 of 20, 85%         3, 13; control 95, 96, 103
========= ===================== ===================== ======================================

The partition's draw and survivors are release 1.4.1's. The top's draw moved
with the new RTL, and its former survivor 24 is now caught. Coverage: 99.6%
of lines and 99.0% of branches in the partition, 99.7% and 99.0% in the top
(90% needed). The twelve bench runs took 47.5 s (partition) and 43.7 s (top)
in the run of record, with sign-off's checks side by side, which sign-off
prints as a note. Alone on an idle machine they took 31.8 s at release 1.4.1;
that was not measured again.

Not run or still open
---------------------

- ``tests/short_core_reset`` runs ``hclk`` at 100 and 25 MHz only, and no
  pulse between 6 ns and the long control. At 25 MHz case B found the defect
  through the early links only, so the stale answer is exercised at 100 MHz.
  The simulation has no delays, so at a boundary phase it always takes the
  nominal edge.
- In ``tests/core_reset_answer`` the phases that must end with ERROR run
  without a self-test, and the 10 ns in which either outcome is legal at the
  ports are decided by a probe of ``core_alive``.
- A status read waiting for an answer whose request toggle returned to 0 can
  still see the core reset's cleared acknowledge as its answer if the port's
  acknowledge synchronizer takes the reset one ``hclk`` edge before its view
  of the core reset does. That needs the core reset to arrive within about
  1 ns of an ``hclk`` edge, and the read then ends OKAY with the last
  answer. The simulation never splits the two synchronizers, and no run
  shows it.
- A ``TIME_CMD`` or ``MBIST_CTRL`` request sent after a core reset arrives
  but before the register port sees it is lost, as one crossing when the
  reset arrives already was; the interface states both, and no run places
  one there.
- Carried from release 1.4.1: the output buffer's DONE bit at two edges, the
  relock, learned-rate restart and backward load rules in the bench (directed
  tests only), a rise of ``OUT_DELAY`` by more than 64, SRAM pin rules with
  delays, the kit's density deck, the short register port reset runs with
  delays (``make short-reset-gls``, a listed miss), and the items carried
  from release 1.3.4.
