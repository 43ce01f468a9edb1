#!/usr/bin/env python3
"""Compare two sample logs of the same bench, signal by signal, in time order."""

import sys


def read(path):
    """Lines 'SAMPLE time name value' give each change; the first sample of a name gives its start."""
    changes = {}
    with open(path) as log:
        for line in log:
            if not line.startswith("SAMPLE "):
                continue
            words = line.split()
            if len(words) != 4:
                raise SystemExit(f"{path}: unreadable sample line: {line.strip()}")
            changes.setdefault(words[2], []).append((int(words[1]), words[3]))
    if not changes:
        raise SystemExit(f"{path}: no samples")
    return changes


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: compare_samples.py MUTANT.log REFERENCE.log")
    mutant = read(sys.argv[1])
    reference = read(sys.argv[2])
    if set(mutant) != set(reference):
        raise SystemExit("the two logs do not sample the same signals")
    differing = []
    for name in sorted(mutant):
        if mutant[name] == reference[name]:
            continue
        first = next((index for index, (a, b) in enumerate(zip(mutant[name], reference[name])) if a != b),
                     min(len(mutant[name]), len(reference[name])))
        at = (mutant[name] + [(None, None)])[first]
        against = (reference[name] + [(None, None)])[first]
        differing.append((min(t for t in (at[0], against[0]) if t is not None), name, at[1], against[1]))
    for time, name, value, expected in sorted(differing):
        print(f"differs {name} from {time} ps ({value} against {expected})")
    print(f"{len(mutant)} signals sampled, {len(differing)} differ")


if __name__ == "__main__":
    main()
