Specification
=============

Mulanje-RAG takes the return-band sample streams of four fiber nodes, aligns
them in hub time, resamples each onto the hub's 100 Msample/s grid, scales it
and sums the four into one stream for the upstream receiver. It is built in
IHP SG13G2 in two levels. The partition ``rag_node`` handles one node link and
is hardened once and placed four times. The top level ``rag_top`` holds the
shared logic, the output buffer and the four partitions. Everything runs on
the 117.5 MHz core clock (``clk_core``, 8.5106 ns) except the AHB-Lite
register port, which runs on the 100 MHz fabric clock ``hclk``.

The ports, link and output formats, loop and interpolator arithmetic,
registers and reset outcomes are given in the interface specification
(``interface.rst``). This page says how the design is built to meet it, and
derives the sizes and margins behind it. Where the interface refines an
earlier decision of the plan, the reason is given here.

At the sustained load of four streams at 100 Msample/s the top releases one
summed sample every 1.175 cycles. A node link is busy for 51 of every 75.2
cycles, and the output port carries 67 words in 75.2 cycles, which is 89% of
its capacity.

Data flow
---------

Write side
~~~~~~~~~~

A partition receives its link as 32-bit words on ``clk_core``. The deframer
finds the frame on ``node_sof``, checks the marker, seed and length and
captures the header. The descrambler removes the x^15 + x^14 + 1 additive
scrambling 32 bits a cycle, reseeded from word 0 of every frame. The CRC unit
checks the frame at its last word and commits or discards it. The unpacker
marks the payload words and their blocks, and the buffer writes each word,
still packed as the link carries it (four 24-bit pairs in three words), into
the elastic buffer.

The elastic buffer is two 512x32 banks holding 21 frame slots of 48 words,
1,344 pairs in all. Words alternate between the banks by their address
parity, so any two consecutive words sit in different banks and one release
can fetch both. Frame numbering, slot choice, valid marks and the overflow
rule are given in the interface specification under Frame acceptance, and
the organisation is derived below under Elastic buffer organisation.

Read side
~~~~~~~~~

The read side is driven by the top. The arbiter keeps ``rd_time``, the hub
sample index of the next output sample, and pulses ``rd_en`` in all four
partitions when that sample is due and every joined stream holds. In each
partition the loop turns ``rd_time`` into a read position in node pairs,
fetches the buffer words that the next two pairs need and hands the
four-pair window and the fraction ``mu`` to the Farrow interpolator. The
gain stage scales, rounds and saturates to 16 bits, and the sample leaves
the partition 14 cycles after its ``rd_en``.

The top registers the four samples, sums them with saturation, and the framer
packs 64 sums into an output frame with a header and a CRC-32 trailer. The
output buffer drives ``up_*`` with valid/ready. The live ``up_ready`` loads
the output register directly, with a two-entry skid stage behind it, so the
SRAM read stays out of the receiver's path.

Units
-----

======== ================== ================= =========================================================
Level    Instance           Module            Function
======== ================== ================= =========================================================
node     ``u_deframer``     node_deframer     frame search on ``node_sof``, length and header checks
node     ``u_descrambler``  node_descrambler  15-bit LFSR reseeded every frame, 32 bits a cycle
node     ``u_crc``          node_crc          CRC-32 check, commit or discard
node     ``u_unpack``       node_unpack       payload word and block numbering
node     ``u_buffer``       node_buffer       slots, block valid marks, overflow, ``hold``
node     ``u_loop``         node_loop         lock, phase accumulator, read address and ``mu``
node     ``u_farrow``       node_farrow       Farrow interpolator for I and Q (``FARROW_ORDER``)
node     ``u_gain``         node_gain         16-bit gain, rounding, saturation
node     ``u_mbist``        rag_mbist         memory self-test of both banks
top      ``u_hub_time``     rag_hub_time      ``time_ref`` synchronizer, hub time, hub time load
top      ``u_arbiter``      rag_arbiter       tokens, ``rd_en``, join, drop and resynchronization
top      ``u_sum``          rag_sum           saturating sum of I and Q
top      ``u_framer``       rag_framer        output frames and their CRC
top      ``u_out_fifo``     rag_out_fifo      output buffer (SRAM ``u_buffer``), skid stage, ``up_*``
top      ``u_ahb``          rag_ahb           AHB-Lite slave and register file
top      ``u_cdc``          rag_cdc           configuration and status crossings
top      ``u_status``       rag_status        status counters
top      ``u_scan_ctrl``    rag_scan_ctrl     test clock ring, group clock gates
top      ``u_mbist``        rag_mbist         memory self-test of the output buffer
top      ``u_mbist_status`` rag_mbist_status  self-test start, partition starts, status and fail rows
======== ================== ================= =========================================================

SRAMs, clock gates, clock muxes, synchronizers and reset synchronizers are
used only through the wrappers in ``rtl/common`` (``rag_sram_2p``,
``rag_clock_gate``, ``rag_clock_mux``, ``rag_sync``, ``rag_reset_sync``),
which are the only files that name kit cells.

Memories
--------

All nine memories are ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (685.49 x 219.77
um) with every signal pin on one long edge in Metal2 and supplies on Metal4.
Each partition has ``u_bank0`` and ``u_bank1``. The top has ``u_buffer``
inside ``u_out_fifo``. The output buffer never holds more than 22 words,
because of the token rule below, so most of its depth is unused.

Macro rules
~~~~~~~~~~~

The design relies on the following rules of the macro, taken from its
datasheet in the kit's SRAM library ("RM_IHPSG13_2P_512x32_c2_bm_bist
datasheet", sections Introduction, Macro Interface Signal List and
Operation Tables). The wrapper ``rag_sram_2p`` is the only place that drives
the macro's pins, and the bench's monitor (``tb/rag_sram_monitor.sv``)
checks each rule at every rising clock edge of every macro, on the RTL and
on the netlists.

1. **Delay setting.** ``A_DLY`` and ``B_DLY`` are tied to 1 (Introduction
   and Macro Interface Signal List: mandatory setting).
2. **BIST pins.** ``A_BIST_EN`` and ``B_BIST_EN`` are one signal. While it
   is low the macro takes the functional address, data and enable pins, and
   while it is high the BIST pins (Operation Tables). Up to release 1.3.4
   every BIST input was tied to 0. From release 1.4 the memory self-test
   drives them, as in the table below, and only ``A_BIST_REN``,
   ``B_BIST_WEN``, ``B_BIST_DIN`` and ``B_BIST_BM`` (at 0) and
   ``A_BIST_BM`` (all ones) remain tied.
3. **Port roles.** Port A only writes and port B only reads, on one clock,
   with either set of pins. Port A has ``A_MEN = A_WEN`` and ``A_REN = 0``
   (``A_BIST_MEN = A_BIST_WEN``, ``A_BIST_REN = 0``), so it performs Write
   or No Operation and never Write-Through, with ``A_BM`` and ``A_BIST_BM``
   all ones (whole words). Port B has ``B_MEN = B_REN`` and ``B_WEN = 0``
   (likewise on its BIST pins), so it performs Read or No Operation.
   ``A_CLK``, ``B_CLK``, ``A_BIST_CLK`` and ``B_BIST_CLK`` are the same net.
4. **Scan mode.** With ``scan_mode`` high the wrapper holds both ``MEN``
   pins, both ``BIST_MEN`` pins and ``BIST_EN`` low, which is No Operation
   on both ports (Operation Tables), and forces the read data to zero. No
   macro is read or written in shift or capture, so no unknown value from a
   macro reaches a scan flop, and the shift power and shift IR figures,
   which are simulated with the macros idle, hold for the silicon. Because
   ``BIST_EN`` then falls with no idle edge before it (rule 6), a self-test
   must end before ``scan_mode`` rises, and the interface says so.
5. **Same-edge read and write.** The two ports have no conflict handling
   (Introduction). A port B read of the address that port A writes at the
   same clock edge returns an undefined word, so the design may use the
   word of such a read only where nothing depends on its value. The kit's
   behavioural model returns the old word in that case, which hides any
   use; the bench's monitor returns a word that differs from both the old
   and the written word instead, for that one read, so that a use fails the
   end-to-end checks.
6. **BIST_EN changes.** At the rising edges on both sides of a change of
   ``BIST_EN`` (the last edge that samples the old value and the first that
   samples the new one) neither ``MEN`` pin nor ``BIST_MEN`` pin is high
   (Operation Tables). ``BIST_EN`` is driven from a flop in ``rag_mbist``
   through the wrapper's scan-mode gating only. The kit's Liberty has no
   timing check on ``BIST_EN``, so no timing run judges its path, and the
   release record reports that path from the flop's clock pin to each
   macro pin against the period at the slow and fast corners.

============================================================== ===============================
Macro pins                                                     Driven by
============================================================== ===============================
``A_CLK``, ``B_CLK``, ``A_BIST_CLK``, ``B_BIST_CLK``           the level's clock at the macro
``A_MEN``, ``A_WEN``                                           ``wr_en & ~scan_mode``
``A_ADDR``, ``A_DIN``                                          ``wr_addr``, ``wr_data``
``B_MEN``, ``B_REN``                                           ``rd_en & ~scan_mode``
``B_ADDR``                                                     ``rd_addr``
``A_BIST_EN``, ``B_BIST_EN``                                   ``bist_enable & ~scan_mode``
``A_BIST_MEN``, ``A_BIST_WEN``                                 ``bist_write & ~scan_mode``
``A_BIST_ADDR``, ``B_BIST_ADDR``                               ``bist_addr``
``A_BIST_DIN``                                                 ``bist_data``
``B_BIST_MEN``, ``B_BIST_REN``                                 ``bist_read & ~scan_mode``
``A_DLY``, ``B_DLY``                                           1
``A_BM``, ``A_BIST_BM``                                        all ones
``A_REN``, ``A_BIST_REN``, ``B_WEN``, ``B_BIST_WEN``           0
``B_DIN``, ``B_BIST_DIN``, ``B_BM``, ``B_BIST_BM``             0
============================================================== ===============================

