"""Bit-accurate reference model of the Mulanje-RAG data path."""

import math
import zlib

MASK32 = 0xFFFFFFFF
FRAME_WORDS = 51
PAIRS_PER_FRAME = 64
HEADER_MARKER = 0xA55A
OUT_MARKER = 0x5247

# Elastic buffer
SLOTS = 21
SLOT_WORDS = 48
BLOCK_PAIRS = 8
BUFFER_PAIRS = SLOTS * PAIRS_PER_FRAME
OUT_DELAY_MIN = 128
OUT_DELAY_MAX = 1320


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat16(value):
    return max(-32768, min(32767, value))


# Link scrambler and CRC

def lfsr_keystream(seed, nbits):
    state = seed & 0x7FFF
    bits = []
    for _ in range(nbits):
        key = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | key) & 0x7FFF
        bits.append(key)
    return bits


def scramble(seed, words):
    keys = lfsr_keystream(seed, 32 * len(words))
    out = []
    for index, word in enumerate(words):
        mask = 0
        for bit in range(32):
            mask |= keys[32 * index + bit] << bit
        out.append(word ^ mask)
    return out


def crc32_words(words):
    data = b"".join((word & MASK32).to_bytes(4, "little") for word in words)
    return zlib.crc32(data) & MASK32


# Payload packing

def pack_pair(i_value, q_value):
    return ((i_value & 0xFFF) << 12) | (q_value & 0xFFF)


def unpack_pair(pair):
    return signed(pair >> 12, 12), signed(pair, 12)


def pack_payload(pairs):
    words = []
    for group in range(16):
        p0, p1, p2, p3 = (pack_pair(*pairs[4 * group + k]) for k in range(4))
        words.append(p0 | ((p1 & 0xFF) << 24))
        words.append((p1 >> 8) | ((p2 & 0xFFFF) << 16))
        words.append((p2 >> 16) | (p3 << 8))
    return [word & MASK32 for word in words]


def unpack_payload(words):
    pairs = []
    for group in range(16):
        d0, d1, d2 = words[3 * group:3 * group + 3]
        raw = [
            d0 & 0xFFFFFF,
            ((d1 & 0xFFFF) << 8) | (d0 >> 24),
            ((d2 & 0xFF) << 16) | (d1 >> 16),
            d2 >> 8,
        ]
        pairs.extend(unpack_pair(value) for value in raw)
    return pairs


def build_frame(seed, timestamp, pairs):
    assert 0 < seed < 0x8000 and len(pairs) == PAIRS_PER_FRAME
    words = [(HEADER_MARKER << 16) | seed, timestamp & MASK32]
    words += scramble(seed, pack_payload(pairs))
    words.append(crc32_words(words))
    return words


# Frame acceptance

class LinkFrame:
    """One frame as the link carries it, with an optional fault."""

    def __init__(self, timestamp, pairs, seed, fault=None, fault_arg=None):
        self.timestamp = timestamp & MASK32
        self.pairs = pairs
        self.seed = seed
        self.fault = fault
        self.fault_arg = fault_arg
        self.start_cycle = None
        self.outcome = None
        self.number = None

    def words(self):
        words = build_frame(self.seed, self.timestamp, self.pairs)
        if self.fault == "crc":
            words[20] ^= 1 << 7
        elif self.fault == "timestamp":
            # line error in the header: the CRC was computed before the flip
            words[1] ^= self.fault_arg
        elif self.fault == "truncate":
            words = words[:self.fault_arg]
        elif self.fault == "marker":
            words[0] ^= 1 << 16
        elif self.fault == "seed":
            # a node that sends seed zero, and so no scrambling, with a good CRC
            words = [HEADER_MARKER << 16, self.timestamp] + pack_payload(self.pairs)
            words.append(crc32_words(words))
        return words


