Release 1.3.2
=============

Release 1.3.2 closes verification on the layouts of releases 1.3 and 1.3.1
as the chip has them. The RTL, both levels' base layers and release 1.3.1's
metal are unchanged, and so are every limit, the workload run's stimulus
and its ``FIGURE`` line. The testbench, its vectors and ``tb/pending`` were
unlocked for this release, and the bench only gained checks. No new test
failed on the RTL, so there was no finding and no second metal patch: the
final DEFs of both releases are those recorded for 1.3 and 1.3.1.

What the bench gained, by the class of fault that the survivors of release
1.3.1 showed (``tests/README.rst`` lists every run):

- Outputs in every cycle. The interface now states what every output of
  both levels does in every cycle (``doc/interface.rst``, Outputs in every
  cycle), and two monitors check the top's rows in every run: the output
  port between words and the register port's response, wait states and
  read data.
- Resets. ``reset_core`` resets the core alone in mid-traffic at three more
  phases of the link frames, one of them a 3 ns pulse that no clock edge
  samples, and reads every register from the first access that the port
  takes. ``reset_hclk`` makes a CTRL write in the first cycle after a
  register port reset, at a phase where the model fixes the core edge at
  which its links open, pulses ``hresetn`` for 4 ns in mid-frame and reads
  back every configuration register after each register port reset
  (``runs/resets_1_3_2.rst``).
- Test modes as a tester applies them. ``disable`` ends with capture with
  ``clk_core`` and ``hclk`` stopped and only ``test_clk`` running: every
  partition takes one frame on its own shift clock, the counters and
  ``STATE`` are read in capture, a core reset pulse in capture is followed
  by a frame that must be ignored, and a functional core reset by all four
  streams joining again (``runs/test_modes_mutants.rst``).
- Stream enable and disable in mid-frame while the partition is busy, then
  enable again, in ``disable``.

The bench keeps its twelve runs. R1.1-8's case has no run, because the model
cannot place a commit between two releases and a stream that does not hold
is not in the sum; the review table says why (``doc/design_review.rst``).

Run of record
-------------

A clean ``make signoff`` of commit b198afb from a clean clone beside the
locked limits, with an empty build folder, took 68 minutes 19 seconds (4099 s). It rebuilt both
releases at both levels (``BASE rag_node PASS: DEF and GDS equal the recorded base`` and the same for the top), signed off all four configurations,
ran every project check of both releases, the four-state check and the
gate-level simulation with delays of both releases, and ended::

    SIGNOFF OPEN rag_node (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN rag_top (not signed off): 30 passed; open: levels; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN rag_node-eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN rag_top-eco (not signed off): 31 passed; open: levels; not applicable: rebuilt, faults
    ...
    5 passed, 4 open, 0 failed

The top's mutant check now passes at both releases (27 of 30 over all
modules, 16 of 20 in control logic), so its ``tb/pending`` row is gone, and
the top is open only on ``levels``, which repeats that the partition is
open. The partition is open on one item, its draw over all modules at 25
of 30 (83%, 85% needed), at both releases. Every other check of the four
configurations passed, as did every project check of both releases
(``checks``, ``checks-eco``), the four-state check (``xcheck``) and the
gate-level runs with delays (``gls``, ``gls-eco``): make counts those five
as passed and the four configurations as open, and exits 2 because of the
open ones. The final DEFs are byte-equal to those of release 1.3 and 1.3.1
(SHA-256 ``f039f77b...`` partition 1.3, ``f8fa4919...`` partition 1.3.1,
``46136cef...`` top, as in ``runs/release_1_3.rst``), and every figure of
``runs/signoff.csv`` came out the same to its recorded digits, power
included: 18.955 mW partition and 89.888 mW block for release 1.3, 15.362
and 75.515 mW for 1.3.1, at 1.17500 cycles a sample in ``workload``.
``make handoff`` afterwards wrote and checked the views of both releases
(``CHECK rag_node PASS: 12 view files``, likewise for the top and the ECO
folders).

Mutants
-------

The draws are those of release 1.3.1: the RTL, the draw's seed and every
mutant setting are unchanged, and the mutated netlists of the run of record
equal, byte for byte, those of the intermediate runs below. Figures by the
tests that were added:

=========== ========= ============= =============== =============== ================
Level       Draw      Release 1.3.1 Reset and       Test mode and   Release 1.3.2
                                    every-cycle     stream enable   (run of record)
=========== ========= ============= =============== =============== ================
rag_node    all       24 of 30      24 of 30        25 of 30        25 of 30 (83%)
rag_node    control   19 of 20      19 of 20        19 of 20        18 of 20 (90%)
rag_top     all       24 of 30      25 of 30        26 of 30        27 of 30 (90%)
rag_top     control   16 of 20      16 of 20        16 of 20        16 of 20 (80%)
=========== ========= ============= =============== =============== ================

