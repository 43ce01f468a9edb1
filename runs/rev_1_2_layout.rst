Layout of release 1.2
=====================

The register group gates of release 1.2 (specification, Power) went
through three rounds of layout at both levels, each in the working tree and
judged with the full sign-off of each level and the project checks. The
outlines of release 1.1 were kept throughout. The release's own figures are
those of the clean run in ``runs/release_1_2.rst``.

First round: the gates as first written
---------------------------------------

RTL of commit c1ded2a, the top's trees below the gates of commit b7da19b::

    make rag_node && make rag_top
    signoff run signoff/rag_node.toml -j 4 --only power --out build/signoff/p12_node
    signoff run signoff/rag_top.toml -j 4 --only power --out build/signoff/p12_top
    make power-breakdown-rag_node POWER_RUN_rag_node=build/signoff/p12_node
    make power-breakdown-rag_top POWER_RUN_rag_top=build/signoff/p12_top
    signoff run signoff/rag_node.toml -j 6 --record
    signoff run signoff/rag_top.toml -j 6 --record
    make checks

The full runs ran side by side, so the top's LVS could not yet find the
partition signed off and stopped there; the records they wrote were not
kept.

- Power. Sign-off's ``power_mw`` gave 18.869 mW for the partition (23.783
  in release 1.1) and 14.153 mW for the top's own cells (17.272), so the
  block came to about 89.6 mW. ``make power-breakdown-LEVEL`` on these runs
  put the partition's saving in ``u_buffer`` (4.421 to 0.964 mW) and in its
  clock tree (3.991 to 2.615 mW), and the top's in ``u_status`` (1.125 to
  0.136 mW), ``u_cdc`` (1.002 to 0.078 mW), ``u_hub_time`` with the commit
  times (1.057 to 0.630 mW) and its trees (3.071 to 2.208 mW).
- The partition passed every check but the mutant bar, with setup
  +0.664 ns and hold +0.056 ns, and its port registers' mean clock arrival
  (1.960 ns at slow, 0.847 ns at fast) within 0.04 ns of release 1.1's.
- The top failed three checks. ``gatesim``: ``slot_in_range`` of
  ``u_node1`` failed in every run from two of the three random starts
  (review finding R1.2-14). ``clocks``: the port skew of ``clk_core`` in
  func mode was 0.607 ns (limit 0.5), with chains ending on gated
  counters. ``crossings``: the commit time gate's enable from the
  partitions' ``st_commit`` was an unlisted crossing in capture mode
  (R1.2-16). The project's core clock check read 3.615 ns of insertion and
  1.161 ns of skew (limit 0.8), with the ``u_status`` counters latest: the
  tree builder had hung each gate on a leaf of its tree (R1.2-15).

Second round: reset term and lifted gates
-----------------------------------------

RTL of commit 72a566e (every gate open in reset). The top's balance step
moved each gate up its tree and then brought the ungated registers and each
gate's registers of a root mux to one mean arrival (commit cfacd86). A
first version of that step walked only through buffers, while the tree
builder had used inverter pairs, and took macro pins into its target; it
moved one gate of four.

- The core clock check read 3.234 ns and 0.570 ns.
- Flat timing stopped on a tree buffer that a moved gate had left without
  a load, and so without parasitics.
- The partition failed capture-mode setup at slow by 0.684 ns from
  ``rst_core_n`` to its root gate's enable: in scan mode the reset comes
  straight from its pin. The root gates now take the reset term only
  outside scan mode (commit aa88739).

Third round: the RTL of the release
-----------------------------------

RTL of commit aa88739. The balance step removes dangling tree cells.

- The partition passed every check but the mutant bar, with setup
  +0.284 ns (a path in ``u_loop``, release 1.1 +0.704 ns), hold +0.074 ns,
  power 18.877 mW, and port-register arrival 1.870 ns at slow and 0.834 ns
  at fast in func mode, 1.720 ns and 0.770 ns for ``shift_clk``.
- Flat timing missed recovery in capture at slow by 0.106 ns from
  ``rst_core_n`` to ``u_node3``'s enable register: the ECO's hold repair
  had put 0.93 ns of delay cells on the reset trunk for the top's own
  flops, ahead of the partitions' branch too. The capture pass of the ECO
  now gives the trunk's other loads a buffer of their own and keeps the
  nets to the partitions' reset pins from the hold repair (commit
  b81a5d1). Flat timing then met in every mode and corner (capture slow
  +0.682 ns, func slow +0.119 ns on an ``ahb_hwdata`` input), the core
  clock read 3.121 ns and 0.610 ns, and every other project check passed.
- The top's sign-off then passed every check but the mutant bar.
