rag_top hold at the fast corner
===============================

The final pass of ``signoff_final`` left the top with +0.006 ns of hold in
func mode at the fast corner, the thinnest margin of the design. This record
reads the worst hold paths there, finds why the routed repair left them so
thin, and follows the fix through the re-laid top to sign-off.

Worst paths before
------------------

The ten worst hold endpoints at the fast corner in func mode, from the
sign-off report of commit 43b9457, read again in a layout session with
sign-off's constraints and its minimum-RC parasitics (the same worst slack,
+0.0063 ns):

=================================================== ========== ======================================
Endpoint                                            Slack (ns) Start
=================================================== ========== ======================================
``u_out_fifo.u_buffer.u_macro/A_DIN[24]``           +0.006     ``u_framer.write_data[24]``
``A_DIN[8]``                                        +0.032     ``u_framer.write_data[8]``
``A_DIN[13]``                                       +0.064     ``u_framer.write_data[13]``
``A_DIN[21]``                                       +0.079     ``u_framer.write_data[21]``
``A_DIN[17]``                                       +0.089     ``u_framer.write_data[17]``
``A_DIN[6]``                                        +0.091     ``u_framer.write_data[6]``
``B_ADDR[5]``                                       +0.093     not read
``A_DIN[0]``                                        +0.098     ``u_framer.write_data[0]``
``A_MEN``                                           +0.099     not read
``B_ADDR[7]``                                       +0.100     not read
=================================================== ========== ======================================

All ten end on pins of the top's output buffer SRAM. None lies at a
partition pin, a lockup latch, a crossing or the shift mux. The next are
the hclk synchronizers (``u_hreset_sync`` stage 2 at +0.110 ns, the
acknowledge synchronizers at +0.170 ns) and the two lockup latches
(``scan_lockup_17`` +0.159 ns, ``scan_lockup_16`` +0.174 ns). Shift and
capture were at least +0.094 ns.

They are the worst for three reasons that add up:

- The SRAM's hold time on its data, address and enable pins is 0.34 ns at
  the fast corner, several times a flop's.
- The SRAM's clock pin is balanced against the partitions' registers by
  five buffers, so it sees the edge about 0.12 ns after the framer's flops
  that launch the data.
- The routed repair (``flow/rag_top/eco.tcl``) timed both corners with the
  flow's nominal extraction, which also carries the platform's via
  resistance, a tenth of the technology LEF's. It met its 0.05 ns margin on
  that view (+0.043 ns on ``A_DIN[24]``), but at sign-off's minimum RC the
  wires are faster and the same path had +0.006 ns.

Fix
---

The cause is the repair's view of the wires, so the fix goes there and not
into more margin. The routed repair of both levels now extracts as
sign-off does: the cut layers get the technology LEF's resistance, the slow
corner takes maximum RC and the fast corner minimum RC
(``flow/common/rc_corners.tcl``, described in ``doc/integration.rst``,
Views). The hold margin stays at 0.05 ns. The partition's views are now
written from the same corner parasitics, so the top was laid out again from
its floorplan on them.

Two further misses showed in the project's flat timing on the re-laid top
and were fixed in the same pass:

- The ``up_*`` outputs missed hold by up to 0.024 ns at the fast corner
  flat, because there the port budgets count from a mean arrival over every
  ``clk_core`` register, the partitions' included, which lies 0.18 ns after
  the top's own. The top's layout constraints ask 0.25 ns more hold of
  these outputs (``constraints/rag_top.flow.sdc``). A first value of 0.1 ns
  left -0.018 ns.
- The next layout missed capture recovery on ``rst_core_n`` into
  ``u_node3``'s enable register by 0.325 ns flat at the slow corner, through
  a ``buf_1`` and a ``buf_2`` driving 0.15 and 0.18 pF. The routed repair
  now raises every plain buffer of the core reset tree to ``buf_8`` (four
  cells), which gave +0.761 ns.

The hold buffer share stays far below its limit (see the final run).
Setup is not affected by the hold repair; the top's worst setup moved with
the new partition views, whose slow outputs are 0.14 ns later on average.

Result
------

The final layouts (commit 7034bab) were signed off with ``make signoff``
(``runs/signoff_release.rst``). Sign-off's worst hold at the fast corner in
func mode:

=================================== ============= =============
Figure                              Before        After
=================================== ============= =============
Worst hold, sign-off (func, fast)   +0.006 ns     +0.076 ns
Worst setup, sign-off (slow)        +0.375 ns     +0.197 ns
Flat hold, func fast                +0.027 ns     +0.011 ns
Flat setup, worst of every mode     +0.381 ns     +0.118 ns
Hold buffer share of the top        2.60%         2.84%
=================================== ============= =============

The five worst hold endpoints are still pins of the output buffer SRAM, now
from +0.076 to +0.084 ns (write data from ``u_framer.write_data`` and read
address from ``u_out_fifo.read_pointer``), followed by the ``u_hreset_sync`` stage at
+0.109 ns, ``scan_lockup_16`` at +0.165 ns and the acknowledge and reset
view synchronizers at +0.170 to +0.178 ns. Shift and capture are at least
+0.110 ns flat. The flat func figure is ``scan_out[17]`` in func mode,
where the flat mean arrival lies later than the top's own, as above; it was
not raised further, because each change of the layout constraints lays out
the top again. The worst setup moved from +0.375 to +0.197 ns because the
partition's slow view now carries maximum RC and the kit's via resistance,
which makes its outputs about 0.14 ns later. The worst flat setup, +0.118 ns
in func at the slow corner, is inside the framer's CRC.

Commands::

    make rag_node rag_top
    make NUM_CORES=4 check-flat-rag_top
    make signoff

Not run: a search of hold margins or buffer sizes; the fixes above are the
only changes.