How each memory keeps its used reads off the written address:

``u_out_fifo.u_buffer`` (top)
    Such reads never occur. The buffer writes at ``write_pointer`` and
    issues a read only when ``read_pointer != write_pointer``, and at most
    22 words wait between the two pointers of a 512-word space, so the row
    read at an edge is never the row written at it. The monitor counts no
    such read in any run, so the corruption is not exercised at this macro
    (``tests/README.rst``).

``u_nodeN.u_bank0`` and ``u_nodeN.u_bank1`` (each partition)
    From release 1.4, as in release 1.3.1, a bank is read only in a release
    that takes a word from it, and the bench counts no such read. Release
    1.3 read both banks at every ``rd_en``, whether or not the stream was
    locked or its pairs were valid, so a read could meet the write of its
    row. The bench showed it while the writer filled slot 0 with a stream's
    first frame after a restart and the reader, not yet locked, read rows of
    the same slot. Such words are never used, for the reason below, which
    holds for every release.

    A word is used only through a valid pair, and the loop takes a word's
    validity (its block mark) in the ``rd_en`` cycle that reads it, from
    the mark register as it stands before that edge
    (``release_word_ok0/1``). A block's mark is cleared at the edge that
    registers the block's first bank write, one edge before the macro
    writes that row, and is set again only by the commit of its frame,
    which comes with the CRC word, at least one cycle after the frame's
    last payload word, so at the earliest at the edge of the last macro
    write. At every edge that writes a row the mark of the row's block is
    therefore clear in the cycle before, and a word read at that edge is
    taken as invalid: every pair it carries reads as zero, and the reader's
    four kept words keep the valid bit they were taken with. A restart or
    rebase clears every mark. In every run of the bench at release 1.3 the
    runs with the corruption on and off give the same value on every
    output of the top and of the four partitions in every nanosecond
    (``tests/sram_rules/trace.sh``).

Every macro in a self-test
    Such reads never occur, because each macro makes one access a cycle
    (see Memory self-test).

Memory self-test
~~~~~~~~~~~~~~~~

From release 1.4 the nine macros are tested by a built-in March C- test,
which production test starts and reads through the register port
(interface specification, Memory self-test). Each level has its own
controller ``u_mbist`` (``rag_mbist``). A partition's controller tests
``u_bank0`` and ``u_bank1`` in parallel, and the top's tests the output
buffer, so all nine macros run at once. The controller drives only the BIST
pins (Macro rules), so the functional address, data and enable paths keep
their timing, and ``rd_en`` gains no multiplexer on its way to the banks.

The test runs March C- twice, first on a solid background and then on one
that alternates between consecutive rows as well as between neighbouring
bits. A "0" is 0x00000000 and a "1" 0xFFFFFFFF on the solid background. On
the second a "0" is 0x55555555 in even rows and 0xAAAAAAAA in odd rows, and
a "1" is the inverse. Up runs rows 0 to 511 and down 511 to 0, so rows 504
to 511, which the elastic buffer never uses, are tested too. With N = 512
rows a background takes 10N = 5,120 access cycles:

========= ===== ============= =============
Element   Order Accesses      Cycles
========= ===== ============= =============
M0        up    w0            512
M1        up    r0, w1        1,024
M2        up    r1, w0        1,024
M3        down  r0, w1        1,024
M4        down  r1, w0        1,024
M5        up    r0            512
========= ===== ============= =============

Each macro makes one access a cycle. In a read-write element row ``i`` is
read on port B at edge ``e``, written on port A at edge ``e + 1``, and row
``i + 1`` is read at edge ``e + 2``. A read never shares an edge with a
write, so rule 5 holds with no exception, and every read of a row comes
after the write of the row before it, so a fault that a write causes in the
next row in test order is seen at that row's read. The word of a read at
edge ``e`` is taken from ``rd_data``, after the wrapper's scan-mode gating,
and compared with the expected word at edge ``e + 1``, all 32 bits. Each
macro keeps a sticky fail bit, and each level keeps the row and bank of its
first failing read (bank 0 when both banks fail at that read).

The plan overlapped the read of row ``i`` with the write of row ``i - 1``,
and neighbouring-row faults then escape (review R1.4-4). Take a coupling
fault in which bit ``b`` of row ``i`` is forced to 1 when the same bit of
row ``i - 1`` rises, with the solid background in M1 (up, r0 w1):

========= ============================== ================================ =====================
Edge      Overlapped order               Order of release 1.4             Row ``i``, bit ``b``,
                                                                          release 1.4
========= ============================== ================================ =====================
``e``     read row ``i``, 0; write row   read row ``i - 1``, 0            0
          ``i - 1`` to 1
``e + 1`` read row ``i + 1``; write row  write row ``i - 1`` to 1         1, forced
          ``i`` to 1
``e + 2`` read row ``i + 2``; write row  read row ``i``: 1, expected 0,   1
          ``i + 1`` to 1                 fail at row ``i``
========= ============================== ================================ =====================

In the overlapped order row ``i`` is read before the coupling acts and is
then written with the 1 that the fault forced, so every later element reads
what it expects. The same holds for the mirror cases, and for rows ``2k``
and ``2k + 1`` aliased by a decoder fault on ``ADDR[0]``. There the write of
row ``2k`` also writes row ``2k + 1``, and only a read of row ``2k + 1``
that comes after that write sees it. A background that repeats along the
rows gives neighbouring rows the same word, so it cannot show a fault
between them that only acts on a difference. The second background gives
them opposite words.

Start. In a partition ``mbist_start`` is registered on the ungated
``clk_core`` branch beside ``cfg_enable``. The registered start sets the
ungated flop ``test_active``, which the controller clears when it
finishes. While ``test_active`` is high the stream's enable waits
(``cfg_enable`` is taken as low), and the controller begins once the stream
is disabled and its pipelines have drained. At the top ``MBIST_CTRL``
crosses with the configuration set, as ``TIME_CMD`` does, and reaches the
core as a one-cycle request. The core accepts it only when the whole output
datapath is idle and no test runs (every ``ENABLE`` bit 0, no open frame,
no outstanding token, the output buffer and skid stage empty, ``up_valid``
low and no status pulse), which is exactly when the top's datapath gate has
no functional reason to be open. On acceptance ``u_mbist_status`` sets its
ungated flop ``test_active``, which holds every stream's ``cfg_enable`` low,
starts the top's controller and sends one ``mbist_start`` pulse, from a
flop, to all four partitions. It registers each level's done and takes its
fail bits and first failing row when that level completes, and ``RUNNING``
falls when all five have completed. The top holds ``rd_en`` low through the
test, because it sees every stream disabled.

The partition gains five ports, registered at both ends like every other
partition port except ``rd_en``:

=========================== ===== ==============================================================
Port                        Dir   Partition side
=========================== ===== ==============================================================
``mbist_start``             in    one-cycle pulse, registered on the ungated branch
``mbist_done``              out   flop in ``u_mbist``: falls after a start, rises at the end
``mbist_fail[1:0]``         out   flops in ``u_mbist``: sticky fail of bank 0 and bank 1
``mbist_fail_row[8:0]``     out   flops in ``u_mbist``: row of the first failing read
``mbist_fail_bank``         out   flop in ``u_mbist``: bank of that read
=========================== ===== ==============================================================

Entering and leaving the test. ``BIST_EN`` comes from a flop that rises at
the test's first edge ``B``, so the macros sample it high from ``B + 1`` on,
and the first access is sampled at ``B + 2``. After the last access, at
edge ``L``, the compare of the last read takes one more edge in a
partition and two at the top, where the read word is registered first
because the output buffer's clock arrives 0.37 ns after the controller's.
The flop then falls at ``L + 2`` (``L + 3`` at the top), and the macros
sample it low an edge later. No access is made at ``B`` or ``B + 1``, nor
from ``L + 1`` until the macros have sampled ``BIST_EN`` low, which is rule
6.

=================================================== ================== ==================
Span                                                Cycles             Time at 8.5106 ns
=================================================== ================== ==================
accesses of one macro, both backgrounds             10,240             87.15 us
partition, ``mbist_start`` to ``mbist_done`` rising 10,245             87.19 us
top, request at the core to ``RUNNING`` falling     10,250             87.23 us
=================================================== ================== ==================

The test finds, for both backgrounds:

- stuck-at faults in every cell,
- transition faults, up and down, in every cell,
- address decoder faults: a row that no address reaches, an address that
  reaches no row, and rows that share an address or addresses that share a
  row, neighbouring rows aliased included,
- inversion and idempotent coupling faults between cells of different rows,
  in either order of the two rows, neighbouring rows included.

It does not find:

- data retention faults, since no element pauses,
- faults of the functional address, data and enable pins and of the macro's
  input multiplexer on their side, which the test bypasses through the BIST
  pins,
- faults of port A's read path and port B's write path, which the design
  never uses,
- faults of the bit masks, which are tied,
- coupling between bits of one word beyond what the two backgrounds expose,
  since a word is written whole,
- faults linked with others, where one can mask the effect of another.

A start at a busy datapath is refused. The plan checked only the stream
enables and the output buffer, so a start written right after ``CTRL`` was
cleared in mid-frame could begin while the framer was still writing its
last frame, and the receiver would have seen March patterns with a wrong
CRC (review R1.4-2).

Core reset in mid-test. The access flops (``bist_write``, ``bist_read``)
have an asynchronous reset, so the reset clears every ``BIST_MEN`` at once.
The ``bist_enable`` flop has no asynchronous reset and is cleared
synchronously at the next clock edge in reset. That edge comes, because
every clock gate of the level is open in reset, the controller's own
included. If the reset arrives in the cycle after an access at edge ``k``,
the macros sample ``BIST_EN`` high with no access at ``k + 1`` and low at
``k + 2``, which is rule 6 again. The test is then aborted and every result
field reads 0 (interface specification, Memory self-test). Scan mode gives
no such edge, which is why a test must end before ``scan_mode`` rises.

Elastic buffer organisation
---------------------------