class Acceptance:
    """Write side of one partition: frame numbers, slots, commits and counters.

    Frames are kept by their frame number counted on without the 10-bit wrap,
    so that a reader never mistakes a frame 1024 later for the one it wants.
    A pair is then valid exactly when its frame is in committed, which is what
    the block marks and slot records give as long as no block is written
    before the reader has passed the frame 21 back (the overflow rule). The
    slot counter and records are kept as well, and every commit checks that
    the counter puts frames n and n + 21 into one slot.
    """

    def __init__(self, overflow=None):
        # overflow(frame, number, block) is true when that block of the frame would
        # overwrite pairs the reader still needs, while the loop is locked
        self.overflow = overflow
        self.restart()
        self.frames_ok = 0
        self.frames_bad = 0
        self.discards = 0
        self.overflows = 0

    def restart(self):
        self.have_reference = False
        self.n_last = 0
        self.t_last = 0
        self.s_last = 0
        self.committed = {}
        self.records = [None] * SLOTS
        self.slot_of = {}
        self.n_done = None
        self.pending_base = None

    def receive(self, frame):
        words = frame.words()
        timestamp = words[1] if len(words) > 1 else None
        seed = words[0] & 0x7FFF
        marker = words[0] >> 16
        if len(words) < 2:
            frame.outcome = "bad"
            self.frames_bad += 1
            return

        if marker != HEADER_MARKER or seed == 0:
            frame.outcome = "discard"
            self.discards += 1
            return

        if not self.have_reference:
            number = 0
            slot = 0
        else:
            delta = signed(timestamp - self.t_last, 32)
            m = (delta + 8192) >> 14
            r = delta - 16384 * m
            if 1 <= m <= 4 and abs(r) <= 256:
                number = self.n_last + m
                slot = self.s_last + m
                if slot >= SLOTS:
                    slot -= SLOTS
            else:
                number = None

        if number is None:
            frame.outcome = "discard"
            self.discards += 1
            if len(words) == FRAME_WORDS and crc32_words(words[:50]) == words[50]:
                self._timestamp_fail(timestamp)
            else:
                self.pending_base = None
            return

        self.pending_base = None
        self.committed.pop(number, None)
        frame.number = number
        frame.slot = slot
        if slot != number % SLOTS:
            raise AssertionError(f"frame {number} in slot {slot}")

        # Blocks are written in order, and the first that overflows stops the frame
        written = (max(0, min(len(words) - 2, SLOT_WORDS)) + 5) // 6
        for block in range(written):
            if self.overflow is not None and self.overflow(frame, number, block):
                frame.outcome = "overflow"
                frame.overflow_block = block
                self.discards += 1
                self.overflows += 1
                self.n_done = number
                return
        self.n_done = number

        if len(words) < FRAME_WORDS or crc32_words(words[:50]) != words[50]:
            frame.outcome = "bad"
            self.frames_bad += 1
            return

        payload = scramble(seed, words[2:50])
        self.committed[number] = (timestamp, unpack_payload(payload))
        self.records[slot] = (number, timestamp)
        self.slot_of[number] = slot
        self.have_reference = True
        self.n_last = number
        self.t_last = timestamp
        self.s_last = slot
        frame.outcome = "commit"
        self.frames_ok += 1

    def _timestamp_fail(self, timestamp):
        previous = self.pending_base
        self.pending_base = timestamp
        if previous is not None and abs(signed(timestamp - previous - 16384, 32)) <= 256:
            self.restart()


def overflows(number, block, low_pair):
    """The overflow rule: block of frame number may not replace pairs at or
    above low_pair, the lowest pair of the read window (absolute pair index)."""
    return PAIRS_PER_FRAME * (number - SLOTS) + BLOCK_PAIRS * block + 7 >= low_pair


def lock_slot(s_last, frame, n_last):
    """Slot of the reader at lock, reduced as the RTL must: the 10-bit signed
    frame difference split into its upper four bits and lower six bits."""
    difference = signed(frame - n_last, 10)
    upper = signed(difference >> 6, 4)
    lower = difference & 63
    total = s_last + upper + lower
    if not -8 <= total <= 90:
        raise AssertionError(f"lock slot sum {total}")
    total += SLOTS
    for subtract in (84, 42, 21):
        if total >= subtract:
            total -= subtract
    return total


# Read side: loop, window, Farrow and gain

def farrow(window, mu, order=2):
    xm1, x0, x1, x2 = window
    a3 = -xm1 + 3 * x0 - 3 * x1 + x2 if order == 3 else 0
    a2 = 3 * xm1 - 6 * x0 + 3 * x1
    if order == 3:
        a1 = -2 * xm1 - 3 * x0 + 6 * x1 - x2
    else:
        a1 = -3 * xm1 + 3 * x1
    a0 = 6 * x0
    h2 = a2 + ((a3 * mu) >> 10)
    h1 = a1 + ((h2 * mu) >> 10)
    h0 = a0 + ((h1 * mu) >> 10)
    return h0


