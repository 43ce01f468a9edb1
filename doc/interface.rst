Interface
=========

This page is what integration and verification see of Mulanje-RAG: the
ports of both levels, the link and output formats, the registers, resets,
and the outcome wherever two requests can meet. Numbers given here are the
ones the testbench checks. The clocks are ``clk_core`` (117.5 MHz, period
8.5106 ns) and ``hclk`` (100 MHz), asynchronous to each other.

Top-level ports (``rag_top``)
-----------------------------

============================ ===== ======= ==================================================
Port                         Dir   Clock   Function
============================ ===== ======= ==================================================
``clk_core``                 in            core clock, 117.5 MHz
``rst_core_n``               in            core reset, asserted low, asynchronous assertion
``nodeN_data[31:0]``         in    core    link word of node N (N = 0 to 3)
``nodeN_valid``              in    core    word of node N is valid
``nodeN_sof``                in    core    word is the first word of a frame (with valid)
``up_data[31:0]``            out   core    output word
``up_valid``                 out   core    output word is valid
``up_sof``                   out   core    output word is the first of an output frame
``up_eof``                   out   core    output word is the last of an output frame
``up_ready``                 in    core    receiver accepts the word in this cycle
``hclk``                     in            register port clock, 100 MHz
``hresetn``                  in            register port reset, asserted low, asynchronous assertion
``ahb_hsel``                 in    hclk    AHB-Lite slave select
``ahb_haddr[11:0]``          in    hclk    byte address
``ahb_htrans[1:0]``          in    hclk    transfer type
``ahb_hwrite``               in    hclk    write
``ahb_hsize[2:0]``           in    hclk    transfer size, only 3'b010 (word) is legal
``ahb_hwdata[31:0]``         in    hclk    write data
``ahb_hready``               in    hclk    bus ready
``ahb_hrdata[31:0]``         out   hclk    read data
``ahb_hreadyout``            out   hclk    slave ready
``ahb_hresp``                out   hclk    slave response, 1 is ERROR
``time_ref``                 in    async   10.24 MHz timing reference
``test_clk``                 in            test clock, 125 MHz in test modes
``scan_mode``                in    static  1 in both test modes
``scan_en``                  in    test    1 while shifting
``scan_in[19:0]``            in    test    chain inputs, four per group
``scan_out[19:0]``           out   test    chain outputs
============================ ===== ======= ==================================================

Port budgets count from the mean clock arrival at the port registers. Node
inputs have 3.8 ns of input delay. The ``up_*`` outputs and ``up_ready`` have
3.4 ns. The AHB-Lite ports have 4.7 ns both ways against ``hclk``. Every
input is driven by at most ``sg13g2_buf_4`` and every output drives 20 fF.

``up_ready`` drives the load enable of the output register directly, so a
word is transferred in every cycle in which ``up_valid`` and ``up_ready`` are
both high, and the next word (if any) is shown in the following cycle.

Scan groups and chains
~~~~~~~~~~~~~~~~~~~~~~

=========== ================ ===================== ====================
Group       Shift clock      Chains                Shift edge in 40 ns
=========== ================ ===================== ====================
node0       shift_clk_node0  scan_in/out[3:0]      0 ns
node1       shift_clk_node1  scan_in/out[7:4]      8 ns
node2       shift_clk_node2  scan_in/out[11:8]     16 ns
node3       shift_clk_node3  scan_in/out[15:12]    24 ns
top         shift_clk_top    scan_in/out[19:16]    32 ns
=========== ================ ===================== ====================

Until the chains are stitched, ``scan_out`` is tied low in the RTL.

Partition ports (``rag_node``)
------------------------------

Every data input of the partition comes from a register in the top, and
every data output leaves from a register in the partition, with two
exceptions: ``rd_en`` also drives the read enables of both banks directly,
and the node link runs straight from the top's west pins, beside the
partition, to the partition's input registers.

========================== ===== =====================================================
Port                       Dir   Function
========================== ===== =====================================================
``clk_core``               in    core clock
``rst_core_n``             in    core reset, raw (synchronized inside)
``shift_clk``              in    the group's shift clock
``scan_mode``              in    test mode
``scan_en``                in    shift enable
``scan_in[3:0]``           in    chain inputs
``scan_out[3:0]``          out   chain outputs
``node_data[31:0]``        in    link word
``node_valid``             in    link word valid
``node_sof``               in    start of frame
``cfg_enable``             in    stream enabled
``cfg_phase_shift[2:0]``   in    loop phase gain, 2^-n
``cfg_rate_shift[2:0]``    in    loop rate gain, 2^-n
``cfg_gain[15:0]``         in    stream gain, signed, 0x4000 is 1.0
``rd_time[23:0]``          in    hub sample index of the next release
``rd_en``                  in    release: read the window for ``rd_time``
``rd_sync``                in    one-cycle pulse: lock the loop afresh
``hold``                   out   the buffer holds the window of the next releases
``smp_valid``              out   sample of a release, 14 cycles after its ``rd_en``
``smp_i[15:0]``            out   interpolated and scaled I
``smp_q[15:0]``            out   interpolated and scaled Q
``st_commit``              out   one-cycle pulse: a frame passed its CRC and was committed
``st_ts[31:0]``            out   timestamp of the last committed frame
``st_bad``                 out   one-cycle pulse: a frame failed its CRC or was truncated
``st_discard``             out   one-cycle pulse: a frame was discarded before writing, or overflowed
``st_locked``              out   the loop is locked
``mbist_start``            in    one-cycle pulse: run the memory self-test of both banks
``mbist_done``             out   the last self-test ran to its end
``mbist_fail[1:0]``        out   bank ``b`` failed the last self-test (bit ``b``)
``mbist_fail_row[8:0]``    out   first failing row of the last self-test
``mbist_fail_bank``        out   bank of that row
========================== ===== =====================================================

Node link frame
---------------

A frame is 51 words. ``node_sof`` is high with word 0. ``node_valid`` may be
low between any two words, and words without ``node_valid`` are ignored.

====== ============================================================================
Word   Content
====== ============================================================================
0      ``[31:16]`` marker 0xA55A, ``[15]`` zero, ``[14:0]`` scrambler seed, not zero
1      timestamp of pair 0: ``[31:8]`` hub sample index, ``[7:0]`` fraction
2-49   payload, 48 words, scrambled
50     CRC-32 of words 0 to 49 as sent
====== ============================================================================

**Payload.** Each group of three descrambled words ``d0, d1, d2`` carries four
pairs of 24 bits, least significant bit first:

- pair 0 is ``d0[23:0]``
- pair 1 is ``{d1[15:0], d0[31:24]}``
- pair 2 is ``{d2[7:0], d1[31:16]}``
- pair 3 is ``d2[31:8]``

In each pair ``[23:12]`` is I and ``[11:0]`` is Q, both two's complement.
The 16 groups give the 64 pairs of the frame in order.

**Scrambling.** The payload is XORed with the output of the 15-bit LFSR of
polynomial x^15 + x^14 + 1 ("LFSR is more than a random number generator:
unexpected practical uses in digital IC design (PRBS, scrambling, counters)",
section 1.1). The state ``s[14:0]`` is loaded with the seed of word 0 at every
frame. For every payload bit, in the order word 2 bit 0, word 2 bit 1, up to
word 49 bit 31, the key bit is ``k = s[14] ^ s[13]``, the state becomes
``{s[13:0], k}``, and the bit sent is the data bit XOR ``k``. Descrambling
is the same operation.