Release 1.0 stored one pair in each 32-bit bank word with an 8-bit tag, so the
two banks held 1024 pairs and covered 873 periods of skew (finding S-2).
Revision 1.1 stores the payload words as they arrive. Four pairs then take
three words, a 64-pair frame slot takes 48 words, and the two banks hold 21
slots (1,008 of their 1,024 words, 1,344 pairs).

Payload word ``k`` (0 to 47) of the frame in slot ``s`` goes to bank ``k[0]``
at row ``24 s + (k >> 1)``. Because a slot has an even number of words, word
address parity alternates across slot ends too, and any two consecutive words
of the buffer lie in different banks. Rows 504 to 511 are never written.

**Slots.** The slot is a 5-bit counter of its own. The first frame after a
restart takes slot 0, and every later accepted frame takes ``s_last + m``,
less 21 when that reaches 21, where ``s_last`` is the slot of the reference
frame and ``m`` (1 to 4) the frame number step of the header check. Frame
numbers wrap at 1024 = 48 x 21 + 16, so a slot taken as the frame number
modulo 21 would jump at the wrap (finding R1.1-1). With the counter, frames
``n`` and ``n + 21`` always share a slot.

**Validity.** A block is 8 pairs, which is exactly 6 words, so block edges
fall on word edges and no word holds pairs of two blocks. The buffer keeps a
mark for each of the 168 blocks, and a record for each slot with a valid
bit, the full 10-bit frame number and the timestamp of the frame last
committed there. An invalid record names no frame. Marks are cleared just
before their block is written (an overflowing block is not written and keeps
its mark), and marks and records are set only by a commit. A pair is valid
when its block is marked and its slot's record names the frame it belongs
to. A failed, cut or overflowed frame therefore reads as zeros, and so does a
frame that never arrived, since its slot's record still names a frame 21 (or
42, or more) frames older (finding R1.1-2). The 1.0 tag is not needed, and no
per-block tags are kept.

Frame numbers are 10 bits and 21 x 1024 frames (13.8 ms) bring the reader
back to the same slot with the same frame number. A link that stays dark
that long sends no frame, so nothing restarts the stream, and release 1.0's
``hold`` test, a 10-bit difference, reads true again 512 frames into the
outage. So that an old frame is never read again, each frame entry into
``F`` clears the record of slot ``r - 2`` if it names a frame at or before
``F - 2`` (10-bit signed). Nothing reads a record that old: the window
reaches back to ``F - 1`` and frame entry uses ``F`` and ``F - 1``. A record
that names a newer frame (``F + 19`` near the upper bound) is left alone.
After 21 frames with no commit no record is valid, and a dark stream that
rejoins adds zeros only, as in release 1.0 (finding R1.1-5).

**Reader.** The loop keeps its read position ``p`` as before and, next to
it, the slot ``r`` of the frame ``F = p[31:22]``. ``r`` steps with the frame
number and serves frame entry. At lock, ``r = s_last + (F - n_last)``
reduced modulo 21. The frame difference is taken as a 10-bit signed number,
whose value modulo 21 is that of the sum of its upper four bits (signed, -8
to 7) and its lower six bits (unsigned, 0 to 63), since 64 is 1 modulo 21.
With ``s_last`` added the sum lies between -8 and 90. Adding 21 gives 13 to
111, and subtracting 84, 42 and 21, each when it fits, leaves 0 to 20. The
reduction covers every difference, so a stream that is late by more than a
few frames still locks and is flagged ``LATE`` as in release 1.0. The lock
discards any correction still pending from the old lock, as in release 1.0.

**Fetch.** Every ``rd_en`` addresses one word in each bank, as in release
1.0. From release 1.4 it reads only the banks whose word it takes (see SRAM
read qualification of release 1.3.1).
Pairs ``f+1`` and ``f+2`` together are 48 bits and can span three words, so
the reader keeps the last four words that it took, each with a valid bit. It
also keeps a fetch position, the last word taken, as a frame number, a slot
and a word index 0 to 47. Words follow each other in slot order, and word 47
of slot ``s`` and frame ``G`` is followed by word 0 of slot ``s + 1`` (0
after 20) and frame ``G + 1``. The rows of the next release are those of the
two words after the fetch position, one in each bank. A counting release
takes of its two words those up to the last word of its pair ``f+2``, so 0,
1 or 2, and the others are discarded. The count and the next rows are worked
out in the ``rd_en`` cycle from the registered position and fetch position,
and the rows are registered at its end, so the banks see registered
addresses even when releases come on consecutive cycles. The window stage
only shifts the words in and selects the pairs.

After a lock the first word to take is the first word of pair ``f-1`` of the
third counting release, and the first counting release takes nothing, which
gives the lock computation a second cycle. The first counting release works
that pair out from its own position, since the next two advances are both
``step``: it is pair ``f + 1 + k``, with ``k`` the carry of ``p[15:0] + 2
(step - 0x10000)`` (-1, 0 or 1). Frame and slot come from ``p`` and ``r``,
since the word can lie in the next frame. The kept words' valid bits are
cleared at the lock. The four pairs ``f-1`` to ``f+2`` of the third counting
release lie in at most four words, and the second counting release takes the
first two of them, since its own pair ``f+2`` ends at or after the third's
pair ``f``, so the third is level whatever ``q`` the lock keeps. Its sample is
the first that release 1.0 did not force to zero, so the zero samples after a
lock are those of release 1.0. When ``q`` is negative and ``p`` of the second
counting release has just entered frame ``F``, the first word can be word 47
of frame ``F-1``, whose validity comes from the record of slot ``r - 1``.
An advance of two pairs needs at most two new words, so the reader stays
level with the position afterwards. The window's four pairs are taken from
the four kept words, oldest first, at a bit offset of
``32 - 8 ((f - 1) mod 4)``, pair index counted within the slot.

Each kept word carries the valid bit of its block mark and slot record in
the cycle of the release that took it, as they stood before any commit in
that cycle, and a pair is valid only when every word that holds one of its
bits is. Pairs ``4g + 1`` and ``4g + 2`` span two words. A reader that has
run ahead of its writer can take the first word of a group before the frame
writes it and, after the commit, the second one valid, and without the
first word's bit the pair would carry the old word's bits into every sample
whose window holds it. The window stage therefore checks the oldest kept
word at each of the three offsets that read it. A word taken at the edge
that writes its row is invalid in the same way, because its block mark is
cleared before the write and set only by the commit, so every pair that
holds one of its bits reads as zero. With this rule every nonzero sample is
formed from the frames as the node sent them, whether or not the stream
held when its words were taken.

The read rows of the next release depend only on the fetch position, so the
carry of the phase accumulator no longer reaches the read address. It only
decides how many of the fetched words the next release takes.

Elastic buffer budget
---------------------

The 1,344 pairs of a partition have to cover the fiber skew between nodes, the
wait for a frame to commit, the lag of the reader behind hub time, and the
block granularity of the valid marks. This section derives how they share it.
All figures are in hub periods (10 ns), and a core cycle is 0.851 periods.

We define the link latency ``f`` of a node by the arrival of the first word
of frame ``n`` at hub time ``T_n + 64 + f``, where ``T_n`` is the frame's
timestamp. A node can only send a frame once its 64 pairs are sampled, so
``f`` covers the node's framing, the fiber and the PCS. We assume that a
frame arrives as one burst of 51 words, which is the worst case for both
bounds below. The reader releases the sample for ``rd_time`` when hub time
reaches ``rd_time + OUT_DELAY``, plus a lag ``L`` of up to 64 periods, after
which the arbiter resynchronizes.

Upper bound
~~~~~~~~~~~

We number pairs so that pair ``64n + i`` is the one that falls due with
``rd_time = T_n + i``. Block ``j`` of frame ``n`` (pairs ``64n + 8j`` to
``64n + 8j + 7``) is first written when payload word ``2 + 6j`` arrives.
It replaces the pairs 1344 lower (frame ``n - 21`` in the same slot), and the
overflow rule stops the write if any of them is still at or above the lowest
pair of the read window, which is ``rd_time - 1``. The words that the reader
keeps are flops, so a write cannot change them, and the words it takes next
lie at or beyond that pair. Writing is safe when

    ``T_n + 8j + 7 - 1344 < T_n + 64 + f + 0.851 (2 + 6j) - OUT_DELAY - L - 1``

that is ``OUT_DELAY < f + 1401.7 - L - 2.9 j``. The writer covers 8 pairs in
6 cycles while the reader covers about 5 pairs, so the last block of a burst
(``j = 7``) is the tightest, 20 periods tighter than the first. With the full
lag tolerance ``L = 64``:

    ``OUT_DELAY <= f_min + 1317``

Lower bound
~~~~~~~~~~~

A frame commits after its CRC word, 50 cycles (43 periods) after its first
word, plus about 5 cycles of deframer and CRC pipeline, so about 47 periods
after its first word. ``hold`` asks for the frame of the pair 10 beyond the
next release, so the release at pair ``64n - 10`` needs frame ``n``. That
release falls due at ``T_n - 10 + OUT_DELAY``, and the arbiter sees ``hold``
three cycles (2.6 periods) after the commit. For the stream with the longest
link:

    ``OUT_DELAY >= f_max + 64 + 47 + 10 + 3 = f_max + 124``

The packed buffer leaves this bound as it was, because a release fetches no
word beyond the last one of pair ``f + 2``, and ``hold`` still asks for the
frame of ``f + 10``.

Skew
~~~~

Together the bounds allow a skew ``f_max - f_min`` of at most
1317 - 124 = 1193 periods, 11.9 us, against about 10 us in the requirements.
Release 1.0, with 1024 pairs, reached 873 periods. Both bounds carry a few
periods of pipeline uncertainty, so integration keeps some margin at each end.

The ``OUT_DELAY`` register is 11 bits wide and accepts 128 to 1320. Its lower
end is the lower bound for a node with almost no latency, and its upper end
the upper bound for the nearest node with a few periods of latency. With the
10 bits of release 1.0 a skew of 1,060 periods with ``TIME_SOURCE`` on the
nearest node would have had no setting (finding R1.1-4), so the field is 11
bits through the register file, the configuration crossing and the
arbiter.