def scale(h0, gain):
    return sat16((h0 * gain * 2731 + (1 << 23)) >> 24)


class ReadSide:
    """Loop and interpolator of one stream, driven by releases in rd_time order."""

    def __init__(self, committed, phase_shift=2, rate_shift=3, gain=0x4000, order=2):
        self.committed = committed
        self.phase_shift = phase_shift
        self.rate_shift = rate_shift
        self.gain = signed(gain, 16)
        self.order = order

    def lock(self, rd_time, n_ref):
        t_ref = self.committed[n_ref][0]
        self.p = (((n_ref & 0x3FF) << 22) + ((((rd_time << 8) - t_ref) << 8))) & MASK32
        self.frame = n_ref + signed((self.p >> 22) - n_ref, 10)
        self.step = 0x10000
        # Rate with 7 bits below the step's last bit; the step takes it rounded
        self.rate = 0
        self.window = {}
        self.pending = {}
        self.release_index = 0
        self.previous_frame = self.frame
        self.void = 2
        self.double_steps = []
        # Slots follow the absolute frame number, so the reduced lock slot must agree
        slot = lock_slot(n_ref % SLOTS, self.p >> 22, n_ref & 0x3FF)
        if slot != self.frame % SLOTS:
            raise AssertionError(f"lock slot {slot} for frame {self.frame}")

    def absolute(self, frame):
        return self.frame + signed(frame - self.frame, 10)

    def pair(self, address):
        entry = self.committed.get(self.absolute(address >> 6))
        if entry is None:
            return None
        return entry[1][address & 63]

    def release(self, rd_time):
        p = self.p
        self.frame = self.absolute(p >> 22)
        frame = self.frame
        index = self.release_index

        # The locking release and the one after it read nothing and enter no frame
        if self.void:
            self.void -= 1
            self.p = (p + self.step) & MASK32
            self.release_index = index + 1
            return (0, 0)

        if frame != self.previous_frame:
            self._enter(frame, rd_time, index)
        self.previous_frame = frame

        f = p >> 16
        mu = (p >> 6) & 0x3FF
        for offset in (1, 2):
            address = (f + offset) & 0xFFFF
            self.window[address] = self.pair(address)
        for address in list(self.window):
            if ((f - address) & 0xFFFF) > 4 and ((address - f) & 0xFFFF) > 4:
                del self.window[address]

        taps = [self.window.get((f + k) & 0xFFFF) for k in (-1, 0, 1, 2)]
        if any(tap is None for tap in taps):
            sample = (0, 0)
        else:
            sample = tuple(
                scale(farrow([tap[part] for tap in taps], mu, self.order), self.gain)
                for part in (0, 1))

        correction = 0
        update = self.pending.pop(index - 2, None)
        if update is not None:
            correction, new_rate = update
            if new_rate is not None:
                self.rate = new_rate
                self.step = 0x10000 + ((new_rate + 64) >> 7)
        self.p = (p + self.step + correction) & MASK32
        self.release_index = index + 1
        if ((self.p >> 16) - f) & 0xFFFF == 2:
            self.double_steps.append(f)
        return sample

    def _enter(self, frame, rd_time, index):
        entry = self.committed.get(frame)
        if entry is None:
            return
        t_frame = entry[0]
        error = signed((frame << 22) + ((((rd_time << 8) - t_frame) << 8)) - self.p, 32)
        # An error of 4 pairs or more unlocks the loop, which locks again on the
        # reference of the moment. The reference depends on when frames commit,
        # which this model leaves out, so such a run cannot be modelled here.
        if abs(error) >= (1 << 18):
            raise ValueError(f"phase error {error / 65536:.2f} pairs at the entry into frame {frame}: "
                             "the loop relocks, which the model does not follow")
        correction = max(-32768, min(32767, error >> self.phase_shift))
        new_rate = None
        before = self.committed.get(frame - 1)
        if before is not None:
            d = signed(16384 - (t_frame - before[0]), 32)
            if abs(d) <= 64:
                new_rate = self.rate + (((d << 9) - self.rate) >> self.rate_shift)
        self.pending[index] = (correction, new_rate)


def stream_samples(committed, n_ref, t_first, t_last, steps=None, **loop):
    """Samples y(t) for rd_time t_first to t_last, locked at t_first on frame n_ref.

    steps, if given, collects the pair index f of every release after which
    the position advanced by two pairs."""
    side = ReadSide(committed, **loop)
    side.lock(t_first & 0xFFFFFF, n_ref)
    samples = [side.release((t_first + k) & 0xFFFFFF) for k in range(t_last - t_first + 1)]
    if steps is not None:
        steps.extend(side.double_steps)
    return samples


