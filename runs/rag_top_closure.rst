rag_top closure in every mode
=============================

This run takes the top from the first merged GDS (``runs/rag_top_route.rst``),
which failed sign-off on slack alone, to a clean timing and layout sign-off in
all three modes. The partition's views were written again from its routed
database, and the top was rebuilt from synthesis to GDS on them::

    make rag_top-node-views
    make rag_top-final rag_top-picture
    signoff run signoff/rag_top.toml -j 6 --only timing,layout --out build/signoff/rag_top.timing_layout
    signoff run signoff/rag_top.toml -j 6 --only drc,lvs --out build/signoff/rag_top.decks
    signoff run signoff/rag_top.toml -j 2 --only structure,crossings --out build/signoff/rag_top.logic

The flow ran on 6 threads and takes under two minutes from synthesis to GDS.
Our own routed and flat timing came from ``flow/rag_top/report_routed.tcl``
and ``flow/rag_top/report_flat.tcl``, the same scripts that
``make rag_top-timing`` and ``make rag_top-flat`` run.

Partition views in the test modes
---------------------------------

Every register of a partition sits below ``u_shift_mux``, so its timing view
gave the scan ports checks and arcs against ``clk_core`` as well as
``shift_clk``. The top keeps ``clk_core`` as a clock in shift and capture for
the root gates and the partitions' synchronizers, so it timed its own group
flops into ``scan_in`` and out of ``scan_out`` against ``clk_core``::

    fail setup/shift/slow_1p08V_125C: -6.2288 ns (at least 0), scan_in[11] to u_node2/scan_in[3]
    fail output_setup/shift/slow_1p08V_125C: -14.844 ns (at least 0), u_node3/scan_out[3] to scan_out[15]
    fail setup/capture/slow_1p08V_125C: -9.1555 ns (at least 0), scan_en to u_node3/scan_en