Hub time load
~~~~~~~~~~~~~

The bounds take ``f`` as seen in hub time. Hub time is loaded with
``T + LINK_DELAY`` when stream ``TIME_SOURCE`` commits a frame with timestamp
``T``. The load comes four cycles after the commit, about 50 periods after
that frame started to arrive, so hub time runs ``LINK_DELAY - 114 - f_r``
periods ahead of the nodes' time base, where ``f_r`` is the latency of the
loading stream. Every stream's ``f`` moves by that offset, and for the buffer
only ``D = OUT_DELAY - LINK_DELAY`` matters. It must lie between
``f_max - f_r + 10`` and ``f_min - f_r + 1203``, which leaves the full 1193
periods of skew.

The plan loaded hub time from whichever enabled stream committed first. Its
offset then followed that stream's latency, and after a core reset any
stream could be the loader, which cut the usable skew to 436 periods. Naming
one stream in ``CTRL`` keeps the offset fixed across core resets, and the
integration notes give the settings.

Lost frames and the lower bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``hold`` waits for ``n_done``, which moves when an accepted frame ends,
whatever the outcome. A frame that fails its CRC therefore resolves at its
last word, on the same schedule as a commit, and an overflowed frame
resolves earlier. At ``OUT_DELAY = f_max + 124`` the farthest stream rides
through such a frame with only its own 64 samples at zero.

Two cases resolve a little later. A frame that never arrives, or fails its
header check, is resolved when the next frame's header is accepted with
``m > 1``. Its status comes 5 cycles after word 1 of that frame, which
started 64 periods after the lost one, so at 64 + 0.85 + 4.3 = 69.1 periods,
about 22 periods after the lost frame would have committed (46.8 periods).
A frame that loses its last words is cut short only by the next
``node_sof``, 5 cycles after it, about 21.5 periods late. At
``OUT_DELAY = f_max + 124`` the farthest stream then stops the releases for
up to about 22 periods (26 cycles), which is less than the default drop wait
(48 cycles, 41 periods), so it is not dropped and the other streams only
take the lag, which is recovered afterwards. A ``DROP_WAIT`` of 26 cycles or
less can drop it, so integration keeps ``DROP_WAIT`` at 27 or more where
the farthest stream sits at the lower bound (finding R1.1-10).

Lag tolerance
~~~~~~~~~~~~~

The 64 periods of lag are shared between drop waits and receiver stalls.
While the arbiter waits for a stream that does not hold, or while the
receiver holds ``up_ready`` low and 22 tokens are outstanding, no release is
made and the lag grows by 0.851 periods a cycle. Afterwards the 22-token
rule sets the pace. A token holds its place from the cycle in which it is
issued to the cycle in which its word is transferred, 24 cycles for a
release with nothing ahead of it, so at most 22 tokens go out in 24 cycles.
With 64 samples in every 67 tokens that is 0.876 samples a cycle against
the 0.851 periods at which hub time moves, so the lag falls by about 0.025
sample a cycle and 64 periods take about 2,600 cycles to recover. Stalls and
drop waits that come closer together than their recovery add up.

``DROP_WAIT`` is at most 64 cycles (54 periods), so a drop wait alone never
resynchronizes the output. The output runs one to two periods behind hub
time in steady state, so with the default ``DROP_WAIT`` of 48 cycles
(41 periods) a receiver stall of up to 25 cycles can fall inside a drop
wait, and a stall of up to 72 cycles on its own, before the lag passes 64
and the arbiter resynchronizes.

Releases and latency
--------------------

The arbiter issues tokens, at most one a cycle, in frames of 67: two header
tokens, 64 sample tokens and a trailer token. A sample token is a release.
Every token counts until its word has been transferred at the port, and a
token is issued only while fewer than 22 are outstanding. The rule bounds the
words queued ahead of any release, so a sample that is released while
``up_ready`` stays high reaches the port within 24 cycles, as the receiver's
ranging assumes. Backpressure therefore stops releases within a few cycles and
moves into the elastic buffers as lag. The RTL carries an assertion that
every sample word is transferred within 24 cycles of its release while
``up_ready`` is high.

=========================================== =======
Latency segment                             Cycles
=========================================== =======
SRAM read and read register                 2
window update and Farrow coefficients       2
Horner steps (three, order 3)               6
gain, rounding and saturation               3
partition output register                   1
top input register and saturating sum       3
framer                                      1
buffer write, read and output register      4
total from ``rd_en`` to the port            22
=========================================== =======

Hub time and ``rd_time`` wrap every 2^24 periods (168 ms), and frame numbers
every 1024 frames (655 us). Every comparison between them is made on their
difference taken as signed, 24 bits for times and 10 bits for frame numbers,
so nothing changes at a wrap.

``rd_time`` is loaded from hub time only while hub time is valid and the
output is stopped: when a stream is enabled with hub time valid, or when hub
time becomes valid with a stream enabled. After a core reset the
configuration returns before hub time is valid, so ``rd_time`` is loaded
after the first commit of the ``TIME_SOURCE`` stream and no
resynchronization follows.

Header 0 of an output frame waits until sample 0 is due, and the streams
join when it is issued. The header then names exactly the streams that
sample 0 is released with, even when a stream reaches its hold between the
header and the sample.

The partition is built with ``FARROW_ORDER = 2`` (see Sizing): the quadratic
form drops the ``a3`` term and one Horner step, and the pipeline keeps its
length with two delay stages, so the partition latency stays 14 cycles.

Changes from the reviewed plan
------------------------------

The interface specification settles several points differently from the
plan that went to review. The reasons are these, and each has its row in the
design review.

- A frame's slot follows from the rounded timestamp difference to the last
  committed frame, not from the timestamp itself. A node whose sample rate
  differs from the hub's by 100 ppm would otherwise overwrite or skip a slot
  every 10,000 frames.
- The header is checked against the last committed frame before anything is
  written, and a new time base needs two CRC-good frames that agree. A bit
  error in one timestamp can then no longer destroy a good frame that has not
  been read.
- Valid marks cover blocks of 8 pairs instead of whole slots. With one mark a
  slot, the writer would clear a slot that the reader is still in, which
  costs a whole frame of the skew budget.
- Every frame whose header was accepted resolves when it ends (``n_done``),
  whether it commits, fails or overflows. With resolution at commit only, a
  CRC error kept ``hold`` low until the next frame committed, and the
  farthest stream needed 64 more periods of ``OUT_DELAY``.
- Valid marks are cleared only when their block is about to be written and
  are set only by a commit. A pair is valid when its block is marked and its
  slot's record names its frame (release 1.0 checked a tag stored with each
  pair instead), so a skipped frame number, a failed frame or
  an overflow no longer invalidates pairs that the reader still needs.
- Frame entry takes the phase and rate corrections from the slot records,
  which hold the frame number and timestamp of the frame last committed into
  each slot. An entry whose frame has not committed yet waits for its record
  within the frame, and a lost frame gives no correction. A loop whose
  position has left the timestamps (a phase error of 4 pairs or more, or a
  reader that has run ahead of its frames) locks again and keeps its rate,
  so no stream stays misaligned, and a joined stream is dropped while it
  relocks. The rate keeps 7 fraction bits below the step, so that a rate
  shift of up to 7 does not stop the rate short of its target.
- A stream joins when header 0 of an output frame is issued, and header 0
  waits until sample 0 is due, because the header reports the streams joined
  at sample 0.
- Header and trailer words are tokens like samples, and the 22-token rule
  replaces the rule on output buffer fill. After a short stall the old rule
  let a released sample wait well over 24 cycles.
- The arbiter resynchronizes when hub time runs more than 64 periods ahead of
  ``rd_time + OUT_DELAY`` or falls more than 64 periods behind it. Without
  the first test, a long receiver stall left the output sending zeros for
  many times the stall, and without the second, a ``TIME_CMD`` load that
  moves hub time back stopped the output for as long as the move.
- Hub time is loaded from the first committed timestamp of stream
  ``TIME_SOURCE`` plus ``LINK_DELAY``, because ``time_ref`` carries no count
  and hub time has no other way back to the nodes' time base after a core
  reset. Only one stream loads it, so that its offset does not depend on
  which stream commits first.