def output_frame(sequence, mask, rd_time, samples):
    words = [(OUT_MARKER << 16) | ((sequence & 0xFF) << 8) | ((mask & 0xF) << 4),
             (rd_time & 0xFFFFFF) << 8]
    words += [((i & 0xFFFF) << 16) | (q & 0xFFFF) for i, q in samples]
    words.append(crc32_words(words))
    return words


# Reset release, in clock edges at the registers

CORE_PERIOD_NS = 8.5106
HCLK_PERIOD_NS = 10.0
# A change closer than this to an edge at a synchronizer may be taken at that edge or the next
SYNC_WINDOW_NS = 1.0


def next_edge(time, edge, period):
    """First rising edge after time, of a clock that has a rising edge at edge."""
    return edge + period * (math.floor((time - edge) / period) + 1)


def core_release(rise, core_edge, hclk_edge):
    """Edges that follow rst_core_n rising at time rise, and whether each is certain.

    The core leaves reset at the second clk_core edge after rise (end). The
    register port sees that at the third hclk edge after end (alive), sends
    the configuration at the next one (send), the core takes it at the third
    clk_core edge after send (config), and the partitions open their links at
    the fifth (link): a node_sof sampled there starts a frame.
    """
    first = next_edge(rise, core_edge, CORE_PERIOD_NS)
    end = first + CORE_PERIOD_NS
    seen = next_edge(end, hclk_edge, HCLK_PERIOD_NS)
    send = seen + 3 * HCLK_PERIOD_NS
    taken = next_edge(send, core_edge, CORE_PERIOD_NS)
    margin = min(distance % period for distance, period in (
        (first - rise, CORE_PERIOD_NS), (rise - first, CORE_PERIOD_NS),
        (seen - end, HCLK_PERIOD_NS), (end - seen, HCLK_PERIOD_NS),
        (taken - send, CORE_PERIOD_NS), (send - taken, CORE_PERIOD_NS)))
    return {
        "end": end,
        "alive": seen + 2 * HCLK_PERIOD_NS,
        "send": send,
        "config": taken + 2 * CORE_PERIOD_NS,
        "link": taken + 4 * CORE_PERIOD_NS,
        "certain": margin >= SYNC_WINDOW_NS,
    }


def sync_margin(time, edge, period):
    """Distance from time to the nearest edge of a clock that has an edge at edge."""
    offset = (time - edge) % period
    return min(offset, period - offset)


def set_arrival(send, core_edge):
    """A configuration set that leaves the register port at hclk edge send with
    the crossing free reaches the core at the third clk_core edge after it.
    Returns that edge and whether it is certain."""
    arrival = next_edge(send, core_edge, CORE_PERIOD_NS) + 2 * CORE_PERIOD_NS
    return arrival, sync_margin(send, core_edge, CORE_PERIOD_NS) >= SYNC_WINDOW_NS


def waiting_set_send(arrival, hclk_edge):
    """hclk edge at which a set that waited for the crossing leaves. The core
    returns the acknowledge of the set ahead of it at that set's arrival, the
    port sees it through two hclk flops, and the waiting set leaves at the next
    hclk edge."""
    send = next_edge(arrival, hclk_edge, HCLK_PERIOD_NS) + 2 * HCLK_PERIOD_NS
    return send, sync_margin(arrival, hclk_edge, HCLK_PERIOD_NS) >= SYNC_WINDOW_NS


def status_sample(address_edge, core_edge):
    """clk_core edge after which a status read takes its value, and whether it
    is certain. The request leaves at the hclk edge after the address phase and
    passes two clk_core flops."""
    leave = address_edge + HCLK_PERIOD_NS
    sample = next_edge(leave, core_edge, CORE_PERIOD_NS) + CORE_PERIOD_NS
    return sample, sync_margin(leave, core_edge, CORE_PERIOD_NS) >= SYNC_WINDOW_NS


def status_after_core_reset(address_edge, release):
    """Response to a status read whose address phase ends at address_edge."""
    return "ERROR" if address_edge <= release["alive"] + 0.001 else "OKAY"


def link_open(sof_edge, release):
    """Whether a node_sof sampled at sof_edge starts a frame after the reset."""
    return sof_edge >= release["link"] - 0.001


