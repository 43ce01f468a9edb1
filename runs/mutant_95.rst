Node control mutant 95
======================

Mutant 95 of the partition's control draw holds ``in_index != 6'd50`` at 1
in ``node_crc.sv`` line 35, so ``u_crc.remainder`` also takes the next
remainder at word 50. No output can see this. The check at word 50 compares
the remainder from before the update, and word 0 of the next frame folds in
all ones instead of the remainder. The sign-off runs of the revision 1.1 RTL
gave it three different verdicts: equivalent, set aside and survived. None
of them caught it. The bench plays no part in the difference, because the
verdict comes from a proof that runs up against a processor-time limit.

Bench runs
----------

All twelve bench runs pass with the mutant on. ``mutants/runs/95.log.cmd``
repeats the last and longest of them, ``+test=faults``, under a soft limit
of 68 s of processor time. Each of our three sign-off runs ran it, and we
repeated it twice side by side with a proof. Every time it ended in the
same way::

    faults: 21733 output frames, 1390912 samples checked, 0 errors
    BENCH PASS
    - Verilator: cpu 21.367 s on 1 threads; allocated 11 MB

The bench is built for one thread and starts from ``+verilator+seed+1``, so
its runs are the same every time. It does not hang, time out or race.
``runs/rev_1_1_mutants.rst`` says that the runs before commit 18eb666 and
the clean run of the release caught the mutant. In fact they proved it
equivalent and drew a spare in its place, which gives 19 of 20 in place of
18 of 20. In the draw of revision 1.0, number 95 was another mutant
(``u_buffer.header_word`` stuck at 1), which the bench caught.

How the verdict is reached
--------------------------

The bench does not catch the mutant, so the sign-off command tries to show
that its difference never reaches an output. It gives ABC's ``pdr`` a model
of the registers one step from the mutant, once with the assumptions on the
scan enable and the RAM pins and once without them. Each query has its own
limit in ``proofs/spread95.log.cmd``::

    prlimit --cpu=13 --core=0 yosys-abc -c 'read_blif spread95.blif; strash; scleanup; &get; &lcorr; &scl; &put; pdr'

If a query runs out, the command tries a model of all registers, and then
the full equivalence proof (``dprove``, 20 s). Neither of these ever decides
for this mutant. We saved the one-step models and the proof's model in
our runs, rebuilt the all-register models from the one-step ones, and
replayed them. The all-register queries were killed at 12.9 s of user
time, and ``dprove`` was killed at 19.9 s with an empty log. The old survivors have the same empty
``proof95.log``. The verdict therefore rests on the two one-step queries
alone:

================================ ================================
One-step queries                 Verdict
================================ ================================
Both prove within 13 s           equivalent, a spare is drawn
Only the one with assumptions    set aside, a spare is drawn
The one with assumptions stops   survived, counted against the bar
================================ ================================

On a quiet machine the one-step query takes 10.0 s of user time and 0.07 s
of system time, out of 13 s. Four copies side by side took 10.8 s each,
and the query without assumptions takes about as long. A run in which each
step costs 1.3 times as much processor time as on a quiet machine loses the
proof.

Runs
----

The search that ``pdr`` makes is the same in every run. Every saved log of
a query matches our replay line for line up to its last line, and only the
times differ. The ``Time =`` that ABC prints is wall time (two copies on
one core printed 19.8 s after 10.2 s of user time). A killed query stops
between two lines of the replay, and those two lines bound how much more
processor time each step cost in that run than on a quiet machine. The runs
are in folders of the build cache beside ``build``. A time is the
wall time that ``pdr`` printed, and a ratio is that bound:

========================================= =========== ==========================================
Run                                       Verdict     Decisive query
========================================= =========== ==========================================
``bench11/so_node``                       equivalent  one-step proved, 11.57 s
``mut11/so_node``                         equivalent  one-step proved, 11.55 s
``build/signoff/rag_node`` (18eb666)      survived    ran out, 1.73 to 1.76
``release11_build/signoff/rag_node``      set aside   without assumptions ran out, 1.43 to 1.44
``ci11/build/ci/rag_node.function``       equivalent  one-step proved, 11.20 s
``release11b_build/signoff/rag_node``     survived    ran out, 1.32 to 1.33, with CI checks beside it
``release11c_build`` (clean run, 2f4ccfd) equivalent  one-step proved, 11.29 s and 11.46 s
``ci11b/build/ci/rag_node.function``      set aside   without assumptions ran out, 1.24 to 1.26
``release11d_build`` (clean run, 2c565fa) set aside   without assumptions ran out, 1.37 to 1.39
``m95build/mutant95/run1``, alone, -j 4   equivalent  one-step proved, 9.93 s and 10.05 s
``run2`` and ``run3``, side by side, -j 2 equivalent  one-step proved, 9.86 s to 9.97 s
========================================= =========== ==========================================

The last two rows are our three runs of a clean worktree of commit 2c565fa (release 1.1)::

    signoff run signoff/rag_node.toml -j 4 --only design,bench,mutants --out build/mutant95/run1
    signoff run signoff/rag_node.toml -j 2 --only design,bench,mutants --out build/mutant95/run2   (and run3, at the same time)

For the survived run of 18eb666 the all-register query stopped here, a
point that our replay passes at 7.10 s::

    32 : ... 42 43 17 16 8 9 5 6 2 3 4 7 12 13 10 3 3 7 8 6 12 44 530      362   372     10.41 sec

The one-step query that came before it wrote to the same log, so its own
trace is gone. With a limit of 10 s in place of 13 s, our replay of the
one-step query stops at line 109 of 116 with no verdict, as it must have in
the two survived runs.

Cause
-----

The outcome depends on load. It is not a seed, a thread schedule or a race
in the bench. Mutant 95 is equivalent, but the proof that shows it needs
about 78% of its 13 s processor-time limit on a quiet machine. When a
sign-off run shares the machine with other heavy jobs (the other checks
of a full run, or CI beside a clean run), each step costs 1.2 to 1.8 times
as much processor time. The query then runs out, and the mutant is counted
as a survivor or set aside. The limit belongs to the sign-off command, and
``patience`` does not raise it, so nothing in the project was changed. The
partition's control draw gives 18 of 20 when 95 counts and 19 of 20 when it
does not, so the bar of 14 holds in both cases.

Not examined
------------

We did not reproduce a survived or set-aside verdict in a full run, because
at most four cores were used and that load raised the cost by only 8%. We
did not find which part of the load (shared caches, memory bandwidth or
other guests of the host) makes processor time grow. The ratios assume that
each killed query used its full 13 s and that reading the model takes the
0.3 s that it takes on a quiet machine. Only the default seed
of the draw was run, and the top's draw was not looked at.