The middle columns are the runs of each set of tests alone (commits 2e643fb
and 83bef5e, ``signoff run ... --only lock,design,bench,coverage,mutants``).
Newly caught: partition 14 and top 23 (the shift clock mux held at the
functional clock) by capture with ``clk_core`` stopped, top 25 (the shift
group gates left open outside scan mode) by the entry into capture with
``test_clk`` high, and top 18 (``u_cdc.send_pending`` never reset) by the
write in the first cycle after a register port reset. Partition control
mutant 96 is the one whose proof finishes within its time limit only on a
quiet machine (``runs/mutant_95.rst``); the run of record left it undecided,
so it counts as a survivor there.

The release 1.3.1 configurations draw the same numbers from the patched
RTL and give the same verdicts: partition 25 of 30 and 18 of 20, top 27 of
30 and 16 of 20, with the same survivors.

Survivors
---------

Each survivor was traced in its own run. ``tests/mutant_trace/run.sh``
repeats ``mutants/runs/NUMBER.log.cmd`` (for every survivor below, the
``faults`` run) on the mutated netlist with and without the mutant, and
compares every output of ``rag_top`` and, for a partition draw, every
output of all four partitions, sampled every nanosecond over the whole run.
The traces of the base draws used the mutated netlists of the runs at
83bef5e, which equal those of the run of record byte for byte, with this
release's bench; partition 96 and every survivor of the release 1.3.1
draws were traced on the run of record's own mutants folders. In every one
of these 28 traces both the mutant's run and the reference run end with
``BENCH PASS``, and no sampled output differs::

    rag_node, rag_node-eco: 2, 9, 17, 24, 30, 96, 113    48 signals sampled, 0 differ
    rag_top, rag_top-eco:   0, 2, 13, 92, 94, 95, 102    8 signals sampled, 0 differ

The same script on a caught mutant (partition 0, its run ``join``) gives
``48 signals sampled, 31 differ``. What each survivor changes inside, from
traces of the same change made by hand in a copy of the RTL
(``runs/resets_1_3_2.rst``, ``runs/test_modes_mutants.rst``) and from the
RTL:

=========== ============================================= ==================================================
Survivor    Change, and what differs inside               Why no port shows it
=========== ============================================= ==================================================
node 2      ``u_loop.read_slot`` never reset. It differs  Every use needs the loop locked, and the locking
            from each reset until the next lock, and      cycle loads it. The locking release is void.
            ``release_word_ok`` in the two cycles of the
            locking release.
node 9      A bank read enabled in scan mode. The bank's  The wrapper forces the read data to zero in scan
            read enable differs on 218 edges and its      mode, and every release afterwards reads both
            output on 961.                                banks in its own cycle.
node 17     ``u_buffer.record_valid`` never reset. It     The restart at the stream's enable clears it, and
            differs from each reset until the restart.    a disabled, unlocked stream reads no record.
node 24     Restart dropped from the mark gate's enable.  A mark counts only with its slot's valid bit,
            Marks differ on thousands of edges.           which the restart clears; the commit that sets
                                                          the bit again sets all eight marks (R1.2-1).
node 30,    ``u_buffer.record_frame`` never reset. Frame  Wherever a number differed, its slot's valid bit
top 2       numbers differ after a reset until a commit   was clear, and only a commit sets that bit,
            rewrites the slot.                            loading the number in the same edge.
node 96     ``u_crc.remainder`` also updated at word 50.  The check at word 50 uses the remainder from
                                                          before the update, and word 0 of the next frame
                                                          starts from all ones (``runs/mutant_95.rst``).
node 113    A release that is not normal may take two     Such a release is void, the lock clears the kept
            words (``release_take``).                     words' valid bits, and the first sample after a
                                                          lock reads only words of counting releases.
top 0       ``u_node0``'s bank written in scan mode. The  After the core reset that the interface asks for
            capture frame is written (24 edges) and read  on leaving capture, a slot is read only once a
            back (75 edges).                              commit has rewritten all of its words.
top 13      ``u_node2``'s reset synchronizer one edge     The root gate is closed in that cycle, so no
            early. Its synchronized reset differs for one register behind it is clocked, and the free
            cycle at each release.                        register ``enable_requested`` loads the default 0
                                                          that it holds.