def register_release(rise, hclk_edge):
    """The register port leaves reset at the second hclk edge after hresetn rises.

    A transfer whose address phase ends at that edge or before has no effect.
    """
    first = next_edge(rise, hclk_edge, HCLK_PERIOD_NS)
    margin = min(first - rise, HCLK_PERIOD_NS - (first - rise))
    return {"end": first + HCLK_PERIOD_NS, "certain": margin >= SYNC_WINDOW_NS}


def transfer_after_register_reset(address_edge, release):
    return "ignored" if address_edge <= release["end"] + 0.001 else "taken"


def register_write_release(rise, core_edge, hclk_edge):
    """Edges of a configuration write taken in the first cycle after a register port reset.

    The port leaves reset at the second hclk edge after rise (end) and sends
    the default set at the next one, where the write's address phase also
    ends (first). The core takes that set at the third clk_core edge after
    first and returns its acknowledge in the same edge, which passes two hclk
    flops. The write, pending since it was checked, leaves at the hclk edge
    after that (send), and the links of the streams it enables open at the
    fifth clk_core edge after send. Edges are also given from the first
    clk_core edge after end (anchor).
    """
    first_hclk = next_edge(rise, hclk_edge, HCLK_PERIOD_NS)
    end = first_hclk + HCLK_PERIOD_NS
    first = end + HCLK_PERIOD_NS
    anchor = next_edge(end, core_edge, CORE_PERIOD_NS)
    taken = next_edge(first, core_edge, CORE_PERIOD_NS)
    acknowledge = taken + 2 * CORE_PERIOD_NS
    seen = next_edge(acknowledge, hclk_edge, HCLK_PERIOD_NS)
    send = seen + 2 * HCLK_PERIOD_NS
    arrival = next_edge(send, core_edge, CORE_PERIOD_NS)
    margin = min(distance % period for distance, period in (
        (first_hclk - rise, HCLK_PERIOD_NS), (rise - first_hclk, HCLK_PERIOD_NS),
        (anchor - end, CORE_PERIOD_NS), (end - anchor, CORE_PERIOD_NS),
        (taken - first, CORE_PERIOD_NS), (first - taken, CORE_PERIOD_NS),
        (seen - acknowledge, HCLK_PERIOD_NS), (acknowledge - seen, HCLK_PERIOD_NS),
        (arrival - send, CORE_PERIOD_NS), (send - arrival, CORE_PERIOD_NS)))
    return {
        "end": end,
        "anchor": anchor,
        "send": send,
        "config": arrival + 2 * CORE_PERIOD_NS,
        "link": arrival + 4 * CORE_PERIOD_NS,
        "certain": margin >= SYNC_WINDOW_NS,
    }


# Memory self-test

ROWS = 512
WORD_MASK = MASK32
CHECKERBOARD = 0x55555555

# Register fields of the self-test
MBIST_RUNNING = 1 << 8
MBIST_REFUSED = 1 << 9
MBIST_DONE_ALL = 0x1F
# Levels: partitions 0 to 3 and the output buffer (4). Macro m of a partition
# level n is bank m of stream n; the output buffer is macro 8.
BUFFER_MACRO = 8

# March C- as the controller runs it: each element is its order and its
# accesses, a read or a write of the background ("0") or its inverse ("1")
MARCH_C_MINUS = [
    ("up", [("w", 0)]),
    ("up", [("r", 0), ("w", 1)]),
    ("up", [("r", 1), ("w", 0)]),
    ("down", [("r", 0), ("w", 1)]),
    ("down", [("r", 1), ("w", 0)]),
    ("up", [("r", 0)]),
]


def march_word(background, row, one):
    """The word written or expected at row: solid (0) or checkerboard (1) background."""
    word = (CHECKERBOARD ^ (WORD_MASK if row & 1 else 0)) if background else 0
    return word ^ (WORD_MASK if one else 0)


def march_accesses():
    """Every access of a test in order: (kind, row, background, one)."""
    for background in (0, 1):
        for order, element in MARCH_C_MINUS:
            rows = range(ROWS) if order == "up" else range(ROWS - 1, -1, -1)
            for row in rows:
                for kind, one in element:
                    yield kind, row, background, one