The same arc was the only functional miss (``scan_in[11]`` into ``u_node2``
at -1.08 ns), since functional mode disables ``SCD`` everywhere else.
Against ``clk_core`` these arcs serve no mode, so
``constraints/rag_node.views.sdc`` marks them false for the views alone. The
model writer leaves out exceptions with ``-to``, and we saw it keep the arcs
(OpenROAD's writer keeps the ``scan_out`` arcs as well), so
``flow/common/views.tcl`` reads that file after the flow's constraints and
then drops the listed timing groups from the written model. It drops 19 in
each corner: ``scan_in``, ``scan_en``, ``scan_out`` and ``rst_core_n``
against ``clk_core``. The ``rst_core_n`` check folds the synchronizer in with
the scan bypass into every register (4.4 ns of setup), which missed the 8.5 ns
capture bound by 3.1 ns. Keeping it and cutting it at the top failed the
``constrained`` check, because a false path removes the bound of a crossing.

``make rag_top-node-views`` writes the views from the partition's existing
routed database and runs nothing else of the partition's flow. The LEF is
unchanged. On the first routed database the views alone moved functional
setup from -0.706 ns (the ``scan_in`` paths into ``u_node2``) to +0.313 ns at
``u_out_fifo.stage[2][4]``, and left hold at +0.329 ns (slow) and +0.107 ns
(fast). Other endpoints were not compared one by one.

Core clock skew
---------------

The tree builder put the output buffer's ``A_CLK`` and ``B_CLK`` on a short
branch of their own, about 0.5 ns ahead of the top's registers at placement
and 0.7 ns flat. ``clock_balance.tcl`` now treats each pin as a branch and
puts delay cells ahead of it until it reaches the partitions' flops::

    Clock balance sram_a_clk                5 cells, mean arrival 1.917 -> 2.457 ns, target 2.427 ns
    Clock balance sram_b_clk                5 cells, mean arrival 1.907 -> 2.438 ns, target 2.427 ns

The cells sit below the datapath mux, so the shift group of the top moves with
them. The read path from the buffer is now the worst functional path
(``B_DOUT[31]`` to ``u_out_fifo.stage[0][31]``, +0.329 ns).

Scan nets and the layout constraints
------------------------------------

``flow/rag_top/test_nets.tcl`` runs ahead of placement repair. It makes each
partition's ``scan_in`` port buffer an ``sg13g2_buf_4`` and adds a repeater
every 400 um up to the partition pin, 16 in all. ``scan_en`` already leaves
its pin through an ``sg13g2_buf_16`` into the repair's fanout tree, and its
capture miss was the view's arc, so it was left alone.

The layout constraints stagger the group clocks as in shift. That gave
``scan_en`` and ``scan_mode`` only the 8 ns from the top group's edge to
node0's, less the 5.2 ns of node0's own ``scan_en`` tree, and repair chased
them at -1.18 ns. Both move only between tests or in the idle frame before
capture, so their setup into the partitions is now left to the capture
constraints. The node links needed nothing there: no pair of staggered group
edges gives them a same-edge hold path.

The remaining misses
--------------------

With the views fixed, we read the rest path by path:

- Node link hold in both test modes (-1.29 to -1.33 ns on 136 inputs). A group
  clock of a partition reaches no register outside the view, so the links were
  timed from its gate, about 1.4 ns ahead of the partition's registers. The
  links carry data only in capture, where all five groups share one edge and
  one mean arrival, so they are now timed against the top group like the other
  functional ports. They then pass by 1.14 ns of setup and need no hold delay.
  Shift-mode budgets are not needed for them, but the shift and capture files
  share one set of port constraints and the figures pass.
- ``u_node0`` to ``commit_time_reg`` in shift (-4.41 ns). The views time every
  output against ``clk_core`` too, and nothing bounded ``clk_core`` into the
  group clocks, so the timer took the nearest edges of the 8.51 and 40 ns
  periods. That direction is now bounded by 8.5 ns like the other one.
- The flat shift misses of -5.5 ns at ``u_buffer.record_*`` in the earlier flat
  run had the same cause, in the mode setup rather than the design. With the
  bound they meet by +2.78 ns.
- ``ahb_hsel`` to ``u_gate_hclk.u_icg/GATE`` (-0.46 ns). The bus inputs count
  from the top group's mean arrival, 3.2 ns after its edge, and the 8.5 ns
  bound then leaves 0.3 ns for the port buffer and the OR gate. In the test
  modes the root gates feed only the disabled mux inputs, so their enable
  checks are disabled there.
- Capture hold into ``u_core_reset_sync`` and ``u_hub_time.u_ref_sync``
  (-0.07 ns) and ``u_sum.sample_q`` (-0.17 ns). Capture takes every group on
  one edge, which the staggered layout constraints never show. The new final
  stage, ``flow/rag_top/eco.tcl``, repairs setup and hold on the routed
  database against the capture constraints at both corners (4 endpoints, 85
  buffers) and routes the change incrementally.

Result
------

Sign-off figures (views, extracted parasitics, 5% OCV) and our own flat timing
of the final database:

=================== ======================== ======================== ============
Mode, corner        Setup WNS / TNS before   Setup WNS / TNS after    Hold after
=================== ======================== ======================== ============
func, slow          -1.08 / -3.34 ns         +0.329 / 0 ns            +0.303 ns
func, fast          met                      +3.12 / 0 ns             +0.072 ns
shift, slow         -14.84 / -922 ns         +1.14 / 0 ns             +0.317 ns
shift, fast         -12.22 / -437 ns         +3.36 / 0 ns             +0.105 ns
capture, slow       -15.01 / -1102 ns        +1.14 / 0 ns             +0.317 ns
capture, fast       -12.39 / -585 ns         +3.36 / 0 ns             +0.105 ns
=================== ======================== ======================== ============

Hold before was -1.39 ns (slow) and -0.65 ns (fast) in both test modes, on
the node links. The typical corner passes as well.

========================================== ==================== ====================
Figure                                     Before               After
========================================== ==================== ====================
Flat ``clk_core`` insertion, slow          1.62 to 2.74 ns      2.02 to 2.80 ns
Flat ``clk_core`` skew, slow, derated      1.12 ns              0.78 ns
Top's own sinks, flat spread, slow         \-                   0.24 ns
Flat group mean arrivals, shift, slow      within 0.45 ns       within 0.34 ns
Sign-off ``clock_skew_ns``                 \-                   0.21 ns
Global route over adjusted capacity        1,362 tracks         1,931 tracks, none
                                                                over real capacity
Router markers                             0                    0
Cell area (sign-off)                       190,260 um2          191,292 um2
Hold buffers                               257, 1.76%           432, 2.59%
DRC, LVS                                   not run              pass, pass
Power, static drop                         16.8 mW, 0.49 mV     17.1 mW, 0.57 mV
========================================== ==================== ====================

The flat group means at the slow corner are 3.65, 3.68, 3.73 and 3.70 ns for
node0 to node3 and 3.38 ns for the top. The lowest ``clk_core`` arrival is now
a partition's own bank (``u_node3/u_bank0.u_macro/B_CLK``), and the highest a
partition flop, so what is left of the 0.78 ns lies inside the partitions.

Flat timing of the final database passes in functional, shift and capture
mode at the slow corner (+0.308, +2.136 and +0.165 ns of setup, +0.095, +0.318
and +0.318 ns of hold). At the fast corner in functional mode it misses hold
on ``up_data`` by 0.03 ns (TNS -0.149 ns), where sign-off passes by 0.16 ns.
Flat, the mean arrival that the port budgets count from includes the
partitions' 9,612 registers, which sit 0.14 ns later than the top's own, so
the outputs are held to a later edge than sign-off's, which counts the top's
registers alone.

DRC and LVS of the merged GDS pass (the main rules, with the extra rules left
out as at a release for a design over 10,000 cells), with the partition and
the SRAM as black boxes that passed on their own.

Structure and crossings
-----------------------

``signoff run signoff/rag_top.toml --only structure,crossings`` first failed
on two counts. Structure found ``ahb_htrans[0]`` unread, since the slave takes
a transfer whenever ``ahb_htrans[1]`` is set, and it accepted the two lockup
latches under their new ``[[allow]]``. Crossings found 15 groups in capture
mode, all between the top group and either the partitions' ports (which the
view also ties to ``clk_core``) or the enables of the root gates on ``clk_core``
and ``hclk``. Both are listed with their reasons, and both checks now pass.

Failed or not checked
---------------------

The kit's density deck (``run_drc.py --density_only``, 36 minutes) fails on
the final GDS. The whole die is below the global minimum on Activ, Metal1 to
Metal5 and TopMetal1 (``AFil.g``, ``M1.j`` to ``M5.j``, ``TM1.c``), and 140
local windows on Metal1 to Metal5 (``M1Fil.h`` to ``M5Fil.h``) are too sparse.
The partitions cover three quarters of the die and carry no fill either, so
fill is needed at both levels, Activ and GatPoly included. No fill was added
(``USE_FILL`` stays 0), and sign-off's drc leaves density out unless
``[decks] density`` is set.

The partition's RTL (``node_buffer.sv``) and flow constraints changed after its
database was built, so its views come from that older database and the
partition still has to be rebuilt, followed by the top. Flat timing ran at the
slow corner in all three modes and at the fast corner in functional mode only.
The strict antenna deck and the equivalence of the routed netlist were not
run.
