#!/usr/bin/env python3
"""Link words and event table of the backward hub time load runs."""

import argparse
import math
import os
import random
import sys

CORE_PERIOD_NS = 8.5106
PERIODS_PER_CYCLE = CORE_PERIOD_NS / 10.0

# Link records: kind in bits 35:32
LINK_WORD, LINK_SOF, LINK_WAIT, LINK_END = 0x1, 0x3, 0x8, 0xF

# Nodes. Stream 0 is the time source, and its fiber puts hub time at its
# timestamps plus LINK_DELAY (200) when it loads, so that a load finds hub
# time where it already is. The others arrive early enough to hold at
# OUT_DELAY 400. Every node's frames arrive within a few cycles of each other,
# so that the four restarts of a move fall into one drop wait. Drops spread
# over several waits would put the output more than 64 periods behind hub
# time, and its resynchronization would mix with the one of the load.
PPM = [-80, 30, 100, -100]
FIBER = [86, 30, 150, 210]
FIRST_CYCLE = 300
HUB_AT_FIRST = 200000.0

# Events
EVENT_SPACING = 5000
FIRST_CHANGE = 3000
TAIL_CYCLES = 3000


class Node:
    def __init__(self, index):
        self.index = index
        self.period = 64.0 * (1.0 - PPM[index] * 1e-6)
        self.tau0 = HUB_AT_FIRST - 64.0 - FIBER[index] + 0.37 * (index + 1)
        self.rng = random.Random(4049 + index)

    def tau(self, k):
        return self.tau0 + k * self.period

    def arrival(self, k):
        ready = self.tau(k) + self.period + FIBER[self.index]
        return FIRST_CYCLE + math.ceil((ready - HUB_AT_FIRST) / PERIODS_PER_CYCLE)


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="checkout whose model builds the frames")
    parser.add_argument("--out", required=True)
    parser.add_argument("--loads", default="1205,2000,60000", help="periods of each backward move, in order")
    parser.add_argument("--patience", type=int, default=80000,
                        help="cycles of link words sent after the last load")
    args = parser.parse_args()

    sys.path.insert(0, os.path.join(args.root, "model"))
    import rag_model as model

    loads = [int(value) for value in args.loads.split(",")]
    changes = [FIRST_CHANGE + EVENT_SPACING * i for i in range(len(loads))]
    end_links = changes[-1] + args.patience + TAIL_CYCLES

    framer = Framer(model)
    nodes = [Node(s) for s in range(4)]
    os.makedirs(args.out, exist_ok=True)
    events = []
    for node in nodes:
        records = []
        k = 0
        cursor = 0
        restarts = []
        while node.arrival(k) <= end_links:
            # Backward moves: every frame that arrives after a move carries
            # timestamps lowered by the moves so far
            offset = sum(d for d, change in zip(loads, changes) if node.arrival(k) >= change)
            timestamp = round(node.tau(k) * 256) - offset * 256
            pairs = [(node.rng.randint(-2048, 2047), node.rng.randint(-2048, 2047)) for _ in range(64)]
            seed = 1 + (7 * k + 3 * node.index) % 0x7FFF
            words = framer.frame(seed, timestamp, pairs)
            start = node.arrival(k)
            if start < cursor:
                raise ValueError(f"stream {node.index}: frame {k} overlaps the one before")
            records.append((LINK_WAIT, start))
            for position, word in enumerate(words):
                records.append((LINK_SOF if position == 0 else LINK_WORD, word))
            cursor = start + len(words)
            # The second frame of a new time base ends at the restart
            for change in changes:
                if node.arrival(k - 1) >= change > node.arrival(k - 2):
                    restarts.append(start + len(words))
            k += 1
        records.append((LINK_END, 0))
        with open(os.path.join(args.out, f"link{node.index}.hex"), "w") as out:
            for kind, value in records:
                out.write(f"{kind:x}{value & 0xFFFFFFFF:08x}\n")
        node.restarts = restarts

    # TIME_CMD follows the restart of stream 0 and must reach the core before
    # frame 0 of the new time base commits, 75 cycles on. Once that frame is
    # in, the loop locks on the old hub time. After a move of 60,000 periods
    # its position then lies more than half the 16-bit pair range ahead, which
    # the overflow rule takes as behind, so the next frames overflow and the
    # load waits for another new time base.
    with open(os.path.join(args.out, "events.hex"), "w") as out:
        out.write(f"{len(loads):08x} {end_links:08x}\n")
        for index, (periods, change) in enumerate(zip(loads, changes)):
            command = nodes[0].restarts[index] + 2
            window_end = changes[index + 1] - 100 if index + 1 < len(loads) else end_links
            out.write(f"{periods:08x} {change:08x} {command:08x} {window_end:08x}\n")
            events.append((periods, change, command, window_end))
    for periods, change, command, window_end in events:
        print(f"load back {periods}: time base moves at cycle {change}, TIME_CMD at {command}, "
              f"window to {window_end}")


if __name__ == "__main__":
    main()