**CRC.** The CRC is CRC-32 as in IEEE 802.3: polynomial 0x04C11DB7, reflected,
initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF, over the bytes of words 0 to
49, least significant byte of each word first. It is the value that zlib's
``crc32`` gives for those 200 bytes.

Frame acceptance
~~~~~~~~~~~~~~~~

A partition numbers the frames of its stream with a 10-bit frame number
``n`` and gives each accepted frame a slot ``s`` (0 to 20) of the elastic
buffer. The slot holds the frame's 48 payload words, descrambled and still
packed: payload word ``k`` (link word ``2 + k``) is stored in bank ``k[0]``
at row ``24 s + (k >> 1)``, so pair ``i`` of the frame is bits ``24 i`` to
``24 i + 23`` of the slot's 48 words taken from word 0, bit 0 upward.

Checks on the header, before the first payload word is written:

- the marker must be 0xA55A and the seed not zero;
- with no reference yet (after reset, enable or a new time base), the frame
  is given ``n = 0`` and slot 0;
- otherwise let ``D = T - T_last`` in 32-bit two's complement, where
  ``T_last`` is the timestamp of the last committed frame,
  ``m = (D + 8192) >>> 14`` and ``r = D - 16384 * m``. The frame is given
  ``n = n_last + m`` and ``s = s_last + m``, less 21 if that is 21 or more,
  if ``1 <= m <= 4`` and ``|r| <= 256``. ``s_last`` is the slot of the last
  committed frame.

A frame that fails a header check is discarded (``st_discard``) and nothing of
it is written. Frame numbers that a header skips (``m > 1``) are left alone:
their slots keep older words, whose slot records name older frames.

The buffer keeps a valid mark for every block of 8 pairs (6 words, 8 blocks a
slot, 168 in all), and each slot keeps a record of the frame last committed
into it: its full 10-bit frame number and its timestamp. Before a block is
written, its mark is cleared, unless the block overflows. If the block still
holds pairs that the reader may need (its previous content, frame ``n - 21``
and 1344 pairs back, has its last pair ``64 (n - 21) + 8 j + 7`` at or above
the lowest pair of the current read window, compared as a 16-bit signed
difference), the frame overflows: that block and the rest of the frame are not
written, and the frame is discarded (``st_discard``). The overflow check
applies only while the loop is locked. Marks and records are set only by a
commit, and a record that is not valid names no frame, so a block that was
written by a frame that is not committed stays invalid, and a block that was
not written keeps its older words, which stay valid for the older frame that
its slot's record names.

The frame ends with its CRC word. A frame whose CRC matches is committed: the
marks of its 8 blocks are set, its slot record is written, it becomes the
reference (``n_last``, ``T_last``, ``s_last``), and ``st_commit`` pulses with ``st_ts`` set
to its timestamp. A frame whose CRC fails, or that is cut short by a new
``node_sof`` before word 50, is bad (``st_bad``). A new ``node_sof`` always
starts a new frame.

Every frame whose header was accepted ends as committed, bad or overflowed,
and its frame number then becomes ``n_done``, the newest frame that is
resolved. A header accepted with ``m > 1`` moves ``n_done`` to ``n - 1`` at
once (if that is ahead of it), so a frame that never arrives is resolved as
soon as the next one starts. Frames up to ``n_done`` are resolved: each was
committed, ended bad, overflowed, or was skipped. Frame numbers are compared on their 10-bit
difference taken as signed, and times on their 24-bit (or 32-bit) difference
taken as signed.

Two consecutive frames that pass their CRC but fail the timestamp check, with
the second's timestamp 16384 (plus or minus 256) after the first's, make a new
time base: the partition restarts as on enable, and the next frame is frame 0
in slot 0. A restart clears every mark and record.
Node words are ignored until the first ``node_sof`` after reset or enable.

Read side
---------

The loop keeps the read position ``p``, an unsigned 32-bit number of node
pairs with 16 fraction bits, so ``p[31:22]`` is the frame number and
``p[21:16]`` the pair within it, the slot ``r`` of that frame, and the rate
``q``, a signed offset with 7 more fraction bits than ``p``. The position
advances by ``step = 0x10000 + ((q + 64) >>> 7)``, which is ``q`` rounded
(1.0 is 0x10000). ``r`` steps to ``r + 1`` (to 0 after 20) whenever
the frame number of ``p`` steps.

**Lock.** When the loop is unlocked and the stream has a reference frame, the
next ``rd_en`` (the locking release, with ``rd_time = t``) locks it:
``p = (n_last << 22) + (((t << 8) - T_last) << 8)`` taken modulo 2^32, and
``q = 0`` (``step = 0x10000``), and ``r`` is ``s_last + (F - n_last)`` modulo 21 for the
frame ``F`` of ``p``, with ``F - n_last`` taken as a 10-bit signed difference.
The locking release and the release after it are void:
their samples are zero, their reads do not count, and they enter no frame.
A release while the loop is unlocked that does not lock it (before the
stream has a reference frame, for example) also gives a zero sample.
The release after the locking one uses ``p + 0x10000`` and advances by
``step``, except when it comes in the cycle right after the locking release,
where it advances by 0x10000 too. Every later release advances by ``step``.
``rd_sync``
and a new time base unlock the loop, from the cycle after the ``rd_sync``
pulse; a release in the pulse cycle still belongs to the old lock. The loop
also unlocks itself when its position has left the timestamps (see Frame
entry), and then locks again at the next release as above but keeps ``q``.
Its first one or two advances are then 0x10000 as given above, not
``step``, so with ``q`` near a 3,900 ppm offset the first counting releases
sit up to 0.008 pair off until the next frame entries correct it. After a
lock with ``q = 0`` the two are the same.

**Advance.** Each ``rd_en`` uses the current ``p`` for its sample, and then
``p`` advances by ``step + c``, where ``c`` and any change of ``step`` come
from a frame entry two releases earlier (``c`` is zero otherwise). The
advance of that release already uses the changed ``step``.

**Window.** The sample of position ``p`` with pair index ``f = p >> 16`` uses
the pairs ``f-1, f, f+1, f+2`` and ``mu = p[15:6]``. The pairs come from the
buffer words, which the counting releases take in buffer order (word 47 of a
slot is followed by word 0 of the next slot, and of the next frame), each
word once. Every ``rd_en`` reads the two words after the last word taken,
one from each bank. A counting release takes those of them up to the last
word of its pair ``f+2``, so 0, 1 or 2 words, and the others are discarded.
After a lock the first word to take is the first word of pair ``f-1`` of the
third counting release, and the first counting release takes nothing. The
first two counting releases both advance by ``step``, so that pair is pair
``f + 1 + k`` of the first counting release, where ``k`` is -1, 0 or 1 as
``p[15:0] + 2 (step - 0x10000)`` is below 0, below 0x10000, or at least
0x10000. A word is valid
when, in the cycle of the release that takes it, its block is marked and its
slot's record names its frame, as both stood before any commit in that
cycle. A pair is valid when every word that holds one of its bits was valid,
so a pair of two words is invalid if either was taken before its frame
committed. The samples of the first two counting releases
after a lock are zero, and so is every sample whose four pairs are not all
valid, so the first four samples after a lock are zero. From the third
counting release on, the words taken hold all four pairs, whatever ``q`` the
lock keeps. A lock discards the valid pairs and any correction pending from
before it.

