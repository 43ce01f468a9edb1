#!/usr/bin/env python3
"""Link words of the loop rejoin runs: a time source on stream 0 and the node under test on stream 1."""

import argparse
import math
import os
import random
import sys

CORE_PERIOD_NS = 8.5106
PERIODS_PER_CYCLE = CORE_PERIOD_NS / 10.0

# Link records: kind in bits 35:32
LINK_WORD, LINK_SOF, LINK_WAIT, LINK_END = 0x1, 0x3, 0x8, 0xF

FIRST_CYCLE = 300
HUB_AT_FIRST = 200000.0
FRAME_WORDS = 51
# From node_sof to the commit: 51 words and 5 cycles of status, in periods
COMMIT_PERIODS = 56 * PERIODS_PER_CYCLE
# Cycles of an output frame at the sustained pace
OUTPUT_FRAME_CYCLES = 64 / PERIODS_PER_CYCLE

ADDRESS_DROP_WAIT = 0x00C
OUT_DELAY = 400
# Margin of the bound over the model's loop
BOUND_MARGIN = 0.1

# Stream 0 is the time source: 0 ppm, zero samples, and a fiber that puts
# hub time at its timestamps plus LINK_DELAY (200) when it loads
SOURCE_FIBER = 86


class Node:
    """One node: its rate offset, the time of its first pair and its samples."""

    def __init__(self, ppm, tau0, seed, zero=False):
        self.ppm = ppm
        self.period = 64.0 * (1.0 - ppm * 1e-6)
        self.tau0 = tau0
        self.rng = random.Random(seed)
        self.zero = zero

    def tau(self, k):
        return self.tau0 + k * self.period

    def timestamp(self, k):
        return round(self.tau(k) * 256)

    def pairs(self):
        if self.zero:
            return [(0, 0)] * 64
        # I and Q of 600 or more in size, so that a valid sample is practically never zero
        values = []
        for _ in range(64):
            i = self.rng.choice((-1, 1)) * self.rng.randint(600, 2047)
            q = self.rng.choice((-1, 1)) * self.rng.randint(600, 2047)
            values.append((i, q))
        return values


def cycle_at(hub):
    return FIRST_CYCLE + math.ceil((hub - HUB_AT_FIRST) / PERIODS_PER_CYCLE)


def hub_at(cycle):
    return HUB_AT_FIRST + (cycle - FIRST_CYCLE) * PERIODS_PER_CYCLE


SOURCE_TAU0 = hub_at(250) - 64.0 - SOURCE_FIBER
# rd_time of the first output frame: hub time loaded from frame 0 of the
# source (LINK_DELAY 200), less OUT_DELAY (400)
OUTPUT_TIME = SOURCE_TAU0 + 200.0 - 400.0


def schedule(node, latency, first_k, end_cycle):
    """Start cycle of every frame from first_k.

    latency(k, free) gives the periods from the timestamp of frame k to its
    commit, with free the first cycle at which the link is idle. A frame is
    sent when its latency is reached, or right after the frame before it
    when that is later, as a link delay that shrinks would give.
    """
    starts = []
    k = first_k
    free = 0
    while True:
        wanted = cycle_at(node.tau(k) + latency(k, free) - COMMIT_PERIODS)
        start = max(wanted, free)
        if start > end_cycle:
            return starts
        starts.append((k, start))
        free = start + FRAME_WORDS
        k += 1


class Framer:
    """Frames through the model, with the key stream of each seed kept."""

    def __init__(self, model):
        self.model = model
        self.keys = {}
        self.checked = set()

    def frame(self, seed, timestamp, pairs):
        model = self.model
        if seed not in self.keys:
            self.keys[seed] = model.scramble(seed, [0] * 48)
        payload = [word ^ key for word, key in zip(model.pack_payload(pairs), self.keys[seed])]
        words = [(model.HEADER_MARKER << 16) | seed, timestamp & model.MASK32] + payload
        words.append(model.crc32_words(words))
        if seed not in self.checked:
            if words != model.build_frame(seed, timestamp, pairs):
                raise AssertionError(f"frame of seed {seed} differs from the model's")
            self.checked.add(seed)
        return words


