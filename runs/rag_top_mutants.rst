Mutant check of the top
=======================

The top's mutant check draws 30 mutants over all modules, of which 26 must be
caught, and 20 in control logic, of which 14 must be caught. The last full
sign-off (``signoff_final``) left it open at 25 of 30. Survivor 2, the
``hclk`` view of the core reset released one edge early, changed only a
status read issued in the first ``hclk`` cycle after a core reset, and the
interface then allowed that read to end with OKAY or ERROR.

The interface now gives the release timing of both resets in edges (section
Resets, Release timing). A status read whose address phase ends at or before
the second ``hclk`` edge after the core leaves reset ends with ERROR, and one
that ends later gets OKAY, except where a synchronizer samples a change within
1 ns of its edge. The reference model holds the same rule, and ``reset_core``
now expects ERROR of the read in the first cycle, with the release placed so
that the end of the reset comes 1 to 2.55 ns before an ``hclk`` edge. There
survivor 2 answers OKAY::

    status read in hclk cycle 1 after the core reset: OKAY
    BENCH FAIL

The same pass fixed the time at which the links open after a core reset, the
sets that reach the core when configuration writes meet in the crossing and
the exact length of ``DROP_WAIT``, each with a check (review rows S-13 to
S-16). None of these changes the RTL or the draw.

Results
-------

The "before" figures are those of the last run in
``build/signoff/rag_top/mutants/mutants.csv``. The "after" figures come from::

    signoff run signoff/rag_top.toml -j 4 --only design,bench,coverage,mutants --out build/verif/top-function

which ended with::

    PASS  mutants      2 of 2 items passed, 452 s
    SIGNOFF PARTIAL rag_top (not signed off): 4 passed; not run: lock, gatesim, ...

====================== ================= =================
Draw                   Before            After
====================== ================= =================
All modules            25 of 30          26 of 30
Survivors              0, 2, 13, 18, 23  0, 13, 18, 23
Control logic          15 of 20          15 of 20
Survivors              93, 94, 100,      93, 94, 100,
                       110, 112          110, 112
Replaced as equivalent 96, 97, 101       96, 97, 101
====================== ================= =================

Survivor 2 is caught by ``reset_core``. The bench, design and coverage checks
passed in the same run, and the pending row of the mutant check is gone.

Survivors left
--------------

No test of stated behaviour at the ports reaches the four survivors of the
first draw:

- 0 lets bank 0 of ``u_node0`` be written in scan mode. It shows only if a
  func-mode read returns pairs written in capture mode with no core reset in
  between, and the interface leaves the buffers undefined from capture mode
  to the next core reset.
- 13 releases the reset synchronizer of ``u_node2`` one ``clk_core`` edge
  early. At that edge the top's own synchronizer still holds the default
  configuration, so ``cfg_enable`` is low, the partition's clock gate stays
  closed and no port changes.
- 18 keeps the configuration resend flag through a register port reset. The
  resend carries the default set that the core already holds, and without it
  a write in the first cycle after the reset reaches the core sooner, which
  no rule forbids.
- 23 opens the shift group clock gates in func mode, where they feed only the
  deselected inputs of the clock muxes. It costs power only.

The control draw is unchanged at 15 of 20, above its bar of 14, with the
same five survivors. They were not examined in this pass.

The partition's bench is the same file, so its function checks were run once
afterwards::

    signoff run signoff/rag_node.toml -j 4 --only design,bench,coverage,mutants --out build/verif/node-function

    PASS  mutants      2 of 2 items passed, 218 s
    SIGNOFF PARTIAL rag_node (not signed off): 4 passed; not run: lock, gatesim, ...

Against the last run in ``build/signoff/rag_node``, its draws went from 26 to
27 of 30 and stayed at 16 of 20. The new catch is partition mutant 7 (the
clock gate's busy term inverted), caught by ``join``. Survivors 9, 15 and 31
of the first draw and 93, 98, 100 and 111 of the control draw remain.

Not run
-------

Only design, bench, coverage and mutants were run. Gate-level simulation,
which runs the bench on the netlists, was not run here. The bench passed in
Verilator and in the four-state simulator (``tools/simulate.sh``) on the RTL.
A first run of this check was discarded, because the vectors were rewritten
while its mutant runs read them, and mutant 96, which the next run proved
equivalent, failed there.