**Frame entry.** A counting release whose frame number ``F = p[31:22]``
differs from that of the previous release (for the first counting release,
the locking release) enters frame ``F``. It clears the record of slot
``r - 2`` (modulo 21) if that names a frame at or before ``F - 2``, compared
as a 10-bit signed difference, so that a frame is never read again 21 x 1024
frames later.

If the record of slot ``r`` holds frame ``F`` with timestamp ``T_F``, the
entry measures. The phase error is
``e = (F << 22) + (((rd_time << 8) - T_F) << 8) - p`` (signed 32 bit), and if
``|e| < 2^18`` the correction is ``c = e >>> phase_shift`` limited to
``[-32768, 32767]``. If the record of slot ``r - 1`` (20 when ``r`` is 0)
holds frame ``F - 1`` too (whatever ``e`` is) and
``d = 16384 - (T_F - T_(F-1))`` has ``|d| <= 64``, the rate becomes
``q + (((d << 9) - q) >>> rate_shift)``, also two releases later.

If the record does not hold ``F`` and ``F`` is not yet resolved, the
measurement waits for it. The first counting release still in frame ``F``
that finds the record measures in the same way, with its own ``p`` and
``rd_time``, and its correction and rate go into the advance of the second
release after it. An entry into a frame that is resolved without a record
(a lost frame) measures nothing, and the position runs on at ``step``.

The loop unlocks itself when an entry measures ``|e| >= 2^18`` (4 pairs),
or when a counting release enters the next frame while the measurement of
``F`` still waits and ``F`` is still not resolved, so the reader has run
ahead of the frames. It unlocks in the cycle after the measuring release or
in the cycle of the entering release. The measuring release, the entering
release and any release in the cycle of the unlock give zero samples, and
the next release locks the loop again. A joined stream stops holding while
it relocks, so the arbiter drops it, and it can join again at a later
header 0.

**Hold.** ``hold`` is high while the loop is locked and the frame of pair
``f + 10`` (``(f + 10) >> 6``) is resolved, that is, ``n_done`` is at or past
it. The margin of 8 pairs covers the releases that the arbiter can make
before it sees ``hold`` fall.

``hold`` is registered. It falls two cycles after the ``rd_en`` that moves
pair ``f + 10`` into a frame that is not resolved. It rises in the cycle
after the status pulse that resolves that frame, or six cycles after word 1
of a header that skips frames. ``st_locked`` changes two cycles after the
locking ``rd_en`` or the ``rd_sync`` pulse. When the loop unlocks itself,
``st_locked`` falls in the cycle after the cycle of the unlock, since it is
the loop's lock register, and ``hold`` falls two cycles after it. The top
registers ``hold`` and ``st_locked`` once more before the arbiter acts on
them.

Interpolation and gain
~~~~~~~~~~~~~~~~~~~~~~

With the window ``x[-1], x[0], x[1], x[2]`` (12-bit signed I or Q):

- ``a3 = -x[-1] + 3 x[0] - 3 x[1] + x[2]``
- ``a2 = 3 x[-1] - 6 x[0] + 3 x[1]``
- ``a1 = -2 x[-1] - 3 x[0] + 6 x[1] - x[2]``
- ``a0 = 6 x[0]``
- ``h2 = a2 + ((a3 * mu) >>> 10)``
- ``h1 = a1 + ((h2 * mu) >>> 10)``
- ``h0 = a0 + ((h1 * mu) >>> 10)``
- ``out = sat16((h0 * gain * 2731 + 2^23) >>> 24)``

This is the cubic Lagrange interpolator in Farrow form, scaled by 6, and the
factor 2731 / 2^24 is 16 / (6 * 2^14) to within 0.02%, so that a 12-bit input
at gain 1.0 fills 16 bits. ``>>>`` is an arithmetic shift (floor) and
``sat16`` limits to ``[-32768, 32767]``.

The partition is built with ``FARROW_ORDER = 2``, the quadratic Lagrange
interpolator on ``x[-1], x[0], x[1]``: ``a1 = 3 x[1] - 3 x[-1]``, ``a2`` and
``a0`` as above, ``h1 = a1 + ((a2 * mu) >>> 10)``,
``h0 = a0 + ((h1 * mu) >>> 10)``, and ``out`` as above. All four window
pairs must still be valid. ``FARROW_ORDER = 3`` selects the cubic form.

``smp_valid`` is high 14 cycles after every ``rd_en`` for which
``cfg_enable`` was high two cycles before, whether or not the stream is
joined. A sample is scaled by the ``cfg_gain`` of the ninth cycle after its
``rd_en``, which at the top is the gain of the configuration set that the
core holds in that cycle.

Both edges of ``cfg_enable`` restart the stream, so a disabled partition is
unlocked and its ``hold`` is low. The restart acts in the cycle after the
edge that samples the new ``cfg_enable``, and a release in that cycle is
void. After a rise, a ``node_sof`` sampled at the next edge or later starts
a frame.

Partition status timing
~~~~~~~~~~~~~~~~~~~~~~~

Each status pulse appears 5 cycles after the link word that causes it: word 50
for ``st_commit`` and for ``st_bad`` after a CRC error, word 0 for a bad marker
or a frame cut short, word 1 for a timestamp that fails the check, and the
first payload word of the block for an overflow. A frame gives exactly one of
``st_commit``, ``st_bad`` and ``st_discard``, except that a frame cut before
word 1 gives ``st_bad`` alone with no other effect. A frame commits only after
its last bank write. The overflow test is taken against the window of the
next release.

A commit, a resolve, a skip of frame numbers and the clearing of a block's
mark act at the fifth ``clk_core`` edge after the link word, which is the
edge at which its status pulse rises. A release in the cycle of
``st_commit`` therefore already sees the commit. A payload word is written
into its bank at the sixth edge.

Top level operation
-------------------

**Hub time.** Hub time is a 32-bit count of hub sample periods with an 8-bit
fraction. ``time_ref`` is synchronized by two flip-flops and every rising edge
adds 2500 (9.765625 periods) to the reference count ``R``. Hub time is
``R + min(218 * c, 2499)``, where ``c`` counts core cycles since the last edge.
It shows a rise at the third ``clk_core`` edge after the edge that samples
it, and a ``time_ref`` that is high when the core leaves reset counts as a
rise. After a core reset hub time is invalid. The first frame that stream
``TIME_SOURCE`` commits while enabled loads it, so that hub time becomes that
frame's timestamp plus ``LINK_DELAY`` periods, four core cycles after the
cycle in which the partition's ``st_commit`` is high. The load sets ``R`` to
that value less the extrapolation ``min(218 * c, 2499)`` and leaves ``c``
running, so hub time does not jump at the next ``time_ref`` edge. A write of
``TIME_CMD`` makes the next such commit load it again: a ``TIME_CMD`` whose
set reaches the core no later than the edge at which the time source's
``st_commit`` rises loads hub time at that commit, and a later one at the
next commit. A load can move hub time forward or back, and a move of more
than 64 periods either way makes the arbiter resynchronize (see
Resynchronization), so the output resumes within a frame. Only one stream
loads hub time because ``OUT_DELAY`` and
``LINK_DELAY`` are set for the fibers of that stream. The due and
resynchronization tests below use the hub time of the cycle before, and a
start or a reload of ``rd_time`` uses that of the current cycle.