def fresh_lock_envelope(model, ppm, latency, frames=40, phases=16):
    """Largest distance in pairs of the model's loop from the ideal position
    after a lock on the last frame committed, for a node ppm off whose frames
    commit latency periods after their timestamps, over 16 lock phases.

    The lock extrapolates from that frame's timestamp at one pair a period,
    so it starts ppm x (rd_time - T_last) off, and the loop then takes out
    the rest while its rate settles.
    """
    period = 64.0 * (1.0 - ppm * 1e-6)
    tau0 = 1000.3
    committed = {k: (round((tau0 + k * period) * 256), [(0, 0)] * 64) for k in range(200)}
    worst = 0.0
    for phase in range(0, 64, 64 // phases):
        first = int(tau0 + 100 * period) + phase
        last = max(k for k in committed if committed[k][0] / 256 + latency <= first + OUT_DELAY)
        side = model.ReadSide(committed, phase_shift=2, rate_shift=3)
        side.lock(first, last)
        for index in range(frames * 64):
            t = first + index
            # The first four samples after a lock are zero
            if index >= 4:
                error = side.p / 65536 - (t - tau0) * 64 / period
                error = (error + 32768) % 65536 - 32768
                worst = max(worst, abs(error))
            side.release(t)
    return worst


def scenario(name):
    """Node under test, its latency, the length of the run, register writes
    before CTRL, and the least latency at which it holds."""
    output_start = FIRST_CYCLE + 60
    writes = []
    if name == "late_lock":
        # Locks while its frames arrive 900 periods late, then the link
        # delay shrinks from the 48th output frame on, to 130 periods
        node = Node(2661, hub_at(250) - 900.0 + COMMIT_PERIODS, 31)
        shrink = output_start + 48 * OUTPUT_FRAME_CYCLES

        def latency(k, free):
            return 900.0 if free < shrink else 130.0
        end = int(shrink) + 9000
        notes = f"shrink from cycle {int(shrink)}"
        least = 130.0
    elif name == "late_spell":
        # Tracked for 150 frames, late for 1000, then on time again
        node = Node(-2515, hub_at(250) - 130.0 + COMMIT_PERIODS, 37)

        def latency(k, free):
            return 900.0 if 150 <= k < 1150 else 130.0
        end = cycle_at(node.tau(1150)) + 6000
        notes = "late from frame 150 to 1149"
        least = 130.0
    elif name == "lower_edge":
        # Frames commit 22 periods after the reader enters them, and every
        # header 0 of the output falls 32 periods into a node frame at first
        node = Node(-2094, OUTPUT_TIME - 32.0, 41)

        def latency(k, free):
            return 422.0
        end = 6000
        notes = "latency 422 periods, DROP_WAIT 1"
        writes = [(ADDRESS_DROP_WAIT, 1)]
        least = 422.0
    else:
        raise ValueError(f"no scenario {name}")
    return node, latency, end, notes, writes, least


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="checkout whose model builds the frames")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scenario", required=True)
    args = parser.parse_args()

    sys.path.insert(0, os.path.join(args.root, "model"))
    import rag_model as model

    framer = Framer(model)
    node, latency, end, notes, writes, least = scenario(args.scenario)
    source = Node(0, SOURCE_TAU0, 29, zero=True)

    def source_latency(k, free):
        return 64.0 + SOURCE_FIBER + COMMIT_PERIODS

    os.makedirs(args.out, exist_ok=True)
    for stream, (link, link_latency) in enumerate([(source, source_latency), (node, latency)]):
        records = []
        starts = schedule(link, link_latency, 0, end)
        for k, start in starts:
            seed = 1 + (11 * k + 5 * stream) % 0x7FFF
            words = framer.frame(seed, link.timestamp(k), link.pairs())
            records.append((LINK_WAIT, start))
            for position, word in enumerate(words):
                records.append((LINK_SOF if position == 0 else LINK_WORD, word))
        records.append((LINK_END, 0))
        with open(os.path.join(args.out, f"link{stream}.hex"), "w") as out:
            for kind, value in records:
                out.write(f"{kind:x}{value & 0xFFFFFFFF:08x}\n")
        if stream == 1:
            print(f"{args.scenario}: {len(starts)} frames of stream 1, {notes}, run to cycle {end}")
    for stream in (2, 3):
        with open(os.path.join(args.out, f"link{stream}.hex"), "w") as out:
            out.write(f"{LINK_END:x}00000000\n")

    with open(os.path.join(args.out, "writes.hex"), "w") as out:
        for address, value in writes:
            out.write(f"{address:08x}{value:08x}\n")

    # The least latency at which the node holds gives the largest lock error
    envelope = fresh_lock_envelope(model, node.ppm, least)
    bound = envelope + BOUND_MARGIN
    print(f"{args.scenario}: a fresh lock of the model at {node.ppm} ppm and latency {least:.0f} stays within "
          f"{envelope:.3f} pairs, bound {bound:.3f}")

    # Ideal read position of stream 1: pair 0 of frame 0 at tau0, 64 pairs a
    # frame period. Fixed point: tau0 in 1/65536 period, pairs a period in
    # 2^-32, the bound in 1/65536 pair.
    with open(os.path.join(args.out, "stream.hex"), "w") as out:
        out.write(f"{round(node.tau0 * 65536):016x}\n")
        out.write(f"{round(64.0 / node.period * 2 ** 32):016x}\n")
        out.write(f"{end:016x}\n")
        out.write(f"{round(bound * 65536):016x}\n")


if __name__ == "__main__":
    main()