class FaultyArray:
    """A 512x32 array with one fault, as tb/rag_sram_fault.sv makes it.

    Kinds: "stuck" (bit of row always reads value), "transition" (bit of row
    cannot change to value), "alias" (rows row and row + 1 share their cells,
    so a write to either writes both) and "coupling" (a write that raises bit
    of row sets bit of row + 1 to value). Unknown bits are tracked, so that a
    prediction never rests on the array's content before the test.
    """

    def __init__(self, kind=None, row=0, bit=0, value=1):
        self.kind = kind
        self.row = row
        self.bit = bit
        self.value = value
        self.words = [0] * ROWS
        self.known = [0] * ROWS
        self.apply_stuck()

    def apply_stuck(self):
        if self.kind == "stuck":
            mask = 1 << self.bit
            self.words[self.row] = (self.words[self.row] & ~mask) | (self.value << self.bit)
            self.known[self.row] |= mask

    def write(self, row, word):
        mask = 1 << self.bit
        old, old_known = self.words[row], self.known[row]
        self.words[row], self.known[row] = word, WORD_MASK
        if self.kind == "transition" and row == self.row and old_known & mask:
            if (old >> self.bit) & 1 != self.value and (word >> self.bit) & 1 == self.value:
                self.words[row] = (word & ~mask) | (old & mask)
        elif self.kind == "alias" and row in (self.row, self.row + 1):
            other = self.row + 1 if row == self.row else self.row
            self.words[other], self.known[other] = self.words[row], WORD_MASK
        elif self.kind == "coupling" and row == self.row and old_known & mask:
            if not (old >> self.bit) & 1 and (word >> self.bit) & 1:
                victim = self.row + 1
                self.words[victim] = (self.words[victim] & ~mask) | (self.value << self.bit)
                self.known[victim] |= mask
        self.apply_stuck()

    def read(self, row):
        return self.words[row], self.known[row]


def march_test(arrays):
    """Run March C- on the arrays of one level in parallel.

    Returns the fail bit of each array and the row and bank of the first read
    that returned a wrong word (bank 0 when both fail at that read), or row 0
    and bank 0 with no fail.
    """
    fails = [0] * len(arrays)
    first = None
    for kind, row, background, one in march_accesses():
        word = march_word(background, row, one)
        if kind == "w":
            for array in arrays:
                array.write(row, word)
            continue
        wrong = []
        for bank, array in enumerate(arrays):
            value, known = array.read(row)
            if known != WORD_MASK:
                raise ValueError(f"self-test: read of row {row} in bank {bank} depends on the content before the test")
            wrong.append(value != word)
        for bank, failed in enumerate(wrong):
            fails[bank] |= failed
        if first is None and any(wrong):
            first = (row, wrong.index(True))
    return fails, first or (0, 0)


def mbist_registers(fault=None):
    """MBIST_STATUS, MBIST_ROW01, MBIST_ROW23 and MBIST_ROWOB after a test that ran
    to its end, with at most one fault: (macro, kind, row, bit, value), macro as
    BUFFER_MACRO, 2 n + b, or a tuple of them for the same fault in each."""
    faulty = () if fault is None else (fault[0] if isinstance(fault[0], tuple) else (fault[0],))
    status = MBIST_DONE_ALL
    rows = [0] * 5
    for level in range(5):
        macros = [BUFFER_MACRO] if level == 4 else [2 * level, 2 * level + 1]
        arrays = []
        for macro in macros:
            if macro in faulty:
                arrays.append(FaultyArray(*fault[1:]))
            else:
                arrays.append(FaultyArray())
        if not set(faulty) & set(macros):
            continue
        fails, (row, bank) = march_test(arrays)
        for index, failed in enumerate(fails):
            if failed:
                status |= 1 << (16 + (8 if level == 4 else 2 * level + index))
        rows[level] = row | (bank << 9 if level < 4 else 0)
    return {"status": status, "row01": rows[0] | (rows[1] << 16),
            "row23": rows[2] | (rows[3] << 16), "rowob": rows[4]}

# Accesses of one test at every macro, and clk_core edges from the rise of
# RUNNING, at the edge after the request arrives, to its fall
MBIST_ACCESSES = 2 * 10 * ROWS
MBIST_CYCLES = 10249


def mbist_fall(arrival, late):
    """clk_core edge at which RUNNING falls after a request that arrived at edge
    arrival. A partition whose stream the request's set disables in mid-payload
    begins one edge late (late), and so does the fall."""
    return arrival + 1 + MBIST_CYCLES + (1 if late else 0)