**Releases.** The arbiter issues one token per cycle at most, in frames of
67 tokens: header 0, header 1, 64 samples and the trailer. A sample token is a
release: it pulses ``rd_en`` in every partition with ``rd_time``, and then
``rd_time`` counts up by one. A sample token is issued when hub time is valid,
the sample is due (hub time's integer part is at least
``rd_time + OUT_DELAY``), every joined stream holds, and fewer than 22 tokens
are outstanding. A token is outstanding from the cycle after its issue to the
cycle in which the port transfers its word. Header 1 and the trailer need
only the last condition. Header 0 also waits until sample 0 of its frame is
due, so that the streams it names are exactly those that sample 0 is
released with.

**Join and drop.** A stream joins when header 0 of a frame is issued, if it
is then enabled, locked and holding. A joined stream that does not hold
``DROP_WAIT`` cycles after its sample fell due is dropped: the sample is
released without it and ``DROPS`` counts. A cycle counts towards the wait
when the sample is due, a token may be issued, and a joined stream does not
hold, so the sample is released ``DROP_WAIT`` cycles after the first such
cycle. It can join again at a later frame. When the sample was already due
as the token before it was issued, as it is while the output catches up
after a drop, the first such cycle is the one after that token, so with
``up_ready`` high the dropped sample's word follows the word before it by
exactly ``DROP_WAIT + 1`` cycles.
An enabled and locked stream that is not holding at the start of a frame is
flagged ``LATE``.

**Sum.** Each sample word is the sum of ``smp_i`` and of ``smp_q`` over the
streams joined when the sample was released, limited to 16 bits signed.

**Resynchronization.** When hub time's integer part exceeds
``rd_time + OUT_DELAY + 64``, the output has fallen behind more than the
buffers can bridge. When it is below ``rd_time + OUT_DELAY - 64``, as after a
``TIME_CMD`` load that moved hub time back or a rise of ``OUT_DELAY`` by more
than 64, the output is ahead by more than it should wait for. Either test is
made in every cycle. The arbiter completes
the frame in progress with samples of no stream, issued without waiting for
them to fall due, then sets ``rd_time`` to hub time less ``OUT_DELAY``,
pulses ``rd_sync`` and lets every stream join again. It loads ``rd_time``
from the hub time of the cycle after the trailer (or of a later cycle
between frames, if the test first holds then), and ``rd_sync`` pulses in
the next cycle. The header 0 decided in the ``rd_sync`` cycle joins the
streams that were locked and holding before the pulse. Each of them relocks
at its next release, so its first four samples are zero. ``RESYNCS``
counts.

**Start and stop.** When a stream is enabled and hub time is valid, and the
output is stopped, ``rd_time`` is set to hub time less ``OUT_DELAY`` and a new
frame starts. With hub time valid, the arbiter takes ``rd_time`` at the
first ``clk_core`` edge after the set that enables the stream reaches the
core (or after a memory self-test ends with a stream enabled), and header 0
can be issued from the next cycle. When the last stream is disabled, the
frame in progress is completed with samples of no stream at the normal pace,
and the output then stops. The output buffer drains and ``up_valid`` falls
once it is empty.

Output frame
------------

======== =====================================================================
Word     Content
======== =====================================================================
0        ``[31:16]`` 0x5247, ``[15:8]`` frame sequence number, ``[7:4]`` streams joined at sample 0, ``[3:0]`` zero
1        ``{rd_time[23:0], 8'h00}`` of sample 0
2-65     samples: ``{I[15:0], Q[15:0]}``
66       CRC-32 of words 0 to 65, defined as for the link
======== =====================================================================

``up_sof`` is high with word 0 and ``up_eof`` with word 66. The sequence number
counts output frames modulo 256 from zero after a core reset.

**Latency.** A sample word reaches the port 22 cycles after its release when
nothing is ahead of it, and it is transferred at most 24 cycles after its
release while ``up_ready`` stays high. At the sustained load the output port
carries 67 words in 75.2 cycles.

Registers
---------

All registers are 32 bits wide at word addresses. Only word transfers are
legal. A transfer that is not legal gets the two-cycle ERROR response and has
no effect: a size other than word, an address not listed, a write to a
read-only register, and a write of a value outside its range.

Configuration registers live on ``hclk``. They read back at once with no wait
state. A write takes one wait state, because the value is checked in the
data phase. Bits outside a register's fields must be zero (a sign-extended
gain is refused). A write whose value is refused takes its wait state and
then the ERROR response. The values reach the core as one set, in order,
within 12 core cycles plus 6 ``hclk`` cycles of the write. With the
crossing free, the set of a write whose data phase ends at ``hclk`` edge
``W`` leaves at ``W + 1`` and reaches the core at the third ``clk_core``
edge after that, as after a reset (Release timing). A write made while a set
crosses waits: the core returns that set's acknowledge at the edge where the
set arrives, the port sees it through two ``hclk`` flops, and the waiting
set leaves at the ``hclk`` edge after that, with every write made meanwhile.
As for the resets, a request or acknowledge that changes within 1 ns of an
edge of the clock that samples it may be taken at that edge or the next. A new
``OUT_DELAY`` acts in a load of ``rd_time`` from the first cycle after its
set reaches the core, and in the due and resynchronization tests from the
second. A new ``DROP_WAIT`` counts from the first.

========== ============ ====== =========== ========================================================
Address    Name         Access Reset       Fields
========== ============ ====== =========== ========================================================
0x000      ID           RO     0x52414701  identification
0x004      CTRL         RW     0           ``[3:0]`` ENABLE, one bit a stream, ``[5:4]`` TIME_SOURCE
0x008      OUT_DELAY    RW     400         ``[10:0]`` output delay in hub periods, 128 to 1320
0x00C      DROP_WAIT    RW     48          ``[7:0]`` cycles, 1 to 64
0x010      LINK_DELAY   RW     200         ``[11:0]`` hub periods added when hub time is loaded
0x014      LOOP         RW     0x32        ``[2:0]`` PHASE_SHIFT, ``[6:4]`` RATE_SHIFT
0x018      TIME_CMD     WO     0           ``[0]`` 1: load hub time at the next commit, 0: no effect. Reads 0
0x01C      MBIST_CTRL   WO     0           ``[0]`` 1: start the memory self-test, 0: no effect. Reads 0
0x020      GAIN0        RW     0x4000      ``[15:0]`` gain of stream 0, signed, 0x4000 is 1.0
0x024      GAIN1        RW     0x4000      as GAIN0
0x028      GAIN2        RW     0x4000      as GAIN0
0x02C      GAIN3        RW     0x4000      as GAIN0
========== ============ ====== =========== ========================================================

Status registers live in the core. A read of one holds ``ahb_hreadyout`` low
while the request crosses to the core and back, and returns the value of the
``clk_core`` cycle in which the request leaves its two-flop synchronizer. The
request leaves the register port at the ``hclk`` edge after the one that
ends the read's address phase, so the value is that after the second
``clk_core`` edge following it.
With ``hclk`` at 100 MHz the read takes 5 or 6 wait states (one ``hclk``
cycle to send the request, three ``clk_core`` edges to take and answer it,
and two ``hclk`` edges to synchronize the acknowledge). A slower ``hclk``
never takes more, and once its period exceeds three ``clk_core`` periods
(below about 39 MHz) a read takes 4.

