Power of release 1.1 at workload
================================

Release 1.2 has to draw 10% less than release 1.1 at the same workload,
corner and period. Before any change we split the power of the 1.1 layout
(build inputs of commit 2f4ccfd, the layout of ``runs/release_1_1.rst``) by
group, by unit and by level, from the same activity as sign-off's power check.

How it was measured
-------------------

Sign-off's power check alone was run on each level's final layout::

    signoff run signoff/rag_node.toml --only power --out build/signoff/p11_node
    signoff run signoff/rag_top.toml --only power --out build/signoff/p11_top
    make power-breakdown-rag_node POWER_RUN_rag_node=build/signoff/p11_node
    make power-breakdown-rag_top POWER_RUN_rag_top=build/signoff/p11_top

The first two give ``power_mw`` 23.783 (rag_node) and 17.272 (rag_top alone,
because a run of the power check by itself has no partition figure to add;
the full run of the release gives 112.406 with four partitions at their own
23.783). ``checks/power/breakdown.tcl`` reads the layout, the slow-corner
SPEF and the pin activity that sign-off wrote, takes sign-off's own figure
for each instance, and sorts the instances:

- clock trunks: the top's hand-placed trunk buffers (``clock_h_*``,
  ``clock_root_core``, ``shift_h_*``);
- tree buffers and muxes: every other cell that drives a clock net, with the
  switching power of the net it drives (wire and clock pin capacitance);
- clock gates;
- register clock pins: the internal power that a register draws with every
  pin but its clock held still, found in a second pass with the data and
  output activity of every register set to zero;
- registers, rest: the remainder of each register's power (data and output
  transitions, the output net, leakage);
- combinational logic, port buffers and SRAM macros.

A cell outside a unit's name (repair and hold buffers) is counted with the
unit of its first load. The sums equal sign-off's ``power_mw`` to the last
digit. The top's idle figure comes from the same script with the activity of
the idle run that ``make check-idle-rag_top`` dumps (``VCD`` and ``SCOPE``).

Before the breakdown we checked that sign-off sees what the plan would save:

- The check annotates every pin from the gate-level simulation, clock pins
  included (``unannotated.txt`` is empty at both levels). A gated clock
  takes its own toggle rate: ``u_gate_hclk``'s output toggles 1.5 x 10^6
  times a second in the workload against 2.0 x 10^8 for ``hclk``. So a clock
  gate's saving is one that sign-off counts.
- The SRAM view that the check reads is the slow one
  (``RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C``). Its clock pins carry
  energy by enable: 35.05 per write (``MEN`` and ``WEN``), 29.17 per read
  (``MEN`` and ``REN``), 0 with the port idle and 0.38 to 1.1 with only
  ``REN`` or ``WEN``. A read that is left out saves power that sign-off
  counts.

Level
-----

========================= ========== =========
Level                     mW         Share
========================= ========== =========
four partitions           95.134     84.6%
top's own cells           12.065     10.7%
top's output buffer SRAM  5.207      4.6%
whole block               112.406
========================= ========== =========

The top's own share (cells and its SRAM) is 17.272 mW.

Groups
------

=========================== ========= ====== ========= ======
Group                       rag_node  %      rag_top   %
                            mW               own, mW
=========================== ========= ====== ========= ======
clock trunks                                 0.175     1.0
tree buffers and muxes      3.988     16.8   2.890     16.7
clock gates                 0.003     0.0    0.004     0.0
register clock pins         8.322     35.0   5.289     30.6
registers, rest             3.252     13.7   1.834     10.6
combinational logic         3.074     12.9   1.801     10.4
port buffers                0.046     0.2    0.071     0.4
SRAM macros                 5.097     21.4   5.207     30.1
total                       23.783           17.272
=========================== ========= ====== ========= ======

The clock network (trunks, tree and register clock pins) is 52% of a
partition and 48% of the top. A register draws about 3.1 uW at its clock pin
whenever its tree runs, whether or not its value changes, against about
1.2 uW on average for its data and output.

Units of the partition
----------------------

