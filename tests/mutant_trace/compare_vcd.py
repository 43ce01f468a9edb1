#!/usr/bin/env python3
"""Compare two value change dumps of the same build, signal by signal, in time order."""

import sys


def header(stream):
    names = {}
    scope = []
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            code = words[3]
            name = ".".join(scope + [words[4]])
            if len(words) > 6 and words[5].startswith("["):
                name += words[5]
            names.setdefault(code, []).append(name)
        elif words[0] == "$enddefinitions":
            return names
    raise SystemExit("no $enddefinitions: not a value change dump")


def changes(stream):
    """Yield (time, [(code, value)]) blocks."""
    time = 0
    block = []
    for line in stream:
        if not line or line[0] == "$":
            continue
        first = line[0]
        if first == "#":
            if block:
                yield time, block
                block = []
            time = int(line[1:])
        elif first in "01xzXZ":
            block.append((line[1:].strip(), first))
        elif first in "bBrR":
            value, code = line[1:].split()
            block.append((code, value))
    if block:
        yield time, block


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit("usage: compare_vcd.py MUTANT.vcd REFERENCE.vcd [SIGNAL_LIST]")
    with open(sys.argv[1]) as mutant_file, open(sys.argv[2]) as reference_file:
        names = header(mutant_file)
        if header(reference_file) != names:
            raise SystemExit("the two dumps do not hold the same signals")
        values = [{}, {}]
        streams = [changes(mutant_file), changes(reference_file)]
        pending = [next(streams[0], None), next(streams[1], None)]
        first = {}
        count = {}
        last_time = 0
        # Compared up to the end of the shorter dump
        while pending[0] is not None and pending[1] is not None:
            times = [block[0] for block in pending if block is not None]
            now = min(times)
            touched = set()
            for side in (0, 1):
                if pending[side] is not None and pending[side][0] == now:
                    for code, value in pending[side][1]:
                        values[side][code] = value
                        touched.add(code)
                    pending[side] = next(streams[side], None)
            for code in touched:
                if values[0].get(code) != values[1].get(code):
                    first.setdefault(code, (now, values[0].get(code), values[1].get(code)))
                    count[code] = count.get(code, 0) + 1
            last_time = now
    if len(sys.argv) == 4:
        with open(sys.argv[3], "w") as listing:
            for code in sorted(names, key=lambda code: names[code][0]):
                listing.write("\n".join(names[code]) + "\n")
    print(f"compared {len(names)} signals up to time {last_time}")
    for side, label in ((0, "mutant"), (1, "reference")):
        if pending[side] is not None:
            print(f"the {label} dump goes on beyond time {last_time}")
    rows = sorted(first.items(), key=lambda item: (item[1][0], names[item[0]][0]))
    for code, (time, mutant_value, reference_value) in rows:
        for name in names[code]:
            print(f"differs {name} from {time} ({count[code]} changes differ; "
                  f"first {mutant_value} against {reference_value})")
    print(f"{len(rows)} signals differ")


if __name__ == "__main__":
    main()