``hclk`` may run at any frequency up to 100 MHz. The upper end is the 10 ns
period at which the constraints time the register port and its 4.7 ns
AHB-Lite budgets. The crossings set no lower end, because the configuration
set, the status request and both acknowledges are toggles that the receiving
side waits for at any ratio of the two clocks, so a slower ``hclk`` only
stretches the ``hclk`` cycles of the counts above.

========== ============ ====== ==========================================================================
Address    Name         Access Fields
========== ============ ====== ==========================================================================
0x100      STATE        RO     ``[3:0]`` JOINED, ``[7:4]`` LOCKED, ``[11:8]`` LATE, ``[16]`` HUB_VALID, ``[17]`` ACTIVE
0x104      HUB_TIME     RO     hub time, ``[31:8]`` periods, ``[7:0]`` fraction
0x108      OUT_FRAMES   RO     ``[15:0]`` output frames completed
0x10C      RESYNCS      RO     ``[15:0]`` resynchronizations
0x110      MBIST_STATUS RO     ``[4:0]`` DONE, ``[8]`` RUNNING, ``[9]`` REFUSED, ``[24:16]`` FAIL
0x114      MBIST_ROW01  RO     ``[8:0]`` row and ``[9]`` bank of stream 0, ``[24:16]`` row and ``[25]`` bank of stream 1
0x118      MBIST_ROW23  RO     as MBIST_ROW01 for streams 2 and 3
0x11C      MBIST_ROWOB  RO     ``[8:0]`` row of the output buffer
0x200+16s  FRAMES_OK    RO     ``[15:0]`` frames of stream s committed
0x204+16s  FRAMES_BAD   RO     ``[15:0]`` frames of stream s that failed the CRC or were cut short
0x208+16s  DISCARDS     RO     ``[15:0]`` frames of stream s discarded at the header or by overflow
0x20C+16s  DROPS        RO     ``[15:0]`` times stream s was dropped
========== ============ ====== ==========================================================================

Counters are 16 bits, wrap, and are cleared by a core reset. OUT_FRAMES counts
when the word with ``up_eof`` is transferred. ACTIVE is high while the output
datapath's clock runs.

AHB-Lite behaviour
~~~~~~~~~~~~~~~~~~

A transfer is taken when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``
are high in its address phase. IDLE and BUSY get a zero-wait OKAY. An ERROR
response is one cycle with ``ahb_hreadyout`` low and ``ahb_hresp`` high,
followed by one with both high.

Memory self-test
----------------

The nine SRAMs are tested by a built-in March C- test that the register port
starts and reads. Each level has its own controller, and all nine macros run
the test at once: each partition tests its two banks in parallel and the top
tests the output buffer. The specification gives the algorithm, its cycle
count and the faults that it finds.

Writing 1 to MBIST_CTRL sends a start request to the core with the next
configuration set, in the same way as TIME_CMD. At the ``clk_core`` edge where
the request arrives the core accepts it only if the whole output datapath is
idle:

- every ENABLE bit of the core's configuration set is 0,
- no output frame is open and no token is outstanding (no release in flight
  in any partition),
- the output buffer and its skid stage are empty and ``up_valid`` is low,
- no test is running.

An accepted request sets RUNNING and clears DONE, FAIL, REFUSED and the row
registers. A refused request sets REFUSED and changes nothing else, so a
running test goes on. With the request arriving at edge ``A``, RUNNING
rises and DONE, FAIL and REFUSED clear at ``A + 1``, the output buffer's DONE
bit (4) is set at ``A + 10,247`` and each partition's at ``A + 10,249``, and
RUNNING falls one edge after the last DONE bit, at ``A + 10,250``, 10,249
edges after it rose (87.2 us). DONE then reads 0x1F. When the set that
carries the request also disables a stream whose link is in the payload of a
frame, that partition begins one edge late (see Partition): its DONE bit is
set at ``A + 10,250`` and RUNNING falls at ``A + 10,251``.

============ =========================================================================
Field        Meaning
============ =========================================================================
DONE         bit ``n`` (0 to 3): stream ``n``'s partition finished the test of both of
             its banks; bit 4: the output buffer's test finished
RUNNING      a request was accepted and not every controller has finished
REFUSED      the last request was refused
FAIL         bit ``16 + 2n + b``: bank ``b`` of stream ``n``'s partition failed; bit 24:
             the output buffer failed. Valid where DONE is set
row fields   the first read of the level in test order that returned a wrong word: its
             row and, in a partition, its bank (bank 0 when both banks fail at that
             read). Zero while the level has no fail
============ =========================================================================

Every field is cleared by a core reset and kept through a register port
reset.

Requests and resets that meet a test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================================== ====================================================
Event                                      Outcome
========================================== ====================================================
Start while a stream is enabled, an output Refused. After CTRL is cleared in mid-frame the
frame is open or the buffer holds words    framer completes the frame with its CRC, so a
                                           start that arrives before the frame has left is
                                           refused; a later one is accepted
Start while a test runs                    Refused; the running test is not disturbed
CTRL write enabling a stream during a test The register takes the value at once. The core
                                           treats every stream as disabled until RUNNING
                                           falls, and each enabled stream then starts
                                           afresh, as after an enable
Other configuration write during a test    Taken as usual
TIME_CMD during a test                     Taken as usual: hub time loads at the first commit
                                           of the time source, which comes after the test
Status read during a test                  Taken as usual; RUNNING reads 1
Core reset during a test                   The test is aborted and every field reads 0. The
                                           macros stop at once and leave test mode at the
                                           next ``clk_core`` edge in reset
MBIST_CTRL write while the core is in      Kept, and sent with the configuration when the
reset                                      core leaves reset; the core then accepts or
                                           refuses it like any other request, so with
                                           ENABLE 0 a test starts by itself after the reset
Register port reset during a test          The registers return to their reset values
                                           (ENABLE 0) and the test runs to its end; its
                                           result is read after the reset as usual
Status read in the first two cycles after  ERROR, as every status register (Release timing)
a core reset
Access in the first cycle after a          Taken like any other, an MBIST_CTRL write and a
register port reset                        status read included
========================================== ====================================================

A test leaves the banks and the output buffer holding its patterns. The
first enable of a stream after a test restarts that stream, which clears its
block marks, so no pattern word is ever taken as a sample. The output buffer
is empty after the test as before it.

A test must end before ``scan_mode`` is raised: RUNNING must read 0. Scan mode
forces every macro enable and ``BIST_EN`` low at once, which breaks the
macro's rule on ``BIST_EN`` changes, and the contents of the macros and the
fields are then undefined until a core reset.

Partition
~~~~~~~~~

In a partition ``mbist_start`` is registered on the ungated ``clk_core``
branch. The test begins once the stream is disabled and its pipelines have
drained, and ``cfg_enable`` is not taken while a start is pending or the
test runs (at the top this is always the case, since the top sends a start
only with every stream disabled). A link word that the partition takes
passes its deframer, descrambler and unpacker in the three edges after the
one that samples it, so with ``node_valid`` high in the payload of a frame
the partition has drained at the third edge after the edge that samples
``cfg_enable`` low, and ``mbist_done`` falls no earlier than the fourth. In an idle partition ``mbist_done`` falls at the
second ``clk_core`` edge after the edge that samples ``mbist_start``, and
rises at the 10,245th, with ``mbist_fail``, ``mbist_fail_row`` and
``mbist_fail_bank``, which hold until the next start or a core reset. In a
partition that is not idle, ``mbist_done`` falls at the first edge at which
the stream is disabled and its pipelines have drained, and rises 10,243
edges later. A start while a test runs is ignored. ``rd_en`` must stay low from
``mbist_start`` until ``mbist_done`` rises, and the top holds it low because
it sees every stream disabled.

