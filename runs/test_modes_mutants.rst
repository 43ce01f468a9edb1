Mutant checks with the test mode and stream toggle tests
========================================================

Release 1.3.1's clean sign-off left both draws over all modules at 24 of 30.
Three of its survivors sit in the test modes, where the bench ran capture
only with ``clk_core`` still running: the partition's shift clock mux stuck
at the functional clock (node 14, top 23 in ``u_node2``) and the group gates
of ``u_scan_ctrl`` left open outside scan mode (top 25). With ``clk_core``
running, a partition whose mux stays on ``clk_core`` still runs, and the
bench raised ``scan_mode`` only while ``test_clk`` was low, where an open
gate makes no edge.

The ``disable`` run now ends with capture as a tester applies it (see the
test notes, Capture with the functional clocks stopped). ``clk_core`` and
``hclk`` stop low, ``scan_mode`` rises while ``test_clk`` is high, and every
partition takes one frame on its shift clock, whose count the bench reads
in capture. Before that phase, streams 3 and 0 are turned off and on in
mid-frame while their partitions are busy, and rejoin with exact samples.

Runs
----

On commit 83bef5e, one level after the other::

    signoff run signoff/rag_node.toml -j 4 --only lock,design,bench,coverage,mutants --out build/fn_node3
    signoff run signoff/rag_top.toml -j 4 --only lock,design,bench,coverage,mutants --out build/fn_top3

From the reports::

    OPEN  mutants      1 of 2 items passed, 643 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 1 set aside)
    PASS  mutants      2 of 2 items passed, 690 s

=========== =========== ======================== ====================
Level       Draw        Release 1.3.1 sign-off   This branch
=========== =========== ======================== ====================
rag_node    all         24 of 30                 25 of 30 (83%)
rag_node    control     19 of 20                 19 of 20
rag_top     all         24 of 30                 26 of 30 (87%)
rag_top     control     16 of 20                 16 of 20
=========== =========== ======================== ====================

Node 14 fails ``disable`` because no partition counts its capture frame
(``read of 200 gave 0000005b, expected 0000005c``), top 23 because
partition 2 does not (``read of 220``), and top 25 because an edge at the
rise of ``scan_mode`` takes word 0 of every capture frame twice, which cuts
the frame (``read of 204 gave 00000001, expected 00000000``, one more
``FRAMES_BAD`` on stream 0). The draws are those of release 1.3.1. An
earlier run of the same checks on d9aba06 gave the same verdicts, except
that the partition's control mutant 96 left an empty proof log at the 20 s
limit there (18 of 20, ``runs/mutant_95.rst``). Coverage and the bench
passed in both runs (lines 100% and 99.8%, branches 99.2% and 99.0%). The
top now passes its bar, and its row in ``tb/pending`` is removed. The bench
took 19.4 s of simulation in a run of its own on d9aba06
(``rtl_simulation_s`` of ``--only design,bench``), of which ``disable``
took 0.44 s, and 15.3 s in the top's run above.

Survivors still open
--------------------

Each survivor below was run in a scratch copy of the RTL with the same
change, and a dump of every partition's ports and of its root gate,
``busy``, enables, block marks, record valid bits, bank 0 enables and both
bank outputs at every ``clk_core`` and shift clock edge was compared with
the unmutated run of ``disable``. The mutant's own run in the check is
``mutants/runs/NUMBER.log.cmd`` in the folders above, and every run passes.

- Node 9 reads bank 0 in scan mode. Bank 0's read enable differs at 218
  edges and its output at 961 edges, and no partition port differs. The
  wrapper forces the read data to zero in scan mode, and after scan mode
  every release reads both banks in its own cycle, so the interpolator
  never takes a word held from scan mode.
- Node 24 drops ``restart`` from the mark gate's enable, so a restart leaves
  the marks set. The marks differ at 3760 to 10204 edges in the four
  partitions, and no port differs. A mark is used only with its slot's
  ``record_valid`` bit, the restart clears every such bit, and the only load
  that sets one is a commit into that slot, which sets all eight of its
  marks in the same edge.
- Top 0 writes bank 0 of ``u_node0`` in scan mode. The capture frame of
  stream 0 is written (24 edges) and later reads of those rows return it (75
  edges), and no port differs. The interface asks for a core reset after
  capture, and after it a slot's words are valid only once a commit into
  it, which writes all 48 words first. Without that reset the output buffer
  of the top reads back words that were never written in capture, so a test
  of the partition's words after capture has no defined output to compare.
- Top 92 inverts the busy term of ``u_node3.u_gain``, and top 102 the OR of
  the other six pipeline busy terms of ``u_node3`` (the ``$or`` output that
  the check inverts, read from its mutated netlist). In both, the root gate
  differs at 15259 edges, always open in the mutant and closed in the RTL
  while the stream is disabled and idle, which changes only power. It never
  closed while the partition was busy, also not at the three mid-frame
  disables of this run, because the releases of the joined streams keep
  the gain stage busy while the write pipeline drains. The gate can close
  early only with no release in flight and the write pipeline still
  holding words of the cut frame. Those words then reach the buffer after
  the enable instead of after the disable, where the restart has already
  returned it to idle. Only a header with a bad marker still counts there,
  and the two orders give different ``DISCARDS`` only when the disable
  reaches the partition in one particular cycle after that header, which
  the interface leaves open (a configuration arrives within 12 core cycles
  and 6 ``hclk`` cycles of its write). The partition's ``smp_valid`` that
  92 delays is not a port of the top.

Not done
--------

The partition's draw over all modules still misses its bar, with survivors
2, 9, 17, 24 and 30. Shift mode is not simulated by the bench, and the
gate-level runs of the sign-off (gatesim) were not run on this branch. The
ECO's bench check passed on the patched copy
(``signoff run signoff/eco/rag_node.toml -j 4 --only design,bench``).