- Times and frame numbers are compared on their difference taken as signed,
  so hub time, ``rd_time`` and frame numbers can wrap.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 30 30 12 40

   * - Clock
     - Source
     - Period
     - Used by
   * - ``clk_core``
     - pin, east edge
     - 8.5106 ns
     - both levels except the register port
   * - ``hclk``
     - pin, south edge
     - 10 ns
     - register port and its crossings
   * - ``test_clk``
     - pin, south edge
     - 8 ns
     - scan control, in the test modes only
   * - ``shift_clk_node0`` to ``shift_clk_node3``, ``shift_clk_top``
     - clock gates on ``test_clk`` in ``u_scan_ctrl``
     - 40 ns
     - the five scan groups (a partition's ``shift_clk`` pin gets its own)

``time_ref`` (10.24 MHz) is not a clock. It is sampled on ``clk_core`` by a
two-stage synchronizer in ``u_hub_time``, and each rising edge adds 2500
(9.765625 periods) to the reference count. Between edges hub time advances
by 218/256 period a cycle, limited to 2499, so it never passes the next edge.

Clock trees
~~~~~~~~~~~

Every tree has its root gate at its root and the shift clock mux right below
it, so the gate sits above shift clock selection and both cells are placed at
the tree root inside the insertion delay. In both test modes each mux selects
its group's shift clock, so the state of the gate above it does not matter.

.. list-table::
   :header-rows: 1
   :widths: 20 25 35 40

   * - Tree
     - Root cells
     - Gate open while
     - Loads
   * - partition
     - ``u_root_gate``, ``u_shift_mux``
     - the stream is enabled (registered ``cfg_enable``), releases are in flight, or a self-test is pending or running (``test_active``)
     - all partition logic and both banks
   * - partition, self-test
     - ``u_mbist.u_gate`` below the root cells
     - ``test_active``, or the partition is in reset
     - ``u_mbist``
   * - partition, ungated
     - none
     - always
     - ``u_reset_sync``, the ``cfg_enable`` and ``mbist_start`` input flops, ``test_active``
   * - top datapath
     - ``u_gate_datapath``, ``u_mux_datapath``
     - a stream is enabled, a frame is open, the output buffer holds words, ``up_valid`` is high, or a self-test is pending or running (``test_active``)
     - ``u_arbiter``, ``u_sum``, ``u_framer``, ``u_out_fifo``, ``u_status``, ``u_mbist``
   * - top datapath, self-test
     - ``u_mbist.u_gate`` below the root cells
     - ``test_active``, or the core is in reset
     - ``u_mbist``
   * - top core, free
     - ``u_mux_core_free``
     - always
     - ``u_hub_time``, core side of ``u_cdc``, ``u_mbist_status``, the gate enables, users of the core reset
   * - top ``hclk``, free
     - ``u_mux_hclk_free``
     - always
     - ``hclk`` side of ``u_cdc``, users of ``u_hreset_sync``
   * - top ``hclk``, gated
     - ``u_gate_hclk``, ``u_mux_hclk_gated``
     - ``ahb_hsel`` is high or a transfer is in progress
     - ``u_ahb``

A gate closes only when the logic behind it is empty. When the last stream
is disabled, or the register port is reset alone, the datapath stays open
until the output frame in progress is completed and the output buffer has
drained. When it opens again, ``rd_time`` is reloaded from hub time. The
``hclk`` side of the crossings sits on the free ``hclk`` branch so that it
sees the core leave reset and sends the configuration again without any bus
access.

A self-test starts exactly when the partition trees and the top's datapath
tree are stopped, because it needs every stream disabled and the output
buffer empty. The macros' clock pins, ``BIST_CLK`` included, and the
controllers hang below those root gates, so without a term of their own a
started test would write nothing and compare a ``B_DOUT`` that never
changes, and a start pulse registered under a closed gate would be lost
(review R1.4-1). The start is therefore registered on the ungated branch,
and ``test_active``, an ungated flop that is set by the registered start
and cleared when the test has finished, joins the enable of the partition's
root gate and of the top's datapath gate. Each controller also has its own
scan clock gate (``rag_clock_gate_scan``, ``scan_en`` on its test enable)
below its level's root cells, open while ``test_active`` is high or the
level is in reset, so its flops stop between tests and take their reset at
a clock edge. A test runs the whole tree of each partition and of the top's
datapath, since the banks and the output buffer sit on those trees.

``clk_core`` enters on the east edge at mid-height and feeds a balanced
H-tree in the spine to the four partition clock pins and the top's root
cells. The insertion delay from the ``clk_core`` pin to every register and
SRAM clock pin is at most 4.6 ns at the slow corner, measured flat, with a
skew of at most 0.8 ns. We plan 1.6 ns for the top's trunk and 2.8 ns for a
partition's gate, mux and tree, which leaves 0.2 ns. The top's own trees are
built to the same 4.4 ns.

Idle power
~~~~~~~~~~

With every stream disabled and the registers polled, the partition trees and
the top's datapath tree are stopped, and the gated ``hclk`` tree runs only
during accesses. What still toggles is the ``clk_core`` trunk up to the root
gates, the free trees and the ``time_ref`` logic. The self-test's gate terms
are low at idle, so they leave this unchanged. Idle standard-cell power
must stay within 15% of full-load standard-cell power.

Power
-----

Release 1.2 draws at least 10% less than release 1.1 at the workload, the
slow corner and the 8.5106 ns period, with every port, latency and limit
unchanged. The figures are sign-off's ``power_mw`` of each level:

============================ ============ ============
Level                        Release 1.1  Release 1.2
============================ ============ ============
``rag_node``                 23.78 mW     21.40 mW at most
``rag_top``, whole block     112.41 mW    101.1 mW at most
top's own cells and SRAM     17.27 mW     about 15.6 mW, or the partitions carry the rest
============================ ============ ============

The breakdown of release 1.1 (``runs/power_1_2.rst``) puts half of each level
in its clock network. A register draws about 3.1 uW at its clock pin in every
cycle its tree runs, and the largest groups of registers load once a frame or
less. So the plan is to stop their clocks, with one clock gate for each group
of registers that load together.

Clock gates of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

======= =================== ============================================ ======= ===========================================================
Gate    Unit                Registers                                    Flops   Enable
======= =================== ============================================ ======= ===========================================================
N1      ``u_buffer``        slot records (frame number and timestamp),   897     commit, restart or rebase
                            ``last_frame``, ``last_slot``
N2      ``u_buffer``        ``block_marks``                              168     commit, restart, rebase, or the first payload word of a block
                                                                                 that is written
N3      ``u_buffer``        ``frame_number``, ``frame_slot``,            47      timestamp word of a frame, or restart
                            ``frame_timestamp``
T1      ``u_status``        frame, discard, drop, resync and output      288     any count
                            frame counters
T2      ``u_cdc``           held configuration and status index          about   hclk side: a configuration send or status request; core
                            (``hclk``), core configuration and status    250     side: a configuration or status arrival, or the register port
                            word (``clk_core``)                                  in reset
T3      ``rag_top``         ``commit_time_reg``                          128     a commit of any stream
======= =================== ============================================ ======= ===========================================================

Each gate is a ``rag_clock_gate_scan`` (``sg13g2_slgcp_1``) with ``scan_en``
on its test enable. It sits below its tree's root gate and shift clock mux,
and its registers get their own subtree.

Rebase is the cycle of the CRC word of a tracking frame that matches its
candidate, in which the buffer clears its reference, records and marks. The
``new_time_base`` output is that cycle registered, one cycle too late for a
gate. Some registers of these units stay on the ungated clock on purpose:
``last_timestamp`` is the ``st_ts`` output register, a port register of the
partition. ``record_valid`` and ``has_reference`` are cleared by the stale
record check, whose term carries the unregistered ``rd_en`` and would reach a
gate at the root of the tree too late. ``time_load``, ``config_ack`` and
``status_ack`` of the crossings are pulses that must fall in the cycle after
they rise.

Expected savings
~~~~~~~~~~~~~~~~

The expected saving of a gate is the clock pin power of its registers, less
the cycles in which the gate opens (a record loads once a frame, every 75
cycles at 100 Msample/s, and a mark up to nine times a frame), plus the share
of the tree buffers that drive only those registers. The registers left
ungated above cost about 0.2 mW of the first estimate.

======================================= ============ ============
Measure                                 rag_node     rag_top own
======================================= ============ ============
N1 slot records                         2.8 mW
N2 marks                                0.5 mW
N3 frame registers                      0.15 mW
T1 status counters                                   0.99 mW
T2 crossings                                         0.9 mW
T3 commit times                                      0.42 mW
tree below the gates                    about 1.0 mW about 0.4 mW
expected level figure                   about 19.4   about 14.6
======================================= ============ ============

With four partitions at about 19.4 mW and the top's own at about 14.6 mW the
block comes to about 92 mW, 18% below release 1.1, so each level meets its
goal with room for the gates' own power and for a tree that the gates leave
less balanced. Measured on the layout of release 1.2 (``runs/release_1_2.rst``,
clean run of commit f7dce51), the partition draws 18.88 mW and the top's
own cells and SRAM 14.05 mW, so the block draws 89.56 mW, 20.3% below
release 1.1. T2 also stops at idle, where the crossings drew 0.99 of the
top's 3.66 mW.

Measures that were considered and not taken:

- SRAM reads only of used words. Every release reads both banks of a
  partition (port B is enabled on 80% of the cycles), and about 3 mW of a
  partition's 5.1 mW of SRAM power is reads. A release takes 0.75 of a word
  on average, so a read enable for each bank that a register marks as
  needed would save about 1.9 mW a partition, more than any gate but N1.
  It is left for a later release, because the gates meet both goals with
  room and it changes the read side of the buffer, which the locked
  testbench covers less closely than the write side.
- Operand isolation of the interpolator. With four joined streams a release
  comes in 85% of the cycles and void samples are rare, so it saves almost
  nothing and puts a gate on every Horner operand.
- Gating the interpolator's registers (4.0 mW). They load on every counting
  release.
- A tree rebuilt for power and recovery sizing. The tree is rebuilt by the
  flow with the gates in place, and its share is measured before and after.
  No cell is resized for power.

SRAM read qualification of release 1.3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3.1 takes up the first measure above, by metal only on release
1.3's spare cells, and from release 1.4 on it is part of the RTL. A
partition bank is read only in a release cycle that takes a word from it:

    bank read enable = ``rd_en & take & ~scan_mode``

where ``take`` is the loop's ``take0`` or ``take1`` of that same cycle,
formed from ``take[1:0]`` and the bank of the fetch position
(``take0 = take[1] | (take[0] & fetch_word[0])``, ``take1 = take[1] |
(take[0] & ~fetch_word[0])``). The need is not registered: a register would
lag one release and leave the word that the release keeps unread, and its
path into the macro's enable would miss hold at fast. A bank that is not read
holds its last output word, and the read pipeline takes no word from a bank
that was not read, which the assertion ``taken_words_read`` checks.

At the workload of release 1.3 port B of each bank is enabled in 80.4% of
the cycles and a word is taken from it in 30.1%, so 62.5% of the reads are
used by no release. Sign-off's power check puts each bank at 2.55 mW, most
of it reads, which set the goals below. The output buffer at the top is
read only when a word leaves it for the output stage, so every read there is
used, and it is not changed.

============================ ============ ================= ==================
Level                        Release 1.3  Goal of 1.3.1     Release 1.3.1
============================ ============ ================= ==================
``rag_node``                 18.96 mW     17.40 mW at most  15.36 mW
============================ ============ ================= ==================

Release 1.3.1 carries the change out by ``eco/rag_node.eco`` on release
1.3's routed partition (see Spare cells), and the figures are those of
``runs/release_1_3_1.rst``. From release 1.4 the loop forms the two takes
itself (``bank_take0``, ``bank_take1``), ``rag_node`` ands each with
``rd_en`` into its bank's read enable, the wrapper adds ``~scan_mode`` as for
every macro enable, and ``taken_words_read`` stands in ``rag_node``. Both
levels are laid out again with it, so no metal-only step is involved.

Rules for every gate
~~~~~~~~~~~~~~~~~~~~

Every register keeps its release 1.1 load condition on its data input. A
gate's enable is a coarse superset of the load conditions of its registers,
made of terms that the testbench toggles (restart, which both edges of
``cfg_enable`` make, and rebase included). A gate that misses a load
therefore shows at an output as a register that kept its old value, and an
assertion in each unit checks that every load falls in a cycle where its
gate is enabled.

Scan. ``scan_en`` holds every gate open in shift, so every flop shifts as in
release 1.1, and the chains, their lengths and the flush test are unchanged.
In capture ``scan_en`` is low and each gate follows its enable, which is
made from scanned registers, so a pattern reaches a gated flop by loading
an enable that opens its gate. A gate with ``scan_mode`` on its test pin
would pass every capture edge, and a gate enable stuck low would then be
untestable while it leaves a stream dead in the field. In capture the gate
enables are timed like any capture path, including T3's, whose enable
comes from the partitions' ``st_commit`` outputs.

Insertion, skew and port registers. The tree builder hangs a gate on a leaf
of its tree like a register, so the registers below it would come a gate and
a subtree later than the others (1.16 ns of flat skew in the first layout,
review finding R1.2-15). At the top, the balance step after the tree moves
each gate's clock pin up the tree until the mean arrival of its registers
meets that of the ungated registers of its root mux; in the partition the
tree builder balances the gates' subtrees itself. Insertion delay stays at most
4.6 ns and skew at most 0.8 ns at the slow corner, measured flat. The port
registers of a partition (its registered inputs and output flops) stay on
ungated branches, and their mean clock arrival stays within 0.1 ns of
release 1.1's, which the integration notes publish and the chip balances
against: 1.922 ns in func at slow and 0.839 ns at fast, 1.751 ns and 0.766 ns
for ``shift_clk`` in shift and capture.

Stagger and capture hold. In shift the gates are open, so a gated subtree
shifts on its group's edge with one more cell in its path. The group's
spread (at most 0.8 ns), the group means (within 0.5 ns) and the 6 ns
separation are checked again on the routed layout, and so is capture hold
between the top's test tree and each partition (0.179 ns at fast in release
1.1, 0.156 ns into the lockup latches), since chains are stitched by location
and a gated flop can end a chain.