Outputs in every cycle
----------------------

Every output of both levels leaves a flip-flop, so it has a defined value in
every cycle once the reset of its clock domain has acted, and not only while
it is marked valid. The tables give that value. Unless a row says otherwise,
a core reset clears the outputs on ``clk_core`` and a register port reset
those on ``hclk`` at once, and they stay cleared until the first edge after
the reset ends.

.. list-table:: Top level (``rag_top``), functional mode
   :header-rows: 1
   :widths: 22 78

   * - Output
     - Value
   * - ``up_valid``
     - High while a word is shown. A word shown with ``up_ready`` low stays
       shown, unchanged, until it is transferred.
   * - ``up_sof``, ``up_eof``
     - Low whenever ``up_valid`` is low.
   * - ``up_data``
     - While ``up_valid`` is low, the oldest entry of the three-word stage in
       front of the output register, which is the third-last word
       transferred since the core reset. It is zero until three words have
       been transferred after a core reset. For example, when the output
       stops after a frame it shows word 64 of that frame.
   * - ``ahb_hreadyout``
     - High whenever no transfer is in its data phase. A configuration read
       takes no wait state, a write one, a status read as given under
       Registers, and an ERROR response ends as described under AHB-Lite
       behaviour.
   * - ``ahb_hresp``
     - OKAY except in the two cycles of an ERROR response.
   * - ``ahb_hrdata``
     - The data of the last read that ended with OKAY, zero after a register
       port reset. A configuration read loads it at the end of its address
       phase, so it is valid in the one cycle of its data phase. A status read
       loads it in the last cycle of its data phase. Writes, ERROR responses
       and transfers in the register port reset leave it unchanged.
   * - ``scan_out[19:0]``
     - Tied low in the RTL. After stitching each bit is the last flip-flop of
       its chain, which follows the state of the design in functional mode,
       so it has no defined function value.

.. list-table:: Partition (``rag_node``), functional mode
   :header-rows: 1
   :widths: 22 78

   * - Output
     - Value
   * - ``hold``
     - As under Read side. Low in reset, while unlocked and in the cycle
       after a restart.
   * - ``smp_valid``
     - High for one cycle 14 cycles after every ``rd_en`` for which
       ``cfg_enable`` was high two cycles before, low otherwise.
   * - ``smp_i``, ``smp_q``
     - The last sample given, held while ``smp_valid`` is low, zero after a
       core reset. A disable, an enable or a new time base does not clear
       them.
   * - ``st_commit``, ``st_bad``, ``st_discard``
     - One-cycle pulses as under Partition status timing, low otherwise.
   * - ``st_ts``
     - The timestamp of the last frame committed since the core reset, zero
       before the first. A restart does not clear it, so after a disable it
       still names the last frame committed before.
   * - ``st_locked``
     - High while the loop is locked.
   * - ``scan_out[3:0]``
     - As ``scan_out`` of the top.

The testbench checks the top's rows in every cycle (``scan_out`` aside),
from the first cycle in which the reset has acted. The partition's outputs
reach the top's ports only through the sum, the counters and hub time, and
the top takes ``smp_i`` and ``smp_q`` only with ``smp_valid``, so their
values between samples are stated here from the RTL and are not checked.

Resets
------

Both resets are asserted asynchronously and released through a two-stage
synchronizer at each clock root. The logic behind a port is in reset until
the second rising edge of its clock after the reset input rises, and the
port takes no transfer before that: while ``hresetn`` or its synchronized
copy is low, ``ahb_hreadyout`` is high, ``ahb_hresp`` is OKAY, and transfers
have no effect; while the core is in reset, ``up_valid`` is low and node
words are ignored.

**Core reset alone** (``rst_core_n`` low, ``hresetn`` high). Every partition
and the core part of the top are cleared: buffers invalid, loops unlocked,
hub time invalid, counters zero, the output idle and the sequence number
zero. ``up_valid``, ``up_sof``, ``up_eof`` and ``up_data`` are low from the
assertion. The registers keep their values and can be read and written
throughout. A read of a status register while the core is in reset ends
with ERROR. The register port sees the reset arrive through its view of the
core reset, one or two ``hclk`` edges after the core's synchronized reset
falls (three flops, the first cleared at once), and a status read still
waiting at that edge ends with ERROR. One whose answer came in before it
ends with OKAY and the value read before the reset. The core takes no
configuration set and answers no status read until the register port has
seen the reset and returned its requests to their reset state, even when a
short reset ends before that. When the reset ends, the register port sends
the configuration again without any bus access, so enabled streams start
again by themselves. From the first
status read that gets OKAY every counter reads zero, HUB_VALID is low, and
HUB_TIME shows the reference count restarted from zero at the end of the
reset (2500 more at each ``time_ref`` edge and 218 a cycle in between) until
a commit of the time source loads it.

**Partition reset.** Inside the top every partition takes ``rst_core_n``
through its own synchronizer, on the same clock edges as the top's core
logic. All of its registers are cleared at the assertion and its outputs are
low (``smp_i``, ``smp_q`` and ``st_ts`` zero). It leaves reset at the second
``clk_core`` edge after ``rst_core_n`` rises (``C`` below). If ``cfg_enable``
is already high then, the partition restarts at the first edge after ``C``,
and a ``node_sof`` sampled at the second edge after ``C`` starts a frame. In
the top ``cfg_enable`` only comes with the configuration that the register
port sends again, so the links open later, as the table below gives, and the
partition's own case is not run.

**Register port reset alone** (``hresetn`` low, ``rst_core_n`` high). The
registers return to their reset values. The core sees every stream disabled
from the first ``clk_core`` cycle after the synchronized reset reaches it,
completes the output frame in progress as for a disable, and stops. The
core's counters, hub time and the sequence number are kept.

Release timing
~~~~~~~~~~~~~~

Edges are counted at the block's registers, as for the port budgets. We call
``C`` the second rising edge of ``clk_core`` after ``rst_core_n`` rises, where
the core leaves reset, and ``H1``, ``H2`` and so on the rising edges of
``hclk`` after ``C``. The register port sees the core leave reset through its
reset view, at ``H3``, and then sends the configuration.

================================================ ===============================================
After a core reset                               Outcome
================================================ ===============================================
Status read, address phase ending at ``H3`` or   ERROR
earlier
Status read, address phase ending at ``H4`` or   OKAY
later
Configuration                                    leaves at ``H4`` and reaches the core at the
                                                 third ``clk_core`` edge after ``H4``
``node_sof`` sampled before the fifth            ignored, with the rest of its frame
``clk_core`` edge after ``H4``
``node_sof`` sampled at that edge or later       starts a frame, if the stream is enabled
================================================ ===============================================

So a status read issued in the first or second ``hclk`` cycle after the
core reset ends (address phase ending at ``H2`` or ``H3``) always ends with
ERROR, and one issued in the third cycle gets OKAY. With ``hclk`` at
100 MHz the links open at the eighth ``clk_core`` edge after ``C`` when
``H1`` comes less than 4.0 ns after ``C``, and at the ninth otherwise, and
the configuration reaches the core at most 7 ``clk_core`` cycles after
``C``. A slower ``hclk`` moves both later, as the table gives. For example,
with ``C`` 2 ns before an ``hclk`` edge at 100 MHz, a read issued at ``H2``
ends with ERROR, the core takes the configuration at ``C + 6``, a frame
whose ``node_sof`` is sampled at ``C + 7`` is ignored and one sampled at
``C + 8`` is taken.

