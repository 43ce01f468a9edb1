Mutant checks of release 1.2
============================

Sign-off draws 30 mutants over all modules (85% must be caught) and 20 in
control logic (70%) at each level. The register group gates of release 1.2
change the RTL of ``u_buffer``, ``u_status``, ``u_cdc`` and ``rag_top``, so
both levels get new draws. The locked testbench of release 1.2 may not be
changed, so a survivor is answered here by its cause, not by a new test.

Runs
----

From the working tree of the RTL of release 1.2, with the partition's and
the top's runs side by side::

    signoff run signoff/rag_node.toml -j 4 --only lock,design,bench,coverage,mutants --out build/rtl12c/node_fn
    signoff run signoff/rag_top.toml -j 4 --only lock,design,bench,coverage,mutants --out build/rtl12c/top_fn

=========== =========== ============= ============ ============ ================
Level       Draw        Release 1.1   Gates        Reset term   Release 1.2
=========== =========== ============= ============ ============ ================
rag_node    all         27 of 30      24 of 30     23 of 30     24 of 30 (80%)
rag_node    control     19 of 20      19 of 20     18 of 20     18 of 20
rag_top     all         26 of 30      24 of 30     24 of 30     24 of 30 (80%)
rag_top     control     17 of 20      16 of 20     15 of 20     16 of 20
=========== =========== ============= ============ ============ ================

Each change of the RTL gave new draws: the gates as first written (commit
c1ded2a), the reset term of every gate (commit 72a566e, review finding
R1.2-14), and the reset term of the root gates cut in scan mode, the RTL of
the release, which this record answers. Both "all" draws miss the 85% bar,
and both control draws pass. The bench, coverage and the lock passed in the
same runs. The miss stands in ``tb/pending`` with this record as its cause.

The clean run of the release (commit f7dce51, ``runs/release_1_2.rst``)
drew the same mutants and gave the same survivors, except the partition's
control mutant 96, which its proof settled as equivalent there: partition
24 of 30 and 19 of 20, top 24 of 30 and 16 of 20.

