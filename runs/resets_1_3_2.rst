Reset and every-cycle tests of release 1.3.2
============================================

The bench gained three things for the reset class of survivors. The
``reset_hclk`` run makes a CTRL write in the first cycle after a register
port reset, at a phase where the model fixes the ``clk_core`` edge at which
its links open, and checks that a frame one edge earlier is ignored (commit
1c6c293). Two monitors check the outputs between valid words in every cycle:
``up_*`` while ``up_valid`` is low and the register port's response, wait
states and read data (d69d6d0). ``reset_core`` gained three mid-traffic core
resets at other phases of the link frames, one of them a 3 ns pulse that no
clock edge samples, each followed by a read of every register from the first
access the port takes, and ``reset_hclk`` a 4 ns ``hresetn`` pulse in
mid-frame (7b1c027) and reads of every configuration register after each
register port reset (2e643fb).

Runs
----

On commit 2e643fb, one level after the other::

    signoff run signoff/rag_node.toml -j 4 --only lock,design,bench,coverage,mutants --out build/fn_node
    signoff run signoff/rag_top.toml -j 4 --only lock,design,bench,coverage,mutants --out build/fn_top

Lock, design, bench and coverage passed at both levels. The bench took
21.0 s (partition) and 15.9 s (top) for its twelve runs, against about
16 s before. The figure moves with the machine's load (18.8 and 19.4 s in
the same runs on b19d962), and ``faults``, whose 1.6 million cycles now
pass the output monitor, takes most of it.

=========== ========= ===================== ====================== =====================
Level       Draw      Release 1.3           This run               Coverage, this run
=========== ========= ===================== ====================== =====================
rag_node    all       24 of 30 (80%)        24 of 30 (80%)         lines 100%
rag_node    control   19 of 20 (95%)        19 of 20 (95%)         branches 99.2%
rag_top     all       24 of 30 (80%)        25 of 30 (83.3%)       lines 99.8%
rag_top     control   16 of 20 (80%)        16 of 20 (80%)         branches 99.0%
=========== ========= ===================== ====================== =====================

The figures of release 1.3 come from its clean sign-off
(``runs/release_1_3.rst``). Both "all" draws still miss the 85% bar. The
same runs on b19d962 gave the same figures except the partition's control
draw, 18 of 20: control mutant 96, whose proof ends within its time limit
or not depending on load (``runs/mutant_95.rst``), was not proved
equivalent there.

Caught
------

Top mutant 18 (``u_cdc.send_pending`` never reset) now fails ``reset_hclk``.
Without its reset the flag leaves the register port reset low, so the port
does not send the default set again, and the CTRL write taken at ``R3``
leaves at ``R6`` instead of ``R7`` or ``R8``. Its links open two or three
edges early, stream 0's frame one edge before the expected opening commits,
and the run fails on its samples and its count::

    ERROR @12843: rd_time 70522 streams 0011: word 80004202, expected 916d6410
    ERROR @16419: read of 200 gave 0000002c, expected 0000002b under mask 0000ffff
    reset_hclk: 161 output frames, 10357 samples checked, 62 errors

Survivors of the reset class
----------------------------

Each survivor below passes all twelve runs of its own bench
(``mutants/runs/NUMBER.log.cmd``, and the other runs of the same bench with
``+signoff_mutant=NUMBER``). To see what it changes, the same change was
made by hand in a scratch copy of the RTL, in the one instance that the
mutant names, and a scratch copy of the bench traced the top's outputs and
the registers concerned once a cycle, from an all-ones start as in the
mutant runs, in ``workload``, ``idle``, ``reset_core``, ``reset_hclk``,
``disable``, ``join`` and ``ready`` with the vectors of 7b1c027. In every one of these runs the top's
outputs are identical in every cycle. The copies are not in the
repository.

- Partition 2 (``u_loop.read_slot`` never reset). ``read_slot`` differs from
  the start and from every core reset until the next lock (in
  ``reset_core`` cycles 2-455, 3200-3574, 7533-7715 and 12200-12754), and
  ``release_word_ok0`` and ``release_word_ok1`` differ in the two cycles of
  the locking release. The locking release is void and the lock drops the
  kept words' valid bits, and every other use of ``read_slot`` needs the
  loop locked, which only the locking cycle sets, loading ``read_slot``. From
  the all-ones start ``read_slot`` is 31, out of range, and the RTL's
  assertions ``slot_in_range`` in ``node_loop`` and ``node_buffer`` fail at
  2.6 us; the mutant check runs without assertions.
- Partition 17 (``u_buffer.record_valid`` never reset). The bits differ from
  the start and from every core reset until the restart at the stream's
  enable (``reset_core`` 3200-3273, with ``locked`` low throughout), which
  clears them. A disabled, unlocked stream reads no record.
- Partition 30 and top 2 (``u_buffer.record_frame`` never reset, in
  ``u_node0`` and ``u_node2``). Record frame numbers differ after every
  reset until a commit rewrites each slot, up to the end of a run where the
  stream stays off. At each of the 6,982 points in ``workload``,
  ``reset_core``, ``reset_hclk`` and ``disable`` where a slot's number
  differed, that slot's ``record_valid`` bit was clear, and ``record_valid``
  itself never differed. Every reader takes the number only
  with that bit, and only a commit sets the bit, loading the number in the
  same edge.
- Top 13 (``u_node2.u_reset_sync.stage1`` stuck at 1). Only ``u_node2``'s
  synchronized reset differs, one cycle at each reset release. When it
  rises early, nothing enables the partition's root gate, so no register
  behind the gate is clocked in that cycle, and the one free-running
  register, ``enable_requested``, loads ``cfg_enable``, which the top holds
  at its reset value until the configuration is sent again, many cycles
  later. In scan mode the synchronizer is bypassed.

None of these changes an output of the partition in any cycle in these
runs, so no port of either level can show them. They stay in
``tb/pending`` with the draws.

Netlists
--------

Sign-off's gatesim check ran this bench on the synthesized and final
netlists of the release 1.3 build, whose RTL is the same, from a scratch
checkout of 2e643fb whose build folder pointed at that build::

    PASS  gatesim      24 of 24 items passed, 181 s      (rag_node)
    PASS  gatesim      24 of 24 items passed, 88 s       (rag_top)

Not run
-------

The netlists of release 1.3.1 (the ECO variants) were not simulated with
this bench. Its RTL bench passed on b19d962 (``signoff/eco/rag_node.toml``,
design and bench). The survivors in scan mode (partition 9 and 14, top 0, 23 and
25) and the ``busy`` mutants of the top's control draw belong to the test
mode and stream enable runs and were not looked at here.