Counted from ``rst_core_n``, ``C`` comes 8.5 to 17.0 ns after it rises. A
status read whose address phase ends at one of the first three ``hclk``
edges after ``rst_core_n`` rises therefore ends with ERROR, one that ends at
the sixth edge or later gets OKAY, and at the fourth and fifth edges the
table decides.

The register port leaves reset at the second rising edge of ``hclk`` after
``hresetn`` rises (``R2``). A transfer whose address phase ends at ``R2`` or
earlier has no effect and gets OKAY at once. One whose address phase ends at
the next edge, in the first cycle after the reset ends, is taken like any
other, a status read included. ``hresetn`` must stay low for at least 26 ns
(see Short register port resets).

At ``R3`` the register port also sends the default set to the core again.
A configuration write whose address phase ends at ``R3`` therefore waits for
that set's acknowledge before it is sent. The core takes the default set at
the third ``clk_core`` edge after ``R3`` and returns the acknowledge in the
same edge, the port sees it through two ``hclk`` flops, and the write leaves
at the next ``hclk`` edge. From there it reaches the core as any other set,
and the links of the streams that it enables open at the fifth ``clk_core``
edge after it leaves. For example, with ``hresetn`` rising 1 ns after an
``hclk`` edge and the next ``clk_core`` edge 0 to 0.84 ns or 7.55 to 8.51 ns
after the rise, a CTRL write at ``R3`` opens the links at the twelfth
``clk_core`` edge after ``R2``: a ``node_sof`` sampled at the eleventh is
ignored and one sampled at the twelfth is taken.

Resets shorter than a clock period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Because both resets are asserted asynchronously, a pulse of any length
clears its domain at once, even one that falls between two edges of its
clock and that the synchronizer never samples low. The domain then leaves
reset at the second rising edge after the pulse ends, as after a long
reset, and the tables above apply from that edge. A pulse of ``rst_core_n``
shorter than a ``clk_core`` period is therefore a full core reset. The
register port may see such a pulse only after the core has left reset (at
``H1`` or ``H2``), and the core takes no request from the port until then,
so a request or a self-test start made before the pulse is not taken again,
and a status read gets its own answer. A pulse of ``hresetn`` shorter than a
``hclk`` period is a full register port reset, but it is below the minimum
of 26 ns, with the hazard given in Short register port resets.

Each of these counts passes one synchronizer. Where the signal that it
samples changes within 1 ns of an edge (``rst_core_n`` or ``hresetn`` rising
within 1 ns of an edge of its own clock, ``C`` within 1 ns of an ``hclk``
edge, or ``H4`` within 1 ns of a ``clk_core`` edge), that edge may or may not
take the change, every count after it may move by one edge of that clock,
and either outcome is correct. Everywhere else the outcome is fixed.

Short register port resets
~~~~~~~~~~~~~~~~~~~~~~~~~~

``hresetn`` must stay low for at least 26 ns, three ``clk_core`` periods.
It resets the ``hclk`` side of both crossings but not the core side, which
follows the requests through its synchronizers. When the pulse takes a
request from 1 back to 0, the core sees the change late, and its acknowledge
returns to 0 at the third ``clk_core`` edge after ``hresetn`` falls, at most
25.5 ns after the fall. A status read that starts before then takes the old
acknowledge as its answer. The port takes its first transfer at ``R3``, more
than two ``hclk`` periods after ``hresetn`` rises, so with ``hclk`` at
100 MHz only a pulse shorter than about 3 x 8.51 - 2 x 10 = 5.5 ns can meet
this case. The clock arrival at the registers moves that bound with the
corner, and in the runs it reached 6 ns at slow. The minimum of 26 ns holds
at any ``hclk`` period and corner.

The runs of ``tests/short_reset`` pulse ``hresetn`` for 4 to 40 ns with a
configuration write and a status read crossing, at phases across ``hclk``
and ``clk_core``, and then issue a read and a write in the first cycle after
the reset ends. With ``hclk`` at 100 MHz they give these outcomes.

============= ==================================================================
Pulse         Outcome
============= ==================================================================
26 ns or more As for any register port reset: the transfers during the reset
              end at once with OKAY and no effect, the first read (``R3``)
              takes its usual wait states and returns a current value, and the
              first write takes its wait state and reaches the core.
7 to 26 ns    The same in every run. This is outside the stated minimum and
              not guaranteed at another ``hclk`` period. Pulses between 6
              and 7 ns were not run.
4 to 6 ns     The same, except that a status read at ``R3`` can end after two
              wait states with OKAY and a stale value.
============= ==================================================================

These outcomes hold on the RTL and on the top's netlist without delays,
where the stale reads reached 4.25 ns, and on it with the delays of the fast
and slow corners, where they reached 5 ns and 6 ns. The runs with delays
also report timing check violations within 7 ns after ``hresetn`` falls,
for pulses of every length, and at the release of the core's copy of the
reset. Most lie on ``hclk`` registers that the reset already holds, whose
cell models check their data whatever the reset pin does, and on the two
stages of that copy, a reset synchronizer whose second stage takes its
first stage's 0 whatever its timing. The rest lie on the core side of the
crossing, which the next paragraph explains.

The register port reset clears the first flop of the core's copy of it
(``registers_alive``) at once, and the copy falls one or two ``clk_core``
edges later through two more flops, so the core's configuration takes the
default set whole at one edge. A set whose request is crossing when
``hresetn`` falls can still reach the core with some bits of the held set
already at their defaults, because the reset clears the held set on the
``hclk`` side at once, and the output frame in progress when ``hresetn``
falls may carry samples formed with it. Its last samples should not be used
(this is read from the RTL; such a mix was not seen in the runs). The block
needs no second reset.

A stale read needs three things: the status request at 1 when the pulse
falls (an odd number of status reads since the last register port reset,
the one in flight included), the fall less than about ``5.5 - L`` ns (at
the slow corner ``6 - L`` ns) after a
``clk_core`` edge for a pulse of ``L`` ns, and the rise just before an
``hclk`` edge. The value returned is the last one that the core loaded for
the crossing, usually STATE, because the pulse also clears the index that
the core reads. The block recovers by itself. The core still answers the
stale read's request, after which request and acknowledge are in step, and
every later read and write in the runs was correct. A configuration write at
``R3`` is not affected. Keeping status reads away from the first ``hclk``
cycle after the reset ends avoids the case, as does the minimum length.

At ``R3`` the core's copy of the register port reset (``registers_alive``),
which passes three ``clk_core`` flops after ``R2``, can still hold the core's
configuration at the default set. A write taken at ``R3`` waits for the
acknowledge of the default set that the port sends at ``R3``, and in the
runs no set sent after a reset reached the core before ``registers_alive``
rose. A status read at ``R3`` is answered by the core logic, which the
register port reset does not clear. So no transfer taken at ``R3`` acts on
logic that is still in reset.

Requests that meet
------------------

================================================ =======================================================
Case                                             Outcome
================================================ =======================================================
Configuration write while an earlier one is      The register reads the new value at once. A write
still crossing                                   that finds the crossing free is sent at once, so the
                                                 core always receives its set. Writes made while a
                                                 set crosses are sent together, as the registers
                                                 stand when that crossing ends. The core receives
                                                 the first set and the latest one. Sets in between
                                                 may be skipped, never reordered.