Hold at fast. Where a gated register talks to an ungated one, the gate adds
latency to one side of the path. The flow repairs hold at both corners with
the gates in place, and the project's flat timing check covers the paths
across the partition boundary. The partition's thinnest hold is a
configuration input register, which stays ungated.

Gate-level simulation. The gate's latch is transparent while the clock is
low, so from any random start it takes its enable before the first rising
edge. Every enable is a function of registers with a reset and of
``restart``, and every gate (the partition's root gate and the top's root
gates included) is also open while its registers are held in reset. The
root gates take that term only outside scan mode: there the reset comes
straight from its pin, and a root gate feeds only the deselected input of
its clock mux. A simulation whose synchronized reset starts low sees no
falling edge of it, so a register behind a gate that stayed closed through
the reset would keep its random start value. The top's gate-level runs,
which simulate the partitions from their RTL, did so from two of the three
random starts before the reset term was added (review finding R1.2-14).
With it every register takes its reset at a clock edge, and the gate-level
runs from three random starts and from all ones give the RTL's outputs
after reset.

Equivalence. The gates are instances in the RTL and synthesis keeps them, so
the netlist is compared with the gates in the same places.

Crossings. Each gate's enable is made from signals of its own clock domain.
T2 has one gate on each side of the crossings.

IR drop. The gates are open in shift, so shift power is that of release 1.1
while full-load power falls. The static drop check takes 1.25 times the
larger of the two. In release 1.1 the workload was about 3.7 times shift
power at both levels (21.8 against 5.9 mW in the partition, 103.8 against
28.0 mW at the top), so after an 18% cut the workload still sets the drop,
and the drop falls with it. The levels' shares of the drop (0.5% for the
partition and 1.1% for the top) do not change.

Idle. A lower full-load figure raises the idle ratio. The gates of T1 to T3
are closed at idle, so idle power falls too, and the ratio is measured again
at both levels.

Resets
------

``rst_core_n`` and ``hresetn`` are asserted asynchronously and released
through a ``rag_reset_sync`` at each clock root, which is bypassed in scan
mode so that the reset pin controls the flops.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Synchronizer
     - Clock
     - Resets
   * - ``u_reset_sync`` in each partition
     - ``clk_core``
     - the partition, from its raw ``rst_core_n`` pin
   * - ``u_core_reset_sync``
     - ``clk_core``
     - the core part of the top
   * - ``u_hreset_sync``
     - ``hclk``
     - the register port
   * - ``u_core_reset_view`` (``rag_reset_view``), first flop cleared by the core reset
     - ``hclk``
     - view of the core reset for ``u_ahb`` and the ``hclk`` side of ``u_cdc``
   * - ``u_hreset_view`` (``rag_reset_view``), first flop cleared by the register port reset
     - ``clk_core``
     - view of the register port reset for the core side of ``u_cdc``

The two cross-domain views let each side see the other's reset one or two
of its own clock edges after it arrives, and leave it three edges after the
release, with every register behind the view taking both changes at the
same edge. What a reset of one
domain alone does is given in the interface specification under Resets. A
core reset keeps the registers, which send the configuration again when it
ends. A register port reset disables every stream, and the core completes
its output frame before its datapath stops. A core reset in mid-test aborts
the self-test as given under Memory self-test, and a register port reset
lets it run to its end.

Crossings
---------

``u_cdc`` carries the configuration from ``hclk`` to ``clk_core`` as one set.
A request toggle crosses through ``rag_sync`` while the set is held in an
``hclk`` holding register, the core takes the set and returns an acknowledge
toggle, and a newer write waits for that acknowledge. Sets can be skipped but
never reordered, and each arrives within 12 core cycles plus 6 ``hclk``
cycles of its write. A status read crosses the same way: the request toggle
goes to the core, which captures the value into a holding register and
toggles back. The bus waits for the whole round trip, two synchronizers and
a capture cycle, and the interface gives the resulting wait in ``hclk``
cycles. Each side sees the other's reset through a reset view of three
flops on its own clock: the first is cleared by that reset at once, so a
pulse of any length is seen, and the other two carry both its arrival and
its release, so every register behind the view sees them at the same edge
and no decision is split between flops. A status read that is waiting when
the register port sees the core reset ends with ERROR.

A core reset can be shorter than the time the register port needs to see it,
so the core may leave reset while the port still holds request toggles from
before it. The toggles are cleared only when the port sees the reset, so the
port also raises a flag at that edge (``port_cleared``), which the core reset
clears at once and which only one synchronizer reads. The core side takes it
through three flops, one more than the toggles pass, and until it rises every
acknowledge is held at 0 and no request is taken. A request made before the
core reset is therefore never taken after it, and the release timing is that
of a long reset. The held status answer has no reset, so a read whose
acknowledge reached the port just before a core reset still ends with the
value read before it.

A register write takes one wait state because its value is checked in the
data phase, against the field's range and for zero bits outside the fields,
before the register changes.
``time_ref`` is the only asynchronous input that is not a reset or a
crossing.

Modes and scan
--------------

======== ============ ===================== =======================================================
Mode     scan_mode    scan_en               Clocks
======== ============ ===================== =======================================================
func     0            0                     ``clk_core`` and ``hclk``, asynchronous to each other
shift    1            1                     ``test_clk`` and the five shift clocks, staggered
capture  1            0, timed from its pin ``test_clk`` and the five shift clocks, on one phase
======== ============ ===================== =======================================================

In both test modes every tree takes its group's shift clock, so paths between
the ``hclk`` and ``clk_core`` flops of the top become timed paths of one
clock.

Groups and chains
~~~~~~~~~~~~~~~~~

There are five scan groups, each partition and the top, with four chains each
and 20 in all. Chains are balanced within a group and never cross between
groups, since every group has its own scan ports (assignment in the interface
specification). A chain from an earlier phase into a later one would be a
hold path skewed by 8 ns. Inside the top, a chain that passes between the
core and ``hclk`` trees gets a lockup latch, because these trees have
different insertion delays even though they carry the same shift clock.
The ring and its gates, the reset synchronizer stages and the few flops on
the ungated ``clk_core`` branch of a partition are not scanned. Chains are
stitched by location after the first global placement, and their definitions
are handed over with the GDS.

Shift clock stagger
~~~~~~~~~~~~~~~~~~~

The tester's supply limits peak shift current, so the five groups must shift
on edges at least 6 ns apart at every corner. Delay cells cannot do this, as
``sg13g2_dlygate4sd3_1`` takes 0.29 ns at the fast corner and 0.66 ns at the
slow one, so four 6 ns steps set at fast become 55 ns at slow, more than the
40 ns shift period. Instead the tester runs ``test_clk`` at 125 MHz, and a
five-state one-hot ring in ``u_scan_ctrl`` opens one group gate in each
``test_clk`` cycle. Every group then shifts at 25 MHz, with its rising edge at
0, 8, 16, 24 or 32 ns within each 40 ns (node0 to node3, then the top).

The ring is held in node0's state while ``scan_mode`` is low, when all five
gates are closed, and advances on every rising edge of ``test_clk`` while
``scan_mode`` is high. In shift a gate's enable is its own ring bit, and in
capture every gate takes node0's bit. The gate latches its enable while
``test_clk`` is low, so group ``g`` (0 for node0 to 4 for the top) receives
rising edges ``5k + g + 1`` of ``test_clk`` after ``scan_mode`` rises, and in
capture all five groups receive node0's edges. The tester leaves one idle
40 ns frame between the last shift and the capture pulse.