=================== ====== ========== ======== ======== ======= ======
Unit                Flops  Total, mW  Reg.     Reg.     Logic   SRAM
                                      clock    rest
=================== ====== ========== ======== ======== ======= ======
``u_farrow``        727    5.616      2.117    1.931    1.568
``u_buffer``        1260   4.421      4.073    0.152    0.196
clock tree, roots          3.991
``u_bank0/1``              5.170                        0.072   5.098
``u_gain``          168    1.590      0.526    0.382    0.683
``u_loop``          256    1.091      0.815    0.099    0.177
``u_deframer``      82     0.481      0.244    0.218    0.019
``u_crc``           33     0.370      0.095    0.093    0.183
``u_descrambler``   56     0.366      0.164    0.141    0.061
``u_unpack``        59     0.343      0.176    0.147    0.020
other               35     0.344      0.113    0.090    0.141
=================== ====== ========== ======== ======== ======= ======

Units of the top
----------------

=================== ====== ========== ======== ======== ======= ======
Unit                Flops  Total, mW  Reg.     Reg.     Logic   SRAM
                                      clock    rest
=================== ====== ========== ======== ======== ======= ======
``u_out_fifo``      171    6.395      0.507    0.381    0.301   5.207
trunks, tree, roots        3.071
``u_sum``           344    2.477      1.063    0.945    0.470
``u_status``        302    1.125      1.117    0.007    0.001
``u_hub_time``      245    1.057      0.850    0.132    0.075
``u_cdc``           269    1.002      0.993    0.006    0.003
``u_framer``        73     0.909      0.211    0.259    0.439
``u_arbiter``       149    0.696      0.506    0.104    0.087
``u_ahb``           160    0.005      0.004    0.001    0.001
other               13     0.535      0.039    0.000    0.496
=================== ====== ========== ======== ======== ======= ======

``u_hub_time`` includes ``commit_time_reg`` of ``rag_top`` (128 flops,
0.437 mW), which its first load names. "other" at the top is the port
buffers, the root cells and the scan control.

Idle, top's own cells
---------------------

With every stream disabled the top's own cells draw 3.663 mW (the SRAM is
idle): trunks 0.175, tree 1.130, register clock pins 2.102 (``u_cdc`` 0.994,
``u_hub_time`` 0.937), other registers 0.136 and logic 0.107 mW. The
crossings' registers are the largest part, because they sit on the free
``clk_core`` and ``hclk`` trees and hold a configuration that changes only
on a register write.

The largest contributors and what drives them
---------------------------------------------

- Slot records and block marks (``u_buffer``, 1,260 flops, 4.07 mW of clock
  pin in each partition, 16 mW in the block). ``record_timestamp`` (672
  flops), ``record_frame`` (210), ``block_marks`` (168) and the reference
  registers are clocked every cycle while the stream runs, but a record
  loads once a frame (every 75 cycles at 100 Msample/s) at the commit, and
  a mark at the commit and at each block start.
- Partition SRAM reads (about 3 of the 5.1 mW). Port B is enabled on 80% of
  the cycles, because every release reads both banks. The write port is
  enabled on 30% of the cycles, once for every payload word.
- Clock tree buffers (4.0 mW in each partition, 2.9 mW at the top). They
  drive every register every cycle. The part below a register group that is
  gated stops with it.
- Interpolator registers (``u_farrow``, 727 flops, 4.0 mW). They load on
  every counting release, 85% of the cycles at full load, so gating them
  saves little.
- Status counters (``u_status``, 302 flops, 1.12 mW of clock pin). They
  count frames, so each loads once a frame at most.
- Crossing registers (``u_cdc``, 269 flops, 0.99 mW, the same at idle). The
  held configuration and status words load only on a register access or a
  status read.
- Commit times (``commit_time_reg``, 128 flops, 0.44 mW). Each word loads at
  its stream's commit.
- Output buffer SRAM (5.2 mW). Each summed sample is written once and read
  once, so every access carries a word that the port shows.

The plan that follows from this is in the specification (Power).