Most survivors are of the kinds that survived release 1.1's draws: a
register that is never reset and that a restart loads before it is read,
and scan mode terms. New are a mutant of a gate's enable (node 24) and
registers of the slot records that are never reset (node 30, top 2). The
intermediate draw also held mutants that only keep a clock running (the
partition's root gate stuck open, and the reset term of the register
port's root gate inverted); they change power, which no bench sees, and
they are not in the release's draws.

The mutant check proves equivalence of a mutant with a 20-second processor
limit for each proof. Every survivor below left an empty proof log, that is
a proof that did not finish within that limit. The reasons below come from
reading the RTL and the bench, and none is proved by a tool, except where a
run is named.

Survivors, rag_node, all modules
--------------------------------

- 2 never resets ``u_loop.read_slot``, as release 1.1's survivor 2: the
  locking cycle loads it before any counting release reads it.
- 9 holds a bank's read enable on in scan mode, as release 1.1's survivor
  9: the wrapper forces the read data to zero in scan mode.
- 14 holds the select of the partition's shift clock mux at the functional
  clock. In func mode it selects that clock anyway. The bench enters scan
  mode only in its capture runs, with ``scan_en`` low, and nothing that it
  compares there depends on which clock the partition's flops take.
- 17 never resets ``u_buffer.record_valid``, as release 1.1's survivor 16:
  the restart at the stream's enable clears every record before its link
  opens.
- 24 drops ``restart`` from the enable of the mark gate (N2), so that a
  restart without a commit, a rebase or a block start in the same cycle
  leaves the marks as they were. This is the case of review finding
  R1.2-1. At the ports it changes nothing: a mark is read only together
  with ``record_valid`` of its own slot (``word_ok0`` and ``word_ok1`` in
  ``u_loop``), a restart clears every ``record_valid`` bit, and the only
  load that sets one again is a commit into that slot, which sets all eight
  of its marks in the same edge. The unit's assertion ``mark_loads_gated``
  catches the mutant in RTL simulation: with the same change in a copy of
  the checkout, every bench run fails on it (``tests/gate_assertions``,
  case ``marks``). The mutant check changes the netlist, which has no
  assertions.
- 30 never resets ``u_buffer.record_frame``. A record's frame number is read
  with its ``record_valid`` bit (``entry_recorded``, ``before_recorded`` and
  ``after_recorded`` in ``u_loop``) and by the stale check, whose only
  effect is to clear that bit. The bit is set only by a commit, which loads
  the frame number of its slot in the same edge.

Survivors, rag_node, control logic
----------------------------------

- 96 also updates ``u_crc.remainder`` at word 50, as release 1.1's control
  95 (``runs/mutant_95.rst``): that value is never read.
- 113 lets a release that is not normal take two words, as release 1.1's
  survivor 112: such a release is void and gives a zero sample, a lock
  clears the kept words' valid bits, and the first sample that uses kept
  words reads only words taken by counting releases.

Survivors, rag_top, all modules
-------------------------------

- 0 lets bank 0 of ``u_node0`` be written in scan mode, as in release 1.1:
  the interface leaves the buffers undefined from capture mode to the next
  core reset.
- 2 never resets ``u_node2.u_buffer.record_frame``, as the partition's 30.
- 13 releases the reset synchronizer of ``u_node2`` one edge early, as in
  release 1.1, while the core still holds the default configuration.
- 18 never resets ``u_cdc.send_pending``, as in release 1.1: while the core
  is held in reset the register side sets it on every ``hclk`` edge, and the
  resend carries the default set that the core already holds.
- 23 holds the select of ``u_node2``'s shift clock mux at the functional
  clock, as the partition's 14.
- 25 leaves the shift group gates of ``u_scan_ctrl`` open outside scan mode
  (the phase ring rests in its first state there). In func mode they feed
  only the deselected inputs of the clock muxes.

Survivors, rag_top, control logic
---------------------------------

- 92 inverts ``u_node3.u_gain.busy`` and 102 the whole ``busy`` of
  ``u_node3``, as release 1.1's 93 and 102: both feed only the partition's
  root gate enable, which the stream's enable holds open while it runs.
- 94 never resets ``u_node0.u_buffer.has_reference``, as release 1.1's 95.
- 95 loads ``u_node1.u_buffer.last_slot`` at a commit in a restart cycle.
  ``last_frame`` and ``last_slot`` are read only while ``has_reference`` is
  set (the accepted slot and number, and the lock, whose release needs
  ``has_reference``). The restart clears ``has_reference`` in that edge, and
  the commit that sets it again loads both.

Gate assertions, seen to fail
-----------------------------

Each gate has an assertion that every load of its registers falls in a
cycle where its gate is enabled. ``tests/gate_assertions/run.sh`` takes one
load term out of each gate's enable in a copy of the checkout and runs the
locked bench through sign-off's bench check on it::

    tests/gate_assertions/run.sh

All seven enables that miss a load fail the bench on their own assertion:

============== ============================== ===================
Case           Assertion                      Bench runs failing
============== ============================== ===================
records        ``record_loads_gated``         11
marks          ``mark_loads_gated``           11
frame          ``frame_loads_gated``          11
counters       ``counts_gated``               11
cdc_register   ``register_side_loads_gated``  12
cdc_core       ``core_side_loads_gated``      1
commit_time    ``commit_times_gated``         10
============== ============================== ===================

``cdc_core`` (the core side gate without the term for the register port in
reset) fails only the run that resets the register port. The script was
seen to fail on a bad input: with every enable left as written it reports
the bench passing and exits 1::

    GATE_ASSERTIONS_ONLY=records GATE_ASSERTIONS_UNCHANGED=1 tests/gate_assertions/run.sh
    records: the bench did not fail with record_loads_gated missing a load
    gate assertions FAIL: 1 of 1 cases not caught by their assertion

The script is not part of CI, because it runs the bench seven times (about
five minutes with three cases side by side).