The 8 ns between neighbouring groups leaves 2 ns above the 6 ns. We take a
group's arrival as the midpoint of its earliest and latest sink. With a
spread inside each group of at most 0.8 ns, so 0.4 ns either side of that
midpoint, and the midpoints of all groups within 0.5 ns of each other, the
closest edges are 8 - 0.5 - 0.4 - 0.4 = 6.7 ns apart, and 0.35 ns of OCV on
the unshared branches leaves 6.35 ns. Taking the arithmetic mean instead of
the midpoint would allow a sink 0.8 ns from the mean and break the budget.
The separation itself is measured flat, with OCV, at the slow and fast
corners, for all five pairs including the top at 32 ns against node0 at
40 ns.

Capture fires all five groups on one edge, once a pattern against some 700
shift cycles, so that ATPG sees one capture clock across the groups. The
shift power record reports the switched charge of the capture edge beside
the shift figures.

Floorplan
---------

Partition
~~~~~~~~~

The partition is sized for 53% utilization, counted as cell and macro area
over core area. With 17,000 cells at about 20 um2 on average (scan flops are
64 to 69 um2) and two banks of 150,650 um2, that is

    ``(17,000 x 20 + 2 x 150,650) / 0.53 = 641,300 / 0.53 = 1.21 mm2``

The height is set by the two banks, 2 x 219.77 = 440 um, and a strip of
250 um between them for the read path, so the outline is 1760 x 690 um
(1.214 mm2, 52.8%). Release 1.0 fixed the outline at RTL freeze from the
measured area of the first full pass, 335,370 um2 of cells and 301,300 um2
of banks: a core of 1755.84 x 684.18 um and a die of 1759.68 x 691.74 um.
Revision 1.1 fixed it from its synthesized area, 357,228 um2 of cells with
the flops at their scan size: a core of 1816.32 x 684.18 um and a die of
1820.16 x 691.74 um (1.259 mm2). Layout adds about 3,100 cells, so the
placed partition fills 55.0% of its core.

Release 1.4 derives the outline again in the same way, from its own
synthesized cell area with the flops at their scan size and the two banks,
at 53% and with the core's height held at 684.18 um. The self-test adds
about 300 cells a partition, 6,000 to 9,000 um2, which alone widens the
core by 17 to 25 um (the area / 0.53 / 684.18 um). The core is
1833.60 x 684.18 um (363,499 um2 of cells and 301,300 um2 of banks at 53%),
17.28 um wider than in revision 1.1, and the die is 1837.44 x 691.74 um
(1.271 mm2). The self-test ports join the other pins on the east edge of
the strip. The link pins keep their places of revision 1.1, in name order
0.84 um apart from 320.46 um, because the top's link ports follow them.

The banks sit at the east end, flush with the east edge: ``u_bank1`` in the
north-east corner (R0, pins facing south) and ``u_bank0`` in the south-east
corner (MX, pins facing north), so both pin edges face the strip. Each bank
has a placement keep-out of 20 um, which leaves room to reach its pins. The
read path (loop, Farrow and gain) fills the strip, and all pins except the
link sit on the east edge of the strip:
samples, ``rd_*``, ``hold``, status, configuration, clocks and scan. The
write path (deframer, descrambler, CRC, unpacker) sits in the west part,
next to the link pins in the middle of the west edge. Signals route on
Metal1 to Metal5. The grid has Metal5 straps, which cross the banks' Metal4
supply pins, and TopMetal1 straps, which are the partition's supply pins.

Top
~~~

The top was planned at about 2110 x 2970 um. It measures 2240.16 x 2976.96 um
in revision 1.1 (2179.68 um wide in release 1.0), with 400 um east of the
partitions, which the clock trunks, repair buffers and routing needed. The
four partitions are stacked in the west, ``u_node0`` at the south to
``u_node3`` at the north, 20 um from the west edge and with 30 um channels.
The link pins then run northwards in port order, and node0's scan group lies
nearest the scan pins on the south edge. That takes 4 x 690 + 3 x 30 = 2850 um
of height, leaving 60 um at the north and south edges. The plan left the spine
300 um (2110 - 20 - 1760 - 30), east of the partitions and a 30 um channel.
The spine holds the arbiter at mid-height, so ``rd_en`` reaches the four
partitions over similar lengths, the sum beside it, the output buffer turned
by 90 degrees against the east edge with its pins facing west and a keep-out
of 5 um, and the framer and output registers next to the ``up_*`` pins. The
register port and scan control sit near the south pins. The node link pins of
partition N sit on the top's west edge in line with that partition's own link
pins.

Release 1.4 adds about 200 cells to the top. It keeps the top's outline,
ports and pin positions if the spine still closes with the partitions
widened into it. Otherwise the top widens by the partition's widening alone,
with its west channels still 30 um wide. Either way the top's LEF is
compared with release 1.3's.

``test_clk`` runs from the south edge to ``u_scan_ctrl`` at the spine's
centre and from there down a matching tree to the five groups.

The top routes signals up to TopMetal1 and carries power on TopMetal2. In
this kit TopMetal2 runs east-west and TopMetal1 north-south, so the taps on
the north and south edges reach the middle of the die only through
TopMetal1. The top's grid therefore has horizontal TopMetal2 straps across
the whole die, full-height TopMetal1 straps over the spine and the west
margin, and TopMetal1 bridges across each channel in line with the
partitions' TopMetal1 pins. The top routes no signal across a partition.
Metal1 rails in the spine reach TopMetal1 through via stacks.

Each rail is fed from five TopMetal2 taps, alternating with the other rail
along the north and south edges: VDD has three taps on the north edge and
two on the south, and VSS the reverse.

Spare cells
-----------

From release 1.3 the base layers of both levels are frozen for the chip, and a
later change to function or power goes in by metal only. Both levels
therefore carry groups of spare cells, placed and fixed before the clock
tree. A group stands in adjacent rows and holds:

================== ===== ==============================================
Cell               Count Use
================== ===== ==============================================
``nand2_2``        2     logic, or an inverter with its inputs joined
``nor2_2``         2     logic, or an inverter with its inputs joined
``and3_2``         1     gating an enable
``a21oi_1``        1     and-or-invert
``o21ai_1``        1     or-and-invert
``inv_4``          2     inversion, driving a long net
``buf_4``          1     driving a long net
``mux2_2``         1     selection
``xor2_1``         1     comparison
``dfrbp_1``        1     one register bit
``dlygate4sd3_1``  1     delay for a hold miss
``antennanp``      1     diode for a long new net
``tielo``          2     ties of the group's inputs
``tiehi``          2     ties of the group's inputs
================== ===== ==============================================

A group takes 248.6 um2. Liberty gives every output a fanout limit of 8, tie
cells included, so the 31 tied inputs need two tie cells of each kind. Every
input is tied through the group's own tie cells: the flop's clock and data
low and its reset inactive, the gates' inputs low or high. Every output is
open. Instance names start with ``spare_``, then the group (``g07``,
``sram0``, ``link2``), then the cell's role (``spare_g07_nand2_0``).

The rule is reach: every standard cell has a whole group within 150 um,
measured from the cell's centre to the centre of each member of the group.
The placing stage (``flow/common/spares.tcl``) aims at 140 um, because
legalisation and the later stages move cells and add buffers and diodes.
It places, in this order:

- a group beside each SRAM's read port, at the pin that enables the read
  (two in the partition, one at the top's output buffer);
- at the top, a group at each partition's link pins in the west margin;
- a staggered lattice over the cells that are still out of reach. With R
  the aim less half a group's diagonal, columns stand cx apart and groups d
  apart in a column, every other column shifted by d / 2. A point halfway
  between two groups of the outer column lies within R if
  (cx / 2)^2 + (d / 2)^2 <= R^2, and the centre of the triangle between two
  columns if (cx^2 + d^2 / 4) / (2 cx) <= R. The stage takes the column
  count that needs the fewest groups over the region's width.

Lattice groups that no cell needs are then dropped, those that reach the
fewest cells first. The result:

============ ======= ====================================== ============ ===============
Level        Groups  Lattice                                Area         Largest reach
============ ======= ====================================== ============ ===============
``rag_node`` 32      10 columns 175 um apart, 170 um        7,955 um2    133.8 um
                     in a column, 30 kept; two at the banks
``rag_top``  34      2 columns 196 um apart, 146 um in a    8,452 um2    147.2 um
                     column, 29 kept; four at the links,
                     one at the output buffer
============ ======= ====================================== ============ ===============

The top's west margin beside the partitions holds rows only 9.6 um wide, too
narrow for the 13.92 um flop, so beside each partition's link pins (60 um
either way) the rows run up to the partition's edge, and the link group
stands there in six rows just north of the pins.

Gates and tie cells are dont_touch. The flop is not, because a dont_touch
flop stops the tree builder; its tied clock keeps the tree and the repairs
away from it. No scan chain, clock tree, repair, hold buffer or antenna diode
of the flow uses a spare. The cost in the partition is 0.6 points of placed
utilization (7,955 um2 in a core of 1.243 mm2; 55.6% placed against 54.9%
in release 1.2) and 0.48 uW of leakage at the slow corner, 1.9% of its
25.2 uW; at the top it is 8,452 um2, 4.1% of the top's own cell area. The
spares draw no switching power, since every input is tied.

Release 1.3's synthesis also keeps ``u_loop.take[1:0]`` and
``u_loop.fetch_word[0]`` as nets under their own names, since release 1.3.1
taps them. That changes no function.

Release 1.4 changes every layer. Its RTL carries release 1.3.1's read
qualification and the memory self-test, both levels are laid out again, and
the placing stage places their spare groups again by the same rules.
Releases 1.3 and 1.3.1 are built from commit b9c5768.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change after release 1.3 leaves ``rtl/`` and the flow's scripts as they
are, so that make rebuilds the base from the same checkout. Its RTL is a
patch in ``eco/`` that make applies to a copy in ``build/eco/rtl``, on which
the bench, coverage, mutants and the reference synthesis run. The ECO stage
(``eco.mk``) then:

1. holds the rebuilt base to the checksums of release 1.3's final DEF and
   GDS in ``eco/release_1_3.LEVEL.sums``, and refuses a base that differs;
2. reconnects spare cells in the base database by the level's ECO file
   (``eco/rag_node.eco``), which names each pin and the net it joins;
3. routes only the nets that gained or lost a pin, in a scratch session from
   the DEF in which every other net is held as special wiring, with changed
   nets that span more than 300 um on Metal4 and Metal5;
4. splices their wires into the patched DEF and hands it to the stock final
   steps as the flow variant ``eco``.

A long new net takes its group's diode, and a hold miss its group's delay
cell. The top's variant keeps the top's own layout and is merged again with
the changed partition. Each variant has its own sign-off configuration in
``signoff/eco/``, with the same limits and a ``[frozen]`` table on release
1.3's routed DEF.

Power and IR drop
-----------------

Static IR drop is at most 2% per rail at 1.25 times the larger of full-load
and shift power. Drop scales with current, so at the workload's own power the
two levels share 1.6% at the slow corner, 17 mV at 1.08 V. The top carries
the current about 1.5 mm from the edge taps, while a partition feeds its
cells from TopMetal1 straps a few tens of um away, so the top gets 1.1% and
the partition 0.5%. Shift power comes from a shift simulation with the chains
filled by a reseeded LFSR, following "In-depth exploration and optimization
of low-power test vector generation based on LFSR reseeding", sections 2.1.2
and 2.2.1, and is held to the same shares.

Self-test power
~~~~~~~~~~~~~~~

A self-test is a third power case, because it runs every macro at one
access a cycle with the level's whole tree running. The Liberty's
slow-corner energies of the macro, about 29 pJ a read and 35 pJ a write,
give about 3.8 mW a macro (reads and writes alternate in four of the six
elements), 7.5 mW for a partition's two banks. With the root gate open the
partition's tree adds about 7.4 mW, so a partition's test power lies close
to its full-load figure of 15.36 mW (release 1.3.1) and must be measured.
An overlapped read and write every cycle, as the plan had it, would have
reached about 22.5 mW, above 1.25 times full load (review R1.4-3). Testing
the levels in turn would lower the block's figure but not a partition's,
since its two banks test together.

The figure is measured for each level at the slow corner with the final
parasitics:

1. A test activity run simulates the clean self-test from reset on the
   level's final netlist, with every stream disabled, and records the
   activity from the start to the end of the test, both backgrounds
   (``checks/test_power``).
2. The power analysis of the project's idle and shift checks takes that
   activity with the final parasitics and gives the level's test power
   (the partition alone, and the top with its four partitions), beside
   the full-load power of the workload's activity.
3. Where a level's test power exceeds its full-load power, that level's
   static IR drop is also computed at 1.25 times its test power, with the
   test's activity, and held to the level's share (0.5% in the partition,
   1.1% in the top, so 0.625% and 1.375% at 1.25 times), as for shift.

The test draws less than full load at both levels, because one access a
cycle costs a macro less than the workload's reads and writes together
with the datapath's logic, so the IR case stays the full-load one that the
shift IR check judges. The figures come from the run of record of release
1.4 (``runs/release_1_4.rst``); the drops are at 1.25 times full-load power.

========= ================ ================ ================ ================
Level     Full load        Self-test        IR case judged   Drop, VDD / VSS
========= ================ ================ ================ ================
rag_node  14.08 mW         10.85 mW (77%)   full load        0.398% / 0.596%
rag_top   70.80 mW         51.14 mW (72%)   full load        0.557% / 0.536%
========= ================ ================ ================ ================

The partition's drop rose from 0.263% at release 1.3 to 0.596% of its
0.625% share, with less power. Its worst VSS point lies in the strip just
west of ``u_bank0``'s halo (about x 1125, y 230 um), as at release 1.3,
with 2.7 times the drop there, and its worst VDD point moved to the clock
root at the east edge, 45 um east of the last VDD strap of the wider core.
The grid was not changed in this release.

Timing budgets
--------------

Chip ports count from the mean clock arrival at their registers, as sign-off
does, because the chip balances the PCS and the receiver to the same
arrival. Insertion delay is therefore not charged to the ports, but an input
with 0 ns of minimum delay still needs hold buffering. The functional port
budgets are in the interface specification, and the scan data timing in the
integration notes.

Between the levels every path is registered at both ends, except ``rd_en``
and the node link, and each crossing is budgeted from the mean clock arrival
like a chip port. Of the 8.25 ns left after 0.26 ns of setup uncertainty,
1.75 ns is kept for skew (0.8 ns) and OCV between the two ends. A registered
crossing gives the top 2.5 ns, from its register across the spine and the
channel to the partition pin or back, and the partition 4.0 ns, setup
included, so the partition's constraints carry 4.25 ns of external delay.

``rd_en`` goes from the arbiter's flop to the ``MEN`` and ``REN`` pins of all
eight banks in one cycle. It reaches four partitions from mid-height, so it
gets 3.0 ns in the top to the partition pin and 3.5 ns in the partition to
the SRAM pins, and the 1.75 ns covers the skew and OCV between the arbiter
and the banks. It is checked in flat timing at the slow corner for all eight
banks.

The node link runs from the top's west pins straight to the partition's.
Of the 3.8 ns of input delay at the top's pin, the top's port buffer and the
channel take 0.4 ns, so the partition sees 4.2 ns.

The plan had the phase accumulator carry into the registered read address in
one cycle. With the packed buffer the read rows of the next release follow
from the fetch position, which the ``rd_en`` cycle updates from registers,
so the carry only decides how many fetched words the next release takes.

The self-test's paths are ``clk_core`` paths of the functional mode, with
no exception. Its access flops reach the BIST pins through the wrapper's
scan-mode gating alone, and its comparator loads each macro's ``rd_data``
beside the reader's registers, which adds load to that path. ``BIST_EN`` is
reported rather than timed (Macro rules, rule 6).

Hold buffers stay below 8% of cell area at each level.

Sizing
------

``FARROW_ORDER`` is a parameter of the partition, and 2 or 3 is accepted.
The first synthesis gave 20,487 cells at order 3 and 18,420 at order 2
(``runs/farrow_order.rst``), so order 2 is the default, and the hardened
partition is instantiated with no parameter override.

The plan estimated 17,000 cells a partition and 13,500 in the top, 81,500
in all. Sign-off counts the logic cells of each level (synthesized cells
less buffers and ties). Release 1.0 had 18,655 in the partition and 6,956 in
the top, 81,576 for the aggregator with its four partitions, which is the
plan's figure. Revision 1.1 has 21,895 and 6,989, 94,569 in all, 16% above
the plan, because the packed buffer adds the slot records and their lookups
(see Revision 1.1 estimate below). The plan did not count what layout adds,
so the placed figures are given from the final layouts (sign-off runs of
commit 7034bab for release 1.0, ``runs/signoff_release.rst``, and of commit
2f4ccfd for revision 1.1, ``runs/release_1_1.rst``):

=========== =========== ============ ======== ===================================================
Level       Release     Synthesized  Placed   Placed cells by kind (release 1.0)
=========== =========== ============ ======== ===================================================
rag_node    1.0         19,270       22,142   15,746 logic, 2,399 flops, 2,794 repair and port
                                              buffers, 537 clock tree, 515 tie, 126 hold buffers,
                                              24 antenna diodes, 1 clock gate
rag_node    1.1         22,642       25,738
rag_top     1.0         7,299        10,534   5,214 logic, 1,721 flops, 1,635 repair and port
                                              buffers, 730 antenna diodes, 516 clock tree, 447
                                              hold buffers, 262 tie, 9 latches and clock gates
rag_top     1.1         7,335        10,700
Aggregator  1.0                      99,102   four partitions and the top
Aggregator  1.1                      113,652  four partitions and the top
=========== =========== ============ ======== ===================================================

Fill, decap and tap cells are not counted. Of the partition's placed cells
about 3,000 to 4,000 are added by layout (repair buffers, the tree, ties for
flops without a reset, hold buffers and diodes). Its logic runs above the
plan's 17,000 by the slot records, the block marks and the separate I and Q
pipelines, and the top's runs below its 13,500, because the output buffer
is one SRAM and the register file is small. Synthesis keeps every register
of the RTL as written, so that the equivalence and reset checks see each
one. No logic is added or removed for the count.

Revision 1.1 estimate
~~~~~~~~~~~~~~~~~~~~~

The packed buffer adds state more than logic, so its cost is estimated in
flops first. A scan flop with reset is about 65 um2 here, and a logic cell
about 12 um2 on average.

======================================== ========= =========================================
Change in the partition                  Flops     Logic
======================================== ========= =========================================
block marks, 128 to 168                  +40       168-entry mark lookups for two words
slot records, 16 x 39 to 21 x 43 bits    +279      21-entry record lookups and compares
slot counters (write, reference, read)   +15       modulo-21 reduction at lock
fetch position and word lookups          +40       word and block numbering
four kept words and their valid bits     +132      window taken at one of four bit offsets
pair registers and tags of 1.0 removed   -110      pair unpacking on the write side
total, about                             +400      1,500 cells
======================================== ========= =========================================

That is about 26,000 um2 of flops and 18,000 um2 of logic, some 44,000 um2,
which widens the partition by about 44,000 / 0.53 / 684 = 120 um at 53%
utilization, and the top by the same. Both outlines are set again from the
synthesized area once the RTL is frozen.

Synthesis of the revision's RTL (commit 3ff905b) gives 22,644 cells against
19,272, 2,676 flops against 2,399 (+277, fewer than estimated, since the
kept words replace the 96-bit window and the pair registers), and 41,750 um2
more area, as estimated. The cells are about 3,400 more, twice the estimate,
mostly in the 21-entry lookups of the slot records (two 32-bit timestamps and
three frame numbers in the loop, one more in the buffer). Counted with the
scan flops that the flow swaps in, the cells take 357,228 um2 against
335,370, so the core at 53% is 1816.32 x 684.18 um, 60 um wider than in
release 1.0.