top 92,     ``busy`` of ``u_node3`` inverted (92 the gain Both only feed the root gate's enable. The gate
top 102     stage's, 102 the OR of the first six terms).  stays open in the mutant while the stream is
            The root gate's enable differs on 15,259      disabled and idle, a power difference only, and
            edges.                                        never closed while the partition was busy.
top 94      ``u_node0.u_buffer.has_reference`` never      The restart at enable clears it before the stream
            reset.                                        reads it, as partition 17.
top 95      ``u_node1.u_buffer.last_slot`` loaded at a    It is read only while ``has_reference`` is set,
            commit in a restart cycle.                    which that restart clears; the commit that sets it
                                                          again loads ``last_slot``.
=========== ============================================= ==================================================

The partition's draw over all modules stays at 25 of 30 after three
different strategies (resets at more phases and short resets, test modes
as a tester applies them, and every output in every cycle with streams
toggled while busy). Its five survivors change no output of either level in
any cycle of their own runs, so the item stays in ``tb/pending`` with this
record, and the top's ``levels`` item repeats it.

Gate-level simulation with delays
---------------------------------

``make gls`` and ``make gls-eco`` (``checks/gls/README.rst``) write SDF from
each sign-off run's database and parasitics at the slow and fast corners
and simulate the sign-off netlists with the cell models' timing checks on.
The partition runs reset, a full shift through its four chains, one
capture pulse (2673 captured bits compared with the same netlist without
delays) and 2400 functional cycles whose every output is compared with the
RTL's in every cycle (24 commits, 1404 samples, from the ``workload``
run's link words; the RTL's samples are those that the bench checks
against the model). The top with its four partitions runs a full staggered
shift of all 20 chains at the fast corner. In the run of record, for both
releases::

    GLS rag_node PASS: slow PASS; fast PASS, 2673 capture bits, 2400 functional cycles
    GLS rag_top PASS: fast PASS, 20 chains of 669 flops at most, 733 shifts a group

What the simulator took from the SDF, as it reported:

=============================== ===================== ===================== =====================
Entries                         rag_node slow         rag_node fast         rag_top fast
=============================== ===================== ===================== =====================
Cell delays (IOPATH)            104175 of 104175      104175 of 104175      36955 of 36955
Wires (INTERCONNECT)            65955 of 65955        65955 of 65955        26949 of 27317
Timing checks                   47206 of 48230        47208 of 48232        30348 of 30860
=============================== ===================== ===================== =====================

It ignored the SRAM byte-mask checks, whose conditions do not match the
kit's model (the masks are tied to constants), and at the top the 368 wires
that end at a partition input pin (at most 0.35 ns, and at most 0.03 ns
into ``scan_in``). The SRAM's read delay comes from the SDF alone: the
kit's model reads and writes in zero time at the clock edge and reports
but does not act on its own timing checks, so the memory's internal timing
is not simulated.

``make test-gls-bad-sdf`` zeroes the three delay cells of one chain
crossing into a partition (chain 7, 0.364, 0.250 and 0.251 ns) in a copy of
the top's fast SDF, and the run fails on it::

    fast: chain 7: 669 flops, 65 bits compared, 31 wrong, first after shift 671
    GLS BAD SDF PASS: the run fails without the delay cells

One cell alone is not enough: sign-off gives that crossing 0.289 ns of hold
slack with OCV and uncertainty, and the simulation, which has neither,
about 0.4 ns. No chain crosses between scan groups inside the block; the
delay cells sit on the ``scan_in`` paths from the top's pins into the
partitions, which is where the test removes them.

Other figures
-------------

The bench's twelve runs took 24.2 s together in the top's run of record
and 35.4 s in the partition's, which shared the machine with the other
configurations' flow and with the survivor traces (20.5 and 22.3 s in
runs side by side on a quiet machine at c385e8f, against 40 s allowed, and
about 16 s before this release). ``.ci/run`` with an empty HOME passed 8 of
8 in 875 s (14 minutes 35 seconds) on c385e8f, whose bench and vectors are
those of the run of record, and in 825 s on 061c1ba, this record's first
form.

Not run
-------

- The partition's mutant bar, as above.
- Shift mode in the bench, which has no chains before stitching; the
  project's flush check and the gate-level runs shift on the netlists.
- Capture and functional runs with delays at the top, and the partition
  boundary there is approximate: each partition's SDF comes from its own
  session, so its output drivers do not see the top's wire load.
- The gate-level functional run of release 1.3.1 is compared with release
  1.3's RTL, whose outputs the read qualification does not change.
- The partition's own case of an enable already high at the end of its
  reset, which the top cannot apply (``doc/interface.rst``, Resets).
- A register port reset shorter than 26 ns with the bus busy, and the
  bench's dependence on the simulator's order of evaluation
  (``tests/README.rst``, Known weaknesses).
- Metal fill and the kit's density rules, left to the chip as before.
