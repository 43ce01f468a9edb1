Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. DR-1 to DR-11 are the findings of the first review, R2-1 to R2-6
those of the second, S-1 to S-11 were found while writing the specification,
S-12 by the flat timing check, S-13 to S-16 by a pass over what the
interface left open at the ports, and S-17 and S-18 by the closure of the
top's hold. R1.1-1 onwards are the findings of the review of revision 1.1,
the packed elastic buffer that answers S-2. R1.2-1 to R1.2-5 are the
findings of the review of the release 1.2 plan (power recovery), and R1.2-6
to R1.2-13 those of a second review of its specification (Power), made with
the power breakdown of release 1.1. R1.2-14 to R1.2-16 were found by the
sign-off runs and project checks of the first release 1.2 layout. R1.3-1 to
R1.3-5 are the findings of the review of the release 1.3 plan (spare cells)
and its metal-only change of release 1.3.1, and R1.3-6 to R1.3-9 were found
while building them. R1.3-10 to R1.3-12 were found by the short register
port reset runs of release 1.3.3, and R1.3-13 and R1.3-14 by the SRAM pin
rule monitor of release 1.3.4. R1.4-1 to R1.4-5 are the findings of the
review of the release 1.4 plan (memory self-test), and its lesser points
share their own row. R1.4.1-1 to R1.4.1-5 are defects of the release 1.4 RTL
found after its layout, mended in release 1.4.1, R1.4.2-1 and R1.4.2-2
are defects of the release 1.4.1 RTL, mended in release 1.4.2, and R1.4.3-1
is a defect of the release 1.4.2 RTL, mended in release 1.4.3. A row marked
open names the change that would close it.
A row that is not covered names the reason.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Node0 with 2 us of fiber is enabled alone. ``rd_time`` tracks hub
       time with no lag, so node0's newest pair is always 2.7 us older and
       the stream never holds. Node3 with 9 us, enabled later, never joins.
     - serious
     - The output runs ``OUT_DELAY`` behind hub time. A sample is due at
       ``rd_time + OUT_DELAY``, a stream joins when header 0 of an output
       frame is issued if it holds then, and one that does not is flagged
       ``LATE``.
     - Run ``join``: streams enabled one at a time with short, then long
       fiber delays, and one beyond ``OUT_DELAY``.
   * - DR-2
     - The last stream is disabled, or ``hresetn`` is pulsed alone, at sample
       30 of a frame. The datapath gate closes with 19 samples in flight, the
       frame never closes and ``up_valid`` can stay high. A partition gate
       closing with releases in flight replays stale samples later.
     - serious
     - Each root gate stays open while its logic is busy (stream enabled,
       releases in flight, frame open, buffer not empty, ``up_valid`` high),
       and ``rd_time`` is reloaded from hub time on restart.
     - Run ``disable`` (last streams leave mid-frame) and run
       ``reset_hclk`` (register port reset alone mid-frame).
   * - DR-3
     - ``up_ready`` is 1, 0, 1, 1. Advancing on the registered value loses
       W1 and shows W2 twice.
     - serious
     - The live ``up_ready`` loads the output register, with a two-entry
       skid stage behind it.
     - Run ``ready``: random ``up_ready``, with a scoreboard that checks
       every word once, in order.
   * - DR-4
     - Frame k fails its CRC and frame k+1 is written in its place. Reads of
       frame k then return frame k+1, 640 ns off, and a four-frame gap is
       invisible to an 8-bit tag.
     - serious
     - 16 frame slots, each frame written to the slot of its frame number. A
       failed frame leaves its blocks unmarked, and the older pairs in the
       slot of a missing frame fail the tag check, so either contributes
       zero. Refined by R2-1, S-4 and S-5.
     - Run ``faults``: a CRC error, a truncated frame and gaps of one and
       three frames on one stream. Three is the largest gap that
       ``1 <= m <= 4`` accepts, and a longer one starts a new time base.
   * - DR-5
     - ``up_ready`` low for 2 us queues about 200 words, which drain at 0.11
       word a cycle, so for about 16 us a sample waits far longer than 24
       cycles with ``up_ready`` high.
     - serious
     - Releases limited by the output buffer fill, since replaced by the
       22-token rule of R2-4.
     - The RTL's latency assertion, in every run, and run ``ready``.
   * - DR-6
     - The bus is idle and ``rst_core_n`` pulses. The crossing's ``hclk``
       side sits on the gated tree, never sees the core leave reset and does
       not send the configuration again.
     - serious
     - A free-running ``hclk`` branch for the crossings and the ``hresetn``
       synchronizer. An access waiting on the crossing ends with ERROR when
       the core reset is seen.
     - Runs ``reset_core`` and ``reset_hclk``: each reset alone in
       mid-traffic, with the bus idle, and an access in the first cycle
       after each reset.
   * - DR-7
     - TopMetal2 runs east-west and the taps are on the north and south
       edges. Partitions 1 and 2 and the middle of the spine have no path to
       a tap.
     - serious
     - Full-height TopMetal1 straps over the spine and the west margin,
       TopMetal1 bridges across the channels, horizontal TopMetal2 straps.
       IR shares re-derived as 1.1% top and 0.5% partition.
     - The supply test of the placement check (``make rag_node-check``),
       and the sign-off grid and IR checks of both levels: drop 0.063%
       (partition) and 0.194% (top with its partitions) at workload power. The shift IR check
       (``make checks``) gives 0.253% and 0.745% at 1.25 times the larger of
       workload and shift power, against 0.625% and 1.375%. Figures in
       ``runs/signoff_final.rst``.
   * - DR-8
     - Group spread 0.8 ns, 1.5 ns between group mean arrivals and 0.35 ns
       of OCV put node3's latest sink at 28.8 ns and the top's earliest at
       34.5 ns, 5.7 ns apart.
     - serious
     - Group arrivals within 0.5 ns of each other, spread within a group at
       most 0.8 ns, separation measured flat with OCV at both corners.
     - The stagger check (``make check-stagger-rag_top``) on flat
       shift-mode timing with OCV, all five pairs including the top against
       node0: at least 7.11 ns at slow and 7.64 ns at fast, group means
       within 0.24 ns, spread at most 0.50 ns.
   * - DR-9
     - 3.5 ns in the top and 4.0 ns in the partition for ``rd_en`` leave
       0.75 ns of 8.25 ns against 0.8 ns of skew and 0.4 ns of OCV.
     - minor
     - 3.0 ns in the top and 3.5 ns in the partition, against propagated
       clocks.
     - Flat timing (``make check-flat-rag_top``) of ``rd_en`` to both banks
       of every partition, 16 paths: at most 1.86 ns in the top and 1.76 ns
       in the partition at slow, setup met.
   * - DR-10
     - With 4.4 ns of insertion delay an ``up_*`` register misses the 3.4 ns
       output budget and the node inputs miss hold.
     - not a fault
     - Port budgets count from the mean clock arrival at the port registers,
       as sign-off does, and the chip balances to that arrival. Inputs still
       get hold buffers.
     - Sign-off constraint, clock and slack checks in func mode at the top.
   * - DR-11
     - Capture pulses all five groups together, about five times the
       current of one staggered shift edge.
     - minor
     - No change. Only shift must be staggered, capture comes once a pattern
       against some 700 shift cycles, and one capture edge gives ATPG one
       capture clock.
     - The shift IR check (``make check-shift-rag_top``): 666 pC at the
       capture edge with all five groups, against 199 pC for a partition's
       shift frame and 172 pC for the top's own, 3.4 times the largest group.
       The charge is reported, not judged.
   * - R2-1
     - The slot is taken from the timestamp. A node 100 ppm fast overwrites
       a slot every 10,000 frames, and a slow one skips one.
     - serious
     - The slot advances from the last committed frame by the rounded
       timestamp difference.
     - Run ``skew`` (one stream 1000 ppm off, checking that no slot is
       skipped) and run ``workload`` (streams up to 100 ppm off).
   * - R2-2
     - A bit error in a header timestamp sends the frame's payload over a
       good frame that has not been read, before the CRC is checked.
     - serious
     - The header is checked against the last committed frame before any
       write (``1 <= m <= 4``, residue within 256), and a new time base
       needs two consecutive CRC-good frames that agree. See S-5.
     - Run ``faults``: bit 6 of the sample index (timestamp bit 14) flipped
       both ways in one header each, with the CRC failing.
   * - R2-3
     - After a core reset hub time has no way back to the nodes' time base,
       because ``time_ref`` carries no count.
     - serious
     - Hub time is loaded from the first committed timestamp of stream
       ``TIME_SOURCE`` plus ``LINK_DELAY``. See S-3.
     - Run ``reset_core``, with the nodes' timestamps near 9,000,000.
   * - R2-4
     - The release rule let latency rise well above 24 cycles after a short
       stall.
     - serious
     - A token (sample, header or trailer) is issued only while fewer than 22
       issued tokens are not yet transferred at the port.
     - Run ``ready`` (short receiver stall), and the RTL's latency
       assertion.
   * - R2-5
     - After a long receiver stall the output sent zeros for many times the
       stall.
     - serious
     - The arbiter resynchronizes when hub time runs more than 64 periods
       ahead of ``rd_time + OUT_DELAY``.
     - Run ``ready`` (long stall), which checks ``RESYNCS`` and current data
       afterwards.
   * - R2-6
     - The 9.5 us skew budget left out the slot still being read: the writer
       cleared a whole slot that the reader was in.
     - serious
     - Valid marks on 8-pair blocks. The budget re-derived with the link's
       burst and 64 periods of lag: ``OUT_DELAY`` from ``f_max + 124`` to
       ``f_min + 997``, skew up to 873 periods (8.7 us). See S-1 and S-2.
     - Run ``skew``, with 890 periods of skew and no receiver stall.
   * - S-1
     - The upper bound was taken from the first block of a frame
       (``f_min + 1015``). A burst writes its last block 42 cycles later but
       56 pairs further on, while the reader moves 36 pairs.
     - minor
     - Upper bound in the specification is ``f_min + 997``, from the last
       block.
     - Run ``upper``: the nearest stream on the upper bound with burst
       frames, and 72-cycle receiver stalls that bring the lag to about 61
       periods. ``DISCARDS`` and ``RESYNCS`` read zero and every sample is
       exact.
   * - S-2
     - The buffer covers 873 periods (8.7 us) of skew, against about 10 us in
       the requirements. Nodes at 1 us and 10 us have no valid
       ``OUT_DELAY``.
     - serious
     - None within release 1.0's buffer of 1024 tagged pairs. Revision 1.1
       packs the payload words, so the same banks hold 21 slots (1,344
       pairs) and the bounds allow 1193 periods (11.9 us), with R1.1-1 to
       R1.1-10 from its review.
     - Run ``upper``: 1193 periods of skew with the end streams on both
       bounds and the receiver stalls of S-1, with no lost pair and no
       drop. Run ``skew``: 1050 periods with ``TIME_SOURCE`` on the nearest
       stream.
   * - S-3
     - Hub time is loaded by whichever enabled stream commits first, and its
       offset follows that stream's latency. With nodes at 100 and 600
       periods, an ``OUT_DELAY`` that suits one loader overflows the near
       stream or starves the far one after a core reset lets the other load.
       The usable skew is 436 periods (4.4 us).
     - serious
     - Fixed: ``CTRL.TIME_SOURCE`` names the one stream whose commit loads
       hub time, which restores the 873-period skew.
     - Run ``reset_core``, second reset: ``TIME_SOURCE = 3`` and stream 0
       commits first. ``HUB_TIME`` must read stream 3's timestamp plus
       ``LINK_DELAY`` (stream 0's is 300 periods off), and all four streams
       rejoin.
   * - S-4
     - ``hold`` treats a frame as resolved only when a later frame commits.
       A CRC error on the farthest stream at ``OUT_DELAY = f_max + 124``
       keeps ``hold`` low for a frame, and the stream is dropped for one to
       two output frames. DR-4's fix said a lost frame does not stop ``hold``.
     - serious
     - Fixed: a frame whose header was accepted is resolved when it
       commits, ends bad or overflows (``n_done``). Frames that never arrive
       are S-11.
     - Run ``lower``: a CRC error on the farthest stream 3 periods above
       ``f_max + 124``, with ``DROP_WAIT`` at 1, so a frame resolved later
       than a commit would drop the stream. ``DROPS`` reads zero.
   * - S-5
     - Skip and overflow marks can invalidate a slot the reader still needs.
       Near the upper bound, bit 15 of a timestamp set in error gives ``m = 3``
       and marks the slot of frame n+1 invalid while the reader is still in
       the frame 16 earlier. An overflow also marks invalid the older frame
       that caused it.
     - minor
     - Fixed: a mark is cleared only when its block is about to be written
       and set only by a commit. Skips and overflows leave marks alone, and
       older pairs fail the tag check for the new frame number.
     - Run ``upper``: bit 15 of a timestamp of the nearest stream set in
       error, with that stream on the upper bound. The frame overflows
       (``DISCARDS`` 1, ``FRAMES_BAD`` 0), and the frames that the reader
       has yet to read stay exact.
   * - S-6
     - Group arrival taken as the arithmetic mean lets a sink lie 0.8 ns from
       it, so 8 - 0.5 - 0.8 - 0.8 = 5.9 ns before OCV.
     - minor
     - The specification takes the midpoint of the earliest and latest sink
       as the group's arrival.
     - The stagger check of DR-8, which measures the separation itself
       from the earliest and latest sink of each group.
   * - S-7
     - Hub time and ``rd_time`` wrap every 2^24 periods (168 ms) and frame
       numbers every 1024 frames (655 us). The interface compares them with
       "at least", "exceeds" and "at or past" and does not say that the
       comparison is modulo, so a plain compare stops releases or
       resynchronizes at every wrap.
     - serious
     - Fixed: times are compared on their 24-bit (or 32-bit) difference and
       frame numbers on their 10-bit difference, taken as signed.
     - Run ``wrap``: hub time starts 30,000 periods below 2^24 and more
       than 1024 frames pass. ``RESYNCS`` and ``DROPS`` read zero, every
       sample is exact, and one steady window across both wraps holds the
       arrival spread within 6 cycles.
   * - S-8
     - The tester cannot tell which ``test_clk`` edge belongs to which group,
       because the ring's starting state is not defined.
     - minor
     - The ring rests in node0's state while ``scan_mode`` is low, and group
       ``g`` shifts on edges ``5k + g + 1`` after ``scan_mode`` rises.
     - The scan flush check (``make check-flush-rag_top``) on the final
       netlists, which raises ``scan_mode`` and expects group ``g`` to shift
       on edges ``5k + g + 1``. All 20 chains flush.
   * - S-9
     - The two copies on the hub chip share ``test_clk``, so their groups
       shift on the same edges and double the peak current. An idle copy with
       ``scan_mode`` high captures every frame.
     - minor
     - No change in the block. The integration notes ask for one copy to
       shift at a time with the other's ``test_clk`` held low.
     - Not covered at this level.
   * - S-10
     - After a core reset the configuration returns with streams enabled
       while hub time is still invalid, and ``rd_time`` is set from hub time
       at that moment. Once the first commit loads hub time the output is far
       behind, resynchronizes and sends one frame of no stream.
     - minor
     - Fixed: ``rd_time`` is set only with hub time valid and the output
       stopped, when a stream is enabled or when hub time becomes valid with
       a stream enabled.
     - Run ``reset_core``: after each of its two core resets the streams
       rejoin without bus access and ``RESYNCS`` reads zero, once they have
       joined and again at the end.
   * - S-11
     - A frame that never arrives, or fails its header check, is resolved
       only when the next accepted frame ends, and a frame that loses its
       last words ends only at the next ``node_sof``. At
       ``OUT_DELAY = f_max + 124`` the farthest stream misses ``hold`` for up
       to 64 periods and is dropped for one to two output frames.
     - minor
     - Fixed: a header accepted with ``m > 1`` moves ``n_done`` to ``n - 1``,
       so a missing frame resolves about 17 periods after its commit time,
       within the default drop wait.
     - Run ``lower``: a one-frame gap, a frame that loses its last words
       and a header that fails the timestamp check, all on the farthest
       stream 3 periods above ``f_max + 124`` with the default
       ``DROP_WAIT``. ``DROPS`` reads zero.
   * - S-12
     - In capture the core reset reaches each partition's enable register
       on ``clk_core`` under the 8.5 ns bound of the test-mode crossings.
       Flat, the bound starts at the top group's mean clock arrival (3.3 ns)
       plus the tester's 2.0 ns, and the top takes up to 1.5 ns to the
       partition pin. The partition's flow gave itself 2.8 ns from the pin,
       put the flop at the end of its reset tree (1.75 ns) and missed flat
       by 0.27 ns at ``u_node3``.
     - minor
     - Fixed: the partition's flow constraints give the path 1.2 ns from the
       pin, which takes the flop off the end of the reset tree.
     - Flat timing (``make check-flat-rag_top``), capture mode at slow:
       +0.75 ns in the final layout.
   * - S-13
     - ``rst_core_n`` rises 1 ns after a ``clk_core`` edge, so the core
       leaves reset (``C``) 2 ns before an ``hclk`` edge, and a ``STATE``
       read is issued in the first ``hclk`` cycle after ``C``. The interface
       allowed OKAY or ERROR, so a register port that saw the reset end one
       edge early would answer OKAY and no run could tell.
     - minor
     - No change in the RTL. The interface fixes the outcome: ERROR up to the
       second ``hclk`` edge after ``C``, OKAY from the third, either only where
       an edge comes within 1 ns of the change that its synchronizer samples.
       The first cycle after a register port reset is fixed the same way.
     - Run ``reset_core``: the mid-traffic reset with a read in the first
       cycle (ERROR), and three short resets with reads in the first and
       second cycle at both phase extremes. Run ``reset_hclk``: at both
       phases a write at the last edge of the reset has no effect and an
       access in the next cycle is taken.
   * - S-14
     - A stream is enabled across a core reset and its node starts a frame
       a few cycles after the reset ends. The interface gave no time at which
       the links take frames again, nor a deadline for the configuration
       that the register port sends back, so the frame could be taken or
       lost.
     - minor
     - No change in the RTL. The interface states that the configuration
       leaves at the fourth ``hclk`` edge after ``C`` and reaches the core
       at the third ``clk_core`` edge after that, at most 7 cycles after ``C``, and that a
       frame starts if its ``node_sof`` is sampled at the fifth ``clk_core``
       edge after that ``hclk`` edge or later, the eighth or ninth edge after
       ``C``.
     - Run ``reset_core``: after the first reset frames at ``C + 1`` and
       ``C + 7`` are ignored and one at ``C + 8`` is taken, after the second
       one at ``C + 8`` is ignored and one at ``C + 9`` taken, checked by
       ``FRAMES_OK`` and the samples.
   * - S-15
     - ``CTRL`` is written with stream 1 off and at once with it on again,
       the second write arriving while the first set still crosses. The
       interface said only that sets in between may be skipped, so whether
       stream 1 restarts was open.
     - minor
     - No change in the RTL. A write that finds the crossing free is always
       sent. Writes made while a set crosses are sent together as the registers
       stand when it ends, so the core receives the first set and the latest
       one.
     - Run ``join``: stream 1 leaves the sum, restarts and joins again with
       the frames that follow.
   * - S-16
     - Two joined streams stop holding a few samples apart. The port cannot
       show when a sample fell due, so no run checked the length of
       ``DROP_WAIT``, and a wait one cycle long or short would pass.
     - minor
     - No change in the RTL. The interface states that while the output is
       behind hub time the wait starts in the cycle after the previous token,
       so the word of the dropped sample follows the one before it by exactly
       ``DROP_WAIT + 1`` cycles.
     - Run ``ready``: with ``DROP_WAIT`` at 30, streams 1 and 2 stop sending
       and are dropped in turn. The gaps before their samples are 31 cycles
       (31 to 33 allowed for the first) and exactly 31 for the second.
   * - S-17
     - The routed repair timed both corners with the flow's nominal
       extraction, whose via resistance is a tenth of the technology LEF's.
       At sign-off's minimum RC the top's write data into the output buffer
       SRAM kept only +0.006 ns of hold where the repair had seen +0.043 ns,
       and the partition's views carried nominal RC at every corner.
     - minor
     - The repair and the views now extract with the LEF's via resistance,
       maximum RC at slow and minimum RC at fast.
     - ``runs/rag_top_hold.rst``: sign-off hold at the fast corner +0.076 ns.
   * - S-18
     - Timed flat, the ``up_*`` outputs missed hold by 0.024 ns at the fast
       corner, and after a new layout the core reset missed capture recovery
       into ``u_node3`` by 0.325 ns. Neither shows with the partition as a
       view.
     - minor
     - The top's layout constraints ask 0.25 ns more hold of the outputs, and
       the routed repair raises every plain buffer of the core reset tree to
       ``buf_8``.
     - ``runs/rag_top_hold.rst``: flat timing passes in every mode and corner.
   * - R1.1-1
     - The slot taken as the frame number modulo 21. Frame numbers wrap at
       1024 = 48 x 21 + 16, so ``n mod 21`` steps from 15 to 0 at the wrap.
       After a start at ``OUT_DELAY = f + 600`` the first lock falls at
       frame 1016, pair 26: 1016 mod 21 is 8, while counting back from slot
       0 gives 13, so every read misses. A writer using ``n mod 21`` also
       puts frame 1024 into the slot of frame 1008, and the nearest stream
       overflows for 16 frames every 655 us.
     - serious
     - The slot is a counter of its own (``s_last + m``, less 21 at 21 or
       more), records hold the full frame number, and the reader's slot at
       lock is ``s_last + (F - n_last)`` reduced modulo 21 for any frame
       difference.
     - Run ``wrap``: the frame numbers cross 1024 with a stream at the new
       upper bound. Runs ``upper``, ``wrap`` and ``lower``: locks from a
       start near each bound, and the model checks the slot of every lock.
   * - R1.1-2
     - A tag that only tells ``F`` from ``F - 21``. Frame ``n`` commits in
       slot ``s``, frames ``n + 21`` and ``n + 42`` are lost, and the reader
       at ``n + 42`` sums samples 26.9 us old, where release 1.0 gives zeros.
     - moderate
     - Validity from the block mark and the slot record's full frame
       number, both set only by a commit. No per-block tags.
     - Run ``faults``: two and then twenty-one frames lost in a row on one
       stream, with zeros expected for them.
   * - R1.1-3
     - The cost was stated in cells, but the additions are mostly flops:
       168 four-bit tags, 40 marks, 279 record bits and the fetch words are
       about 1,020 flops, about 83,000 um2 with their lookups, which widens
       the partition by about 230 um at 53%, not 40 to 85 um.
     - moderate
     - Tags dropped by the rule of R1.1-2. The cost is stated in flops and
       um2 in the specification (Revision 1.1 estimate), and both outlines
       are set again from the synthesized area.
     - The size table of the specification against the synthesized count,
       and the utilization and channel checks of ``make signoff``.
   * - R1.1-4
     - ``OUT_DELAY`` stays 10 bits in ``rag_ahb``, ``rag_cdc``, ``rag_top``
       and ``rag_arbiter``. Nodes at ``f = 100`` and ``f = 1,150`` with
       ``TIME_SOURCE`` on the near one need ``D >= 1,060``, which the field
       cannot hold, so no setting exists or the value is cut to 36.
     - moderate
     - The field is 11 bits through all four units, 128 to 1320.
     - Run ``idle``: writes at the top of the range (1320 taken, 1321 and
       bit 11 refused). Run ``skew``: at least 1000 periods with
       ``TIME_SOURCE`` on the nearest node.
   * - R1.1-5
     - A link goes dark after frame 100 commits, while the stream stays
       enabled. Nothing restarts the stream, ``hold`` reads true again 512
       frames later (10-bit difference), and after 21 x 1024 frames
       (13.8 ms) the reader is back at frame number 80 in the slot that
       still holds frame 80, marked and recorded. 1,344 samples 13.8 ms old
       are summed, every 13.8 ms.
     - serious
     - Each frame entry into ``F`` clears the record of slot ``r - 2`` if it
       names a frame at or before ``F - 2``. After 21 frames with no commit
       no record is valid.
     - Run ``faults``: a link that stays dark for more than 21 x 1024
       frames, with zeros expected throughout. Assertion
       ``stale_record_cleared`` in ``node_buffer``.
   * - R1.1-6
     - The text tied the read address to the reader's slot ``r``, but at
       ``f = 64 F + 62`` the word needed is word 0 of frame ``F + 1`` in
       slot ``r + 1``. Built from ``r`` every frame end reads frame ``F``'s
       word 0 (wrong samples) or zeros. The same after a lock at pair 61.
     - moderate
     - A fetch position of its own (frame, slot, word), stepping through
       slot ends in buffer order. ``r`` serves frame entry only.
     - Every run crosses slot ends. Run ``skew``: a node 100 ppm fast, whose
       two-pair steps cross slot ends and bank words.
   * - R1.1-7
     - The number of fetched words that a release takes was said to be
       resolved in the window stage, two cycles after the read. With
       releases on consecutive cycles the next rows are needed at the end
       of the ``rd_en`` cycle. The timing section still described the old
       carry into the read address.
     - moderate
     - The count and the next rows are worked out in the ``rd_en`` cycle
       from registers. Timing section corrected.
     - Every run with consecutive releases (the output catching up after a
       stall in ``ready`` and ``upper``). Assertion ``reader_level`` in
       ``node_loop``.
   * - R1.1-8
     - A pair split over two words took its validity when its first word
       was fetched, one release before release 1.0 read it. If its frame
       commits between the two and the stream rejoins during a stall, one
       more sample is zero than in release 1.0.
     - minor
     - A pair's validity is taken at the release that takes the word
       holding its last bit. The difference left, a commit between two
       releases of a stream that does not hold, changes no sample of a
       joined stream and is stated in the specification.
     - Not covered by a run, because the case cannot be placed or seen at
       the ports. The model computes samples from the set of committed
       frames and knows neither release nor commit cycles, and the
       generator places releases only to within hub time's uncertainty
       after a load (up to 9.8 periods), where the case needs a commit
       between two releases 1.175 cycles apart. A stream that does not hold
       is not in the sum either: it joins only while holding at a frame
       start, and the top takes a partition's sample only with
       ``smp_valid`` for joined streams, so the pair's validity stays inside
       ``u_loop``. Stated in the specification.
   * - R1.1-9
     - The lock's modulo-21 sum was given as -8 to 83. It is -8 to 90: with
       ``s_last = 20`` and a frame difference of 447 the sum is 89, and a
       reducer sized for 83 gives slot 26.
     - minor
     - Range stated. The RTL adds 21 and takes off the largest of 105, 84,
       63, 42 and 21 that fits, in one parallel compare.
     - The slot proof (``make slot-proof``) shows that the lock slot of
       ``node_loop`` is ``s_last`` plus the frame difference, plus one when
       the next position crosses into the next frame, modulo 21, for every
       ``s_last`` from 0 to 20 and every 10-bit difference, so the case of
       the finding is included. With the 105 step removed, a reducer sized
       for 83, it fails (``runs/slot_reduction.rst``). Assertions
       ``slot_in_range`` in ``node_loop`` and ``node_buffer``, and run
       ``upper``, in which the nearest stream locks 20 frames behind its
       reference and the model checks the slot of every lock.
   * - R1.1-10
     - A lost or cut frame resolves about 22 periods late, not 17 or 20, so
       at the lower bound a ``DROP_WAIT`` of 26 cycles or less can drop the
       farthest stream, although the register accepts 1 and up.
     - minor
     - Figures corrected. The integration notes ask for ``DROP_WAIT`` of 27
       or more where the farthest stream is at the lower bound.
     - Run ``lower``: the late-resolving losses ride through at the
       default ``DROP_WAIT`` of 48.
   * - R1.2-1
     - New gate enables against a locked bench. A gate on the slot records
       and marks that misses the restart term (both edges of ``cfg_enable``,
       a new time base) corrupts only a case that the bench may never
       build, such as a frame lost after a restart whose slot still holds a
       stale mark and record of the same frame.
     - serious
     - Every register keeps its 1.1 load condition on its data input. A
       gate's enable is a coarse superset of the load conditions it covers,
       made of terms that the bench toggles (restart and rebase included).
       A mutant of an enable that changes no output is replaced by the
       mutant check's proof, and a survivor is listed with its cause.
     - Assertions that every load of a gated register falls in a cycle
       where its gate is enabled, in every run; ``tests/gate_assertions``
       shows each of the seven failing the locked bench when its enable
       misses one load term. Both mutant draws at both levels, with every
       survivor's cause in ``runs/rev_1_2_mutants.rst``: the mark gate
       without ``restart`` (node mutant 24) survives the netlist draw, and
       its assertion catches it in RTL simulation.
   * - R1.2-2
     - The top's share. 112.4 - 4 x 23.78 = 17.28 mW is the top's own. With
       partitions at 21.40 mW it must still fall 1.68 mW, and about 4.5 mW
       of it runs even at idle. 101.2 mW would be only 9.96% below 112.4.
     - moderate
     - Aggregate goal 101.1 mW. The top's measures are planned by name
       (T1 status counters, T2 crossings, T3 commit times, about 2.7 mW with
       their tree), and the partitions carry the rest.
     - Sign-off's ``power_mw`` at both levels, and the top's own figure by
       ``make power-breakdown-rag_top`` in ``runs/release_1_2.rst``.
   * - R1.2-3
     - Clock-tree changes bounded only by insertion and skew. A gate stage
       costs about 0.2 ns at slow. A partition whose clock latency moves
       shifts its capture arrival against the top's test tree (0.179 ns of
       capture hold at fast, 0.156 ns into the lockup latches) and moves the
       port-register arrival that the integration notes publish.
     - moderate
     - The partition's port registers stay ungated, and their mean arrival
       stays within 0.1 ns of 1.1's (1.922 ns func slow, 0.839 ns func
       fast). The gates could not take the place of a first-level buffer:
       the tree builder hangs them on leaves, and at the top the balance
       step moves them up (R1.2-15).
     - Sign-off's ``clock_arrival`` figures of both releases, and the core
       clock, stagger, group hold and flat timing checks, in
       ``runs/release_1_2.rst``.
   * - R1.2-4
     - Recovery sizing judged by functional slack. Scan control, the phase
       ring, group gate enables and the shift clock distribution show no
       slack in func mode and carry the thinnest test margins (capture
       setup 1.046 ns slow, shift and capture hold 0.107 ns fast).
     - moderate
     - No recovery sizing in this release. Only cells with positive slack
       in func, shift and capture at both corners may be sized, never
       clock, scan control or lockup cells.
     - Sign-off's slack in every mode at both corners, and the flat check.
   * - R1.2-5
     - Operand isolation saves nothing at the workload: void samples occur
       only around a lock and invalid pairs, and a disabled partition is
       already stopped at its root gate.
     - minor
     - Left out (specification, Power).
     - Not applicable: nothing was built.
   * - R1.2-6
     - The crossings' core-side gate misses the register port reset. While
       ``registers_alive`` is low, ``core_config`` loads the default set on
       every edge with no transfer. After an even number of configuration
       writes, ``hresetn`` asserted alone leaves the toggle unchanged, the
       gate stays closed and all four streams keep running through the
       reset, where the interface disables them from the first cycle.
     - serious
     - The core-side enable includes ``~registers_alive``.
     - Run ``reset_hclk`` (register port reset in mid-traffic, and both
       resets together) and the load assertion of ``rag_cdc``.
   * - R1.2-7
     - Crossing pulses and deferred sends. ``time_load`` behind a gate
       opened by ``config_arrived`` stays high after a ``TIME_CMD``, and
       every later commit loads hub time again. On the ``hclk`` side
       ``config_held`` loads when a waiting send goes out, with no bus
       access in that cycle, so an enable made of bus writes sends the old
       set again after a write that waited or after a core reset.
     - moderate
     - ``time_load``, ``config_ack`` and ``status_ack`` stay ungated. The
       ``hclk`` enable is the send condition itself.
     - Runs ``join`` (``TIME_CMD`` twice, writes that cross) and
       ``reset_core`` (resend after a core reset), and the load assertions.
   * - R1.2-8
     - The stale record clear carries the unregistered ``rd_en``. On the
       1.1 layout it reaches ``record_valid`` at 9.03 ns against a flop
       clocked 1.73 ns late. A gate at the first tree level near the clock
       pin, 1.2 mm away, would see it about 0.15 to 0.3 ns too late at slow.
     - moderate
     - ``record_valid`` and ``has_reference`` stay on the ungated clock, so
       no gate enable carries ``rd_en``.
     - Sign-off's setup slack at slow in func mode.
   * - R1.2-9
     - "New time base" names the registered ``new_time_base``, one cycle
       after the rebase cycle in which the marks and reference are cleared.
       A gate opened by it misses the clear, the reference keeps the old
       timestamp, and the stream never takes its new time base.
     - moderate
     - The specification names rebase, the CRC word of a tracking frame
       that matches its candidate, and the gates use that term.
     - Run ``faults`` (two new time bases) and the load assertions.
   * - R1.2-10
     - ``last_timestamp`` is the ``st_ts`` output register, a port register
       of the partition, which the plan leaves ungated.
     - moderate
     - ``last_timestamp`` stays ungated (about 0.1 mW).
     - Sign-off's port budgets and ``clock_arrival`` figures of the
       partition.
   * - R1.2-11
     - ``scan_mode`` on the test enable passes every capture edge, so a gate
       enable stuck low is untestable, and it leaves a stream dead in the
       field.
     - moderate
     - ``scan_en`` on the test enable: open in shift, functional in
       capture, with the enables timed as capture paths.
     - Scan flush check, and sign-off's capture timing at both corners.
   * - R1.2-12
     - The reason given for leaving out SRAM read qualification was wrong.
       A bank's "word needed" bit comes from registers and the read enable
       is already an AND gate, so no stage is added to ``rd_en``. It would
       save about 1.9 mW a partition.
     - minor
     - Reason corrected: left for a later release, since the gates meet
       both goals with room.
     - Not applicable: nothing was built.
   * - R1.2-13
     - Figures. ``u_status`` has 288 counter flops, not 302 (0.99 mW saved,
       not 1.05). N2 opens up to ten times a frame. Shift power does not
       become the larger IR case: the workload is about 3.7 times shift
       power at both levels.
     - minor
     - Figures and the IR paragraph corrected.
     - Shift IR check of both levels.
   * - R1.2-14
     - Gated registers that a simulation never resets. A simulation whose
       synchronized reset starts low sees no falling edge of it, so the
       asynchronous clears never fire, and a register takes its reset only
       at a clock edge. The group gates were closed through the reset, so
       their registers kept their random start values: in sign-off's
       gate-level runs of the top, which simulate the partitions from their
       RTL, ``slot_in_range`` of ``u_node1`` failed in every run from two
       of the three random starts (``frame_slot`` beyond 20 at the
       partition's first clock edge).
     - serious
     - Every clock gate of the block, the partition's root gate and the
       top's root gates included, is also open while its registers are held
       in reset. In silicon the clears act on the level, so this changes
       nothing there. The root gates take the term only outside scan mode:
       with it in capture, the bypassed reset pin reached the partition's
       root gate 0.684 ns late against ``clk_core`` at slow, and that gate
       feeds only the deselected input of the shift clock mux there.
     - Sign-off's gate-level runs of both levels from three random starts
       and from all ones, and the four-state reset check. With the reset
       term, the top's bench binary of the failing runs passes ``workload``
       from both starts.
   * - R1.2-15
     - Gated registers clocked late. The tree builder hangs a group gate on
       a leaf of its tree like a register, so the registers below it come a
       gate and a subtree later: on the first layout the top's flat core
       clock skew was 1.161 ns (limit 0.8, ``u_status`` counters latest),
       and the port skew of ``clk_core`` in func mode 0.607 ns (limit 0.5),
       where chains end on gated counters.
     - serious
     - At the top, the balance step after the tree moves each gate's clock
       pin up the tree, one buffer level at a time, until the mean arrival
       of its registers meets that of the ungated registers of its root mux,
       and adds delay cells where a gate is early. A net that already
       drives eight pins is passed over.
     - The project's core clock check (flat insertion and skew) and
       sign-off's ``clocks`` check of both levels.
   * - R1.2-16
     - The commit time gate's enable is made from the partitions'
       ``st_commit``. In capture mode the partitions run on their group
       clocks and the gate's latch on the top group's, and the partition's
       view also gives the port an arc against ``clk_core``, so the
       crossing search sees an unlisted crossing into the gate.
     - minor
     - The gate's enable pin joins the capture-mode entry that already
       lists ``commit_time_reg`` behind it, with the reason.
     - Sign-off's ``crossings`` check of the top.
   * - R1.3-1
     - The read need taken from a register. With far pairs 13 to 16 taking
       word 10 (bank 0), word 11 (bank 1), nothing, then word 12, a need
       registered at the previous release leaves bank 1 unread at pair 14,
       and ``kept3`` would take the word still in ``read_word1``. A spare
       flop ahead of the macro's enable would also leave 0.21 to 0.24 ns
       of hold against 0.25 to 0.28 ns needed at fast, and synthesis could
       fold ``rd_en`` into ``take0`` and ``take1`` and leave no net to tap.
     - serious
     - The bank read enable is ``rd_en & take & ~scan_mode`` of the same
       cycle, with no new register. Release 1.3's synthesis keeps
       ``u_loop.take[1:0]`` and ``u_loop.fetch_word[0]`` as nets, from
       which spare gates form each bank's take. The patched RTL asserts
       ``taken_words_read``: every word that the interpolator keeps was
       read in its release cycle.
     - The locked bench on the patched RTL at both levels, sign-off's
       ``equiv`` and ``slack`` of the ECO variant (hold +0.062 ns at
       fast), and ``tests/eco_assertion``, in which the registered need
       fails the bench on ``taken_words_read`` (R1.3-9).
   * - R1.3-2
     - Fifteen groups along the top's 400 x 2963 um spine. A 150 um disc
       covers at most 300 um of its width, so one column leaves the spine's
       edges out of reach, and the link input cells in the 20 um west margin
       lie about 1,800 um from the spine with no group near them.
     - serious
     - The placing stage derives a staggered lattice from the reach: at the
       top two columns 196 um apart with groups 146 um apart in a column,
       29 groups after those that no cell needs are dropped, plus one group
       at each partition's link pins and one at the output buffer's read
       port.
     - The project's reach check (``make check-reach-rag_top``, largest
       reach 147.2 um), seen to fail on the partition with one group
       removed (``make test-spare-reach``).
   * - R1.3-3
     - The plan lifted the freeze in ``rtl/`` for the change. CI would then
       place a layout that never ships, or compare the old base with the
       new RTL, and nothing would show that the rebuilt base equals
       release 1.3.
     - moderate
     - ``rtl/`` and the flow's scripts stay at release 1.3, and the change
       is ``eco/rag_node_read_qualification.patch``, applied to a copy in
       ``build/eco/rtl``. The checksums of release 1.3's final DEF and GDS
       (GDS written without time stamps) are in
       ``eco/release_1_3.LEVEL.sums``, and the ECO stage refuses a rebuilt base
       that differs.
     - ``make test-eco-refuse`` (a base with one changed line is refused)
       and sign-off's ``frozen`` check of both ECO variants.
   * - R1.3-4
     - A dont_touch spare flop stops the clock tree builder, so the flow
       would end at the tree step.
     - moderate
     - Every spare is placed and fixed before the tree. Gates and tie cells
       are dont_touch, the flop is not; its clock is tied low, so neither
       the tree nor the repairs reach it.
     - The clock tree stage of both levels and sign-off's ``clocks`` check.
   * - R1.3-5
     - An ECO route moves what the ECO may not. The router also moves
       neighbours and the clock trunks, which would shift the held
       port-register arrival and the hold at fast; a new net of about
       190 um of Metal2 into an ``and3_2`` input can break the antenna
       ratio; and frozen base layers forbid new diodes or hold buffers.
     - moderate
     - The changed nets are routed in a scratch session from the DEF in
       which every other net is held as special wiring, and their wires are
       spliced into the patched DEF. Each group carries its own diode and
       delay cell; the two long take nets take the diode of the group at
       their load.
     - Sign-off's ``frozen`` (no cell added, removed, resized or moved; 20
       nets rerouted), ``antenna`` and ``slack`` checks of the ECO variant,
       and the port-register arrival in ``runs/release_1_3_1.rst``.
   * - R1.3-6
     - The plan's group has one ``tielo`` and one ``tiehi`` for 30 tied
       inputs. Liberty gives every output, tie cells included, a fanout
       limit of 8, which sign-off's ``electrical`` check holds.
     - minor
     - A group has two tie cells of each kind, none with more than eight
       loads (about 15 um2 more a group).
     - Sign-off's ``electrical`` check of both levels.
   * - R1.3-7
     - The top's west margin holds rows 9.6 um wide beside the partitions,
       so a group, whose flop is 13.92 um wide, does not fit at the link
       pins.
     - moderate
     - Beside each partition's link pins, 60 um either way, the rows run
       to the partition's edge (14.4 um), and the link group stands there
       in six rows just north of the pins.
     - The placing stage (it stops if a group finds no place) and the reach
       check of the top.
   * - R1.3-8
     - The first ECO formed both takes in one group 100 um west of the
       loop, with an or, a mux and a buffer for bank 0. The whole of
       ``take[0]`` was routed again through the crowded lower layers
       (83 um before, 510 um after), its ``nor2_1`` then drove 106 fF, and
       setup at slow failed by 0.106 ns into bank 0's ``B_MEN``.
     - serious
     - Each bank's take is formed by an ``a21oi_1`` and the group's
       ``inv_4`` in the group just east of the loop on the way to that
       bank (g17, g18), and changed nets whose pins span more than 300 um
       are routed on Metal4 and Metal5.
     - Sign-off's ``slack`` check of the ECO variant (setup +0.519 ns at
       slow); record in ``runs/release_1_3_1.rst``.
   * - R1.3-9
     - R1.3-1's failing case in the bench. With the need registered at the
       previous release the bench still gives the right samples: the SRAM
       model holds its output while the port is idle, and a bank's row only
       moves on when a word is taken from it, so the late read fetches the
       next word early and the macro holds it until it is used. Only the
       assertion sees the missed read.
     - minor
     - No change: the ECO uses the same cycle's take, so both the data and
       the assertion hold. A macro that does not hold its output, or a
       write to the row in between, would give wrong words.
     - ``tests/eco_assertion`` (the assertion fires in 11 of 12 runs; the
       bench's data checks pass).
   * - R1.3-10
     - ``hresetn`` is low for 4 ns, falling 0.1 ns after a ``clk_core`` edge
       and rising 1 ns before an ``hclk`` edge, while a status read is
       crossing. The pulse takes the status request back to 0, but the
       core's acknowledge returns to rest only at the third ``clk_core``
       edge after the fall (up to 25.5 ns), and the port takes a transfer at
       ``R3``, about 24.5 ns after the fall. A status read there ends after
       two wait states with OKAY and the last value that the core loaded
       (0x00000000, STATE). Seen up to 4.25 ns on the RTL and the netlist
       and up to 5 ns and 6 ns with the fast and slow corners' delays. The
       block recovers by itself.
     - minor
     - Documentation, because no metal-only change is small: the core side
       of the status crossing would need the register port reset through a
       new reset crossing, or the port would need to wait for the
       acknowledge to return to rest, and both need new flops. The
       interface states the minimum of 26 ns with its reason and the
       outcome of each length (Short register port resets), and the
       integration notes pass the minimum to the chip with a glitch filter
       or reset stretcher, or no status read in the first ``hclk`` cycle
       after the reset.
     - ``make short-reset`` (RTL, in CI) and ``short-reset-netlist``: 16032
       cases a run, the stale reads counted; ``make test-short-reset-bad``
       fails the run when a 4 ns pulse must end as a long one.
   * - R1.3-11
     - The port takes its first transfer at ``R3`` while the core's copy of
       the register port reset (``registers_alive``), two ``clk_core`` flops
       behind ``R2``, may still be low and hold the core's configuration at
       the default set (10998 of 12960 sweep cases on the RTL).
     - minor
     - None needed: a write at ``R3`` waits for the acknowledge of the
       default set that the port sends at ``R3``, and a status read is
       answered by core logic that this reset does not clear. The interface
       states it.
     - ``make short-reset``: no set sent after a reset reached the core
       while ``registers_alive`` was low.
   * - R1.3-12
     - The register port reset clears ``u_hreset_view`` at once, so
       ``registers_alive`` falls at any phase of ``clk_core``. It selects the
       default set at the data inputs of ``core_config`` and opens the
       enable of ``u_gate_core_side``, so in the ``clk_core`` cycle of the
       fall a configuration bit can take its old or its default value, or
       go metastable, and the gated clock can pass a short pulse. With the
       fast corner's delays the short reset runs report setup violations
       there (53 on ``core_config``, 144 on ``status_data`` and 19 on the
       gate in the sweep at fast, all within 7 ns of the fall), besides those
       of ``hclk`` registers held in reset, whose models check data whatever
       the reset does, and of the reset view's two stages, whose release is
       asynchronous by design.
     - minor
     - Documentation. The next ``clk_core`` edge loads the default set
       whole, because ``registers_alive`` stays low and holds the gate open,
       so the configuration is mixed for one cycle at most and the block
       needs no second reset. The interface states that the output frame in
       progress when ``hresetn`` falls may carry one sample formed with that
       mix, and the integration notes pass it to the chip: a register port
       reset in traffic ends the frame in progress, whose last samples are
       not to be used. From release 1.4.1 the view's assertion passes two
       flops too (R1.4.1-4), so the default set is loaded whole at one edge
       and the mix through ``registers_alive`` is gone. A set crossing when
       the reset clears the held set can still arrive mixed.
     - ``make short-reset-gls`` at fast and slow, which fails on these
       checks and is kept as a listed miss (``tests/README.rst``). The mix
       itself was not seen: every case ended with the RTL's outcome.
   * - R1.3-13
     - The partition reads both banks at every ``rd_en`` (release 1.3.1 at
       every release that takes a word from the bank), locked or not. While
       the writer fills slot 0 with a stream's first frame after a restart,
       the reader reads rows of the same slot (row 0, where it rests, and
       rows 18 to 20 in ``disable`` and ``faults``), so port B can read the
       row that port A writes at the same edge: the monitor counts 0 to 2
       such reads a bank in each run of the bench, 63 over the twelve runs
       of the eight banks at release 1.3, all with the stream not locked,
       and none at release 1.3.1. The
       macro has no conflict handling ("RM_IHPSG13_2P_512x32_c2_bm_bist
       datasheet", Introduction), so the word read is undefined, and the
       kit's model, which returns the old word, could not show a use.
     - minor
     - None needed. The loop takes a word's validity from its block mark in
       the cycle that reads it. The mark is cleared at the edge that
       registers the block's first bank write, one edge before the macro
       writes the row, and set again only by the frame's commit, which
       comes with the CRC word after the last payload word, so a word read
       at an edge that writes its row is always taken as invalid and every
       pair it carries reads as zero. The specification (Memories) states
       it for each of the nine memories.
     - The monitor in every run of the bench and of sign-off's gate-level
       check returns a corrupted word for each such read, and the runs
       pass. ``tests/sram_rules/trace.sh``: with the corruption on and off,
       no output of the top or of any partition differs in any nanosecond
       of the twelve runs.
   * - R1.3-14
     - Nothing checked the macro's pin rules. A bank read in scan mode
       (partition mutant 9) or written in scan mode (top mutant 0) changes
       no port, because the wrapper forces the read data to zero and the
       core reset after capture clears what the words could reach, yet it
       breaks the specification's rule that the macros are idle in shift
       and capture, on which the shift power and shift IR figures rest.
     - minor
     - A monitor bound to the macro checks, at every clock edge of each of
       the nine macros, both ``MEN`` pins low in scan mode, the tie-offs of
       ``A_DLY``, ``B_DLY``, the BIST inputs, ``A_REN``, ``B_WEN`` and
       ``A_BM``, and one clock for both ports. The RTL keeps every rule.
     - ``make test-sram-rules``: a wrapper without ``~scan_mode`` in its
       read enable fails the ``disable`` run on the scan mode rule. The
       mutant check now catches partition mutant 9 in that run.

   * - R1.4-1
     - A start needs every stream disabled and the output buffer empty,
       which is exactly when each partition's root gate and the top's
       datapath gate are closed. The macros' ``BIST_CLK`` pins and the
       controllers hang below those gates, so a started test writes
       nothing and compares a ``B_DOUT`` that never changes (unknown after
       power-up): all nine macros fail, or pass by accident. A one-cycle
       ``mbist_start`` registered under a closed root gate is lost, and
       ``mbist_done`` never rises.
     - serious
     - ``mbist_start`` is registered on the ungated branch beside
       ``cfg_enable``, and ``test_active``, an ungated flop set by the
       registered start and cleared when the test has finished, joins the
       enable of the partition's root gate and of the top's datapath gate.
       Each controller has its own scan clock gate below them, open while
       ``test_active`` is high or in reset (specification, Clock trees).
     - The bench's clean test from reset, with every stream disabled,
       passes at all nine macros on the RTL and the netlists, and the
       monitor's count of test edges at each macro equals the
       specification's access count.
   * - R1.4-2
     - Four streams run with ``up_ready`` high, ``CTRL`` is cleared and
       ``MBIST_CTRL`` set. The framer finishes the open frame, about 77
       cycles, and the output buffer is empty after every release gap,
       about one cycle in seven. A start that checks only the enables and
       the buffer is taken there, ``BIST_EN`` rises while the framer still
       writes, the buffer's pointers advance over words that the macro
       ignored, and the receiver gets March patterns and a wrong CRC with
       ``up_valid`` high.
     - serious
     - A start is taken only when the whole output datapath is idle: every
       ``ENABLE`` bit 0, no open frame, no outstanding token, the buffer and
       skid stage empty, ``up_valid`` low, no status pulse and no test
       running, the condition that closes the datapath gate. Otherwise it
       is refused and ``REFUSED`` is set.
     - A bench run writes a start right after ``CTRL`` is cleared in
       mid-frame: it is refused, the frame completes with its CRC, and a
       later start is accepted and passes.
   * - R1.4-3
     - The Liberty's slow-corner energies, about 29 pJ a read and 35 pJ a
       write, give 7.55 mW a macro at a read and a write every cycle, 15.1
       mW for a partition's two banks against its full load of 15.36 mW.
       With the root gate open the tree adds about 7.4 mW, about 22.5 mW
       against 1.25 x 15.36 = 19.2 mW, and no IR case covers it. Testing
       the levels in turn does not lower a partition's figure.
     - serious
     - One access a cycle a macro (R1.4-4) brings the macros to about 7.5
       mW a partition. Test power is measured per level, and where it
       exceeds the level's full load, that level's static IR drop is also
       computed at 1.25 times test power with the test's activity and held
       to its share (specification, Self-test power).
     - The test activity run of each level and its power at the slow
       corner in the release record; the static IR run at 1.25 times test
       power at each level where test power exceeds full load.
   * - R1.4-4
     - With the read of row ``i`` and the write of row ``i - 1`` at one
       edge, a coupling fault in which bit ``b`` of row ``i - 1`` rising
       forces bit ``b`` of row ``i`` to 1 escapes on a solid background: in
       up (r0, w1) row ``i`` is read before the coupling acts and is then
       written to 1, and every later element reads what it expects. The
       same holds for the mirror cases and for rows ``2k`` and ``2k + 1``
       aliased by an ``ADDR[0]`` decoder fault. A checkerboard that repeats
       along the rows catches none of them.
     - serious
     - In each read-write element row ``i`` is read at one edge and written
       at the next, and row ``i + 1`` is read only after that write, one
       access a cycle a macro. The second background alternates between
       consecutive rows as well as bits. A test takes 10,240 access
       cycles, about 87 us (specification, Memory self-test).
     - Bench runs with faults injected in the macro's simulation model: a
       coupling fault and a decoder fault between neighbouring rows, each
       caught at the right macro with the model's first failing row, beside
       a stuck-at and a transition fault.
   * - R1.4-5
     - ``BIST_MEN`` is high at edge ``k`` and the core reset is asserted 2 ns
       later. An asynchronous reset clears ``BIST_EN`` and ``BIST_MEN``
       together, and the datasheet forbids an access at the edge before a
       change of ``BIST_EN``, so the monitor fails the mid-traffic core
       reset run that every reset needs. Raising ``scan_mode`` in mid-test
       does the same.
     - moderate
     - The access flops clear ``BIST_MEN`` at once, and the ``BIST_EN`` flop,
       which has no asynchronous reset, is cleared synchronously at the
       next edge in reset, where the level's gates are open. A test must
       end before ``scan_mode`` rises, which the interface states.
     - Bench runs with a core reset at several phases of a test (in an
       element, at a change of element and background, and near the fall
       of ``BIST_EN``), with the monitor's change rule on, and a status read
       and a new start after each reset.
   * - R1.4, lesser points
     - The first-fail fields of five levels do not fit one 32-bit register.
       ``BIST_EN`` has no timing check in the Liberty. The comparator could
       load ``B_DOUT`` before the wrapper's scan-mode gating. The partition
       widens by 17 to 25 um, not by a few micrometres, which narrows the
       top's spine.
     - minor
     - Three row registers beside ``MBIST_STATUS`` (interface, Registers).
       The path of ``BIST_EN`` is reported against the period in the
       release record. The comparator reads ``rd_data`` after the gating,
       so no unknown reaches a scan flop. The outline is derived again from
       the synthesized area, and the top keeps its outline only if the
       spine still closes.
     - The register reads of the bench's self-test runs; the release
       record's ``BIST_EN`` report; the four-state simulation and the
       shift simulation; the floorplan check and the top's LEF compared
       with release 1.3's.
   * - R1.4.1-1
     - A reader that has run ahead of its writer takes payload word ``3g``
       of a frame before the frame writes it (invalid), waits for the
       commit and then takes word ``3g + 1`` valid. Pair ``4g + 1``, which
       holds ``d0[31:24]`` of the old word, counts as valid because only the
       word holding a pair's last bit was checked, and every sample whose
       window holds it uses stale bits. Pair ``4g + 2`` behaves the same.
       At the top this reaches the sum for a stream that then holds and
       joins.
     - serious
     - A pair is valid only when every word holding one of its bits was
       valid when taken: the window checks the oldest kept word at each of
       the three offsets that read it (interface, Read side, Window).
     - ``tests/stale_pair`` (partition alone, orders 2 and 3): every nonzero
       sample equals the frames as sent at its read position; 40 stale
       samples before the mend, none after. Run by ``make
       test-before-mend``, which also fails it with the mend taken out.
   * - R1.4.1-2
     - The loop made no correction when a frame entry found no record or
       measured ``|e| >= 2^18``, and nothing relocked it. A node 3,800 ppm
       off at ``LOOP`` 0x77 drifted 17 to 150 pairs for good, a stream that
       locked while late joined later 14 samples early, and a stream at the
       lower edge, whose entries came before its commits, drifted up to 10
       samples while joined.
     - serious
     - An entry into an unresolved frame waits for its record within the
       frame. The loop unlocks itself and relocks at the next release,
       keeping its rate, on ``|e| >= 2^18`` or when it leaves a frame still
       waiting; the releases concerned give zero samples and a joined
       stream is dropped while it relocks (interface, Frame entry).
     - ``tests/loop_tracking`` (partition, ±3,800 ppm, six ``LOOP``
       settings, 1200 frames) and ``tests/loop_rejoin`` (top: a stream
       locked while late that joins, a late spell, a stream at the lower
       edge), both in ``make test-before-mend``.
   * - R1.4.1-3
     - The rate update shifted ``(d << 2) - (step - 0x10000)`` right with
       floor and kept no fraction, so a rate that had to rise stopped up to
       ``2^rate_shift - 1`` short of its target (125 against 249 at a rate
       shift of 7), and the phase loop then held a standing error of up to
       15 pairs at -3,800 ppm. Found by ``tests/loop_tracking``.
     - serious
     - The rate keeps 7 fraction bits below the step's last bit and the
       step takes it rounded, so every shift up to 7 reaches its target
       (interface, Read side).
     - ``tests/loop_tracking``: the learned offset ends at ±249 against
       ±249.0 in every case; the bench's vectors were made again from the
       model with the same rule.
   * - R1.4.1-4
     - The core reset view was cleared by the synchronized core reset at
       once, so its fall came at any phase of ``hclk`` and was data for
       several flops: bits 0 and 1 of the register port's state could split
       at the end of a waiting status read and give ``WRITE_CHECK``, which
       writes the last-written register with the read's ``HWDATA`` and
       sends its request, and the crossing's request flops could split. The
       register port reset's view on ``clk_core`` had the same form.
     - serious
     - Each view clears only its first flop at once, so a pulse of any
       length is seen, and passes both edges of the reset through two more
       flops of its own clock, which have no reset. The register port sees
       a core reset one or two ``hclk`` edges later and its release one
       edge later than before; the interface's release timing and the
       bench's vectors follow it.
     - ``tests/core_reset_read``: with the split modelled wherever the view
       changes within 0.5 ns of an ``hclk`` edge, 15 of 380 phases wrote a
       register before the mend, none met the condition after.
   * - R1.4.1-5
     - After a ``TIME_CMD`` load that moved hub time back by ``D`` periods
       no token was issued until hub time caught up, so the output stopped
       for about ``1.175 D`` cycles (2,304 cycles at ``D`` = 2,000,
       70,452 at 60,000).
     - serious
     - The arbiter also resynchronizes when hub time falls more than 64
       periods behind ``rd_time + OUT_DELAY``, as when it runs more than 64
       ahead (interface, Resynchronization). A rise of ``OUT_DELAY`` by more
       than 64 now resynchronizes too.
     - ``tests/time_load_back`` (top, four streams, ``D`` = 1,205, 2,000 and
       60,000): the output pauses at most 5 cycles, ``RESYNCS`` counts one
       for each load and every frame's CRC is good. A rise of
       ``OUT_DELAY`` by more than 64 takes the same test and was not run.
   * - R1.4.2-1
     - A core reset shorter than the register port's view of it ended
       before the port saw it, and the core side of both crossings came
       out of reset with its acknowledges at 0 while the port still held
       its request toggles from before. The core took the difference as
       new requests: it loaded the last set again (replaying a self-test
       start or a ``TIME_CMD``, and enabling the streams before ``H4``),
       and answered a status read with the old index, which a read after
       the reset then took as its own answer after 2 wait states.
     - serious
     - The port raises a flag (``port_cleared``) at the ``hclk`` edge at
       which it returns its toggles to 0 while it sees the core in reset,
       and the core reset clears the flag at once. The core side takes it
       through three flops, one more than the toggles pass, and holds its
       acknowledges at 0 and takes no request until it rises. The release
       timing of a long reset holds for a pulse of any length. The flag's
       reset from the other domain is listed as a crossing of its own with
       its reason, since it is not a reset synchronizer.
     - ``tests/short_core_reset`` (top, pulses of 2 to 6 ns at phases over
       both clocks, a finished self-test, an odd number of status reads,
       one ``CTRL`` write, ``hclk`` at 100 and 25 MHz): 326 and 445 of 1356
       phases failed before the mend (a self-test without a request, a
       stale OKAY after 2 wait states, a frame taken before the links
       open), none after. Long pulses passed on both.
   * - R1.4.2-2
     - The core reset cleared the status answer held for the register
       port. Since the port sees a core reset one or two ``hclk`` edges
       after it arrives, a read whose acknowledge had reached the port's
       synchronizer just before the reset ended OKAY and took the cleared
       register, so it returned 0 and not the value read before the reset.
     - moderate
     - The answer register has no reset. It is loaded only by an answer and
       read by the port only after the acknowledge, so no reset value is
       ever seen.
     - ``tests/core_reset_answer`` (top, a core reset at 830 phases of a
       read of ``MBIST_STATUS`` after a self-test): 200 reads ended OKAY
       with 0 before the mend, none after; every read ends with ERROR or
       OKAY with 0x1F.
   * - R1.4.3-1
     - After a lock the reader started at the first word of pair ``f+1`` of
       the first counting release, which holds the third counting
       release's pairs ``f-1`` to ``f+2`` only when the two advances in
       between add up to two pairs. A relock after the loop unlocked itself
       keeps ``q``. With ``q > 0`` and a lock fraction within
       ``2 (step - 0x10000)`` of 1.0 they add up to three, and at two of
       the four word alignments the window needed five words where two
       releases take four, so the reader fell a word behind and the sample
       was formed from the wrong bits. With ``q < 0`` and a fraction near 0
       they add up to one, and the first word of pair ``f-1`` was never
       taken, so the sample was zero.
     - serious
     - The first counting release starts the reader at the first word of
       pair ``f-1`` of the third, which it finds from its fraction plus
       twice the step offset, since the next two advances are both
       ``step``. The four pairs then lie in at most four words, of which
       the second counting release takes two, so the third counting
       release is level for every ``q``. The number of zero samples after
       a lock is unchanged. A new assertion (``reader_start``) checks the
       start at the second counting release against its own advance.
     - ``tests/relock_fetch`` (partition, fast and slow nodes at 3,800 ppm
       forced to relock at fractions 0xFF00 and 0x0100 over all four
       alignments, and a natural relock at ``LOOP`` 0x77): 11 of 14 runs
       failed before the mend (``reader_level`` and a wrong sample, a
       wrongly zero sample, or ``taken_words_near``), none after.