Read of a configuration register after a write   Returns the new value, even before the core has it.
Read of a counter in the cycle it counts         Returns the value before or after the count (either).
Read of STATE just after a CTRL write            May show the state before the write takes effect.
TIME_CMD twice before the next commit            One load.
Status read when the core enters reset           ERROR if still waiting when the register port sees
                                                 the reset, OKAY with the value read before it if
                                                 answered earlier (see Resets).
Status read just after a core reset              ERROR in the first two ``hclk`` cycles after the
                                                 reset ends, OKAY from the third (see Release
                                                 timing).
TIME_CMD or MBIST_CTRL request crossing when the Lost if the core had not taken its set when the
core enters reset                                reset arrived, as is one sent after that but before
                                                 the register port sees the reset. Hub time loads
                                                 at the first commit after the reset in any case,
                                                 and a lost self-test start must be written again.
                                                 A request written once the register port sees the
                                                 reset is kept.
Transfer at the last edge of a register port     No effect, OKAY at once. A transfer in the next
reset                                            cycle is taken.
Configuration write in the first cycle after a   Taken, and sent once the default set that the port
register port reset                              sends again at the same edge is acknowledged (see
                                                 Release timing).
Node frame while the configuration returns       Ignored if its ``node_sof`` comes before the links
after a core reset                               open (see Release timing), taken whole after.
Core reset and register port reset together      Both sides reset. The configuration is the default.
Two counting events of one counter in a cycle    Cannot happen: each counter has one event a cycle.
Write and read of one SRAM address in a cycle    Cannot happen for a word the reader takes: the overflow
                                                 rule stops the writer first. A word that the release
                                                 does not take may be written in that cycle, and it is
                                                 discarded. A stream that does not hold may take such a
                                                 word, and its sample is not used.
Commit in the cycle of a release                 The release sees the marks and records before the
                                                 commit, and so does a frame entry.
Frame entry clearing a record that a commit      The commit's record stands.
writes in the same cycle
Output buffer write and read of one word         The read is issued only for words written at least one
                                                 cycle earlier.
Disable and re-enable of a stream within a frame The stream leaves the sum at once and restarts: buffer
                                                 invalid, loop unlocked, link ignored until ``sof``.
================================================ =======================================================

Test modes
----------

Both test modes run with ``scan_mode`` high. Every clock tree of both levels
then takes its group's shift clock from ``u_scan_ctrl`` in place of
``clk_core`` or ``hclk``, and the reset synchronizers are bypassed, so
``rst_core_n`` and ``hresetn`` act on the flops directly, on assertion and on
release. A tester stops ``clk_core`` and ``hclk`` low and holds ``time_ref``
before ``scan_mode`` rises, and runs only ``test_clk`` (125 MHz). It stops
``clk_core`` at least four ``clk_core`` edges after the last ``time_ref``
rise, so that the rise has reached hub time and none is left in the
synchronizer for capture to count.

======== ============= ============ ========================================================
Mode     ``scan_mode`` ``scan_en``  Edges of group ``g`` after ``scan_mode`` rises
======== ============= ============ ========================================================
shift    1             1            rising edges ``5k + g + 1`` of ``test_clk``
capture  1             0            rising edges ``5k + 1`` of ``test_clk``, for all groups
======== ============= ============ ========================================================

Groups 0 to 3 are the partitions and group 4 is the top.

The group gates are closed while ``scan_mode`` is low, so the rise of
``scan_mode`` itself gives no edge, at either level of ``test_clk``. The
first capture edge is the first rising edge of ``test_clk`` after the rise. For
example, with ``scan_mode`` rising while ``test_clk`` is high, a link word
shown before the rise is taken exactly once, at that first edge.

A few flops stay on ``clk_core`` in both modes: each partition's enable
register (``enable_requested``, which samples ``cfg_enable``) and the stages of
its reset synchronizer, on the ungated ``clk_core`` branch. While ``clk_core``
is stopped, a partition therefore keeps the enable that it had when the clock
stopped. A ``CTRL`` write in capture reaches the arbiter in the top but not the
partitions.

Capture
~~~~~~~

In capture the block runs as one synchronous design on the capture edges,
40 ns apart, and every register group gate follows its own enable.

- The register port works as in functional mode, with the top group's edges
  in place of ``hclk``. Configuration writes take effect and are kept after
  the test mode, and status reads cross to the core and back in a few edges.
- Each partition takes its link words at its group's edges, one word an edge,
  and deframes, checks and commits them as in functional mode, so
  ``st_commit``, ``st_bad``, ``st_discard`` and the counters of its stream
  change as they would for the same words in functional mode.
- The SRAMs are neither written nor read (their enables carry
  ``~scan_mode``), and their read data is zero. A frame committed in capture
  sets its block marks and its slot record, but its words are not written.
- Hub time counts capture edges in place of core cycles. With ``time_ref``
  held, it moves by at most 2499/256 periods (9.76), so at most 10 samples
  fall due, and releases go on as in functional mode while they do. Their
  samples are zero.
- The output buffer reads nothing from its SRAM, so every word that it reads
  in capture reaches the port with ``up_data`` zero, while ``up_sof`` and
  ``up_eof`` still mark words 0 and 66. The up to four words held in the
  output register and its three-entry stage when capture starts keep their
  data. Words are transferred at the top group's edges at which ``up_valid``
  and ``up_ready`` are high.

A ``rst_core_n`` pulse in capture clears the core part of the top and every
partition at once: counters zero, hub time invalid, loops unlocked and the
output idle. It also resets the phase ring, whose reset state opens every
gate, so a rising edge of ``test_clk`` while ``rst_core_n`` is low clocks
every flop. The first rising edge of ``test_clk`` after ``rst_core_n`` rises
is then a capture edge, and every fifth one after it. The registers keep
their values and send the configuration again, but with ``clk_core`` stopped
the partitions' enable registers stay clear, so every partition stays
disabled and ignores its link until ``clk_core`` runs.

Shift
~~~~~

In shift every gate is open and each group's flops shift their chains on the
group's own edges, so every output of a group's registers (``up_*``,
``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp`` and the partition outputs)
changes with the pattern and has no function. ``scan_out`` shows the last flop
of each chain once the chains are stitched, and is tied low in the RTL.

Back to functional mode
~~~~~~~~~~~~~~~~~~~~~~~

``scan_mode`` must fall while ``clk_core`` and ``hclk`` are low, because a
clock mux that passes from a low shift clock to a high functional clock makes a
rising edge. The top's reset synchronizers took the shift edges, so with
both resets high for two edges before the fall they leave bypass without a
reset. Each partition's synchronizer runs on ``clk_core``: after a
``rst_core_n`` pulse in capture with ``clk_core`` stopped, it still holds the
partition in reset when ``scan_mode`` falls and releases it at the second
``clk_core`` edge.

A core reset is needed after either test mode before functional traffic,
because the buffers may name words that were never written: the slot records
and marks of frames committed in capture, and the output buffer words that
the framer wrote in capture.
The outputs are not specified from the fall of ``scan_mode`` to the end of
that reset. After it, everything is as after any core reset alone (see
Resets): the registers keep their values, the configuration is sent again,
and the enabled streams start again by themselves. After shift every
register holds pattern data, so ``hresetn`` is needed as well.
