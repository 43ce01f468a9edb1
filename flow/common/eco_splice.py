"""Splices the wiring of the rerouted nets from the scratch session's DEF into the patched DEF."""

import argparse
import re
import sys


def net_entries(lines):
    """Index of each net's entry in the NETS section, as (first line, last line) by plain name."""
    entries = {}
    inside = False
    start = None
    for index, line in enumerate(lines):
        if re.match(r"^NETS \d+ ;", line):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        if start is None and line.lstrip().startswith("- "):
            start = index
        if start is not None and line.rstrip().endswith(";"):
            name = lines[start].split()[1].replace("\\", "")
            entries[name] = (start, index)
            start = None
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("nets")
    parser.add_argument("output")
    args = parser.parse_args()

    patched = open(args.patched).read().split("\n")
    routed = open(args.routed).read().split("\n")
    names = [line.strip().replace("\\", "") for line in open(args.nets) if line.strip()]
    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)

    replacements = {}
    for name in names:
        if name not in patched_entries or name not in routed_entries:
            print(f"ECO splice: net {name} is missing from the {'patched' if name not in patched_entries else 'routed'} DEF")
            return 1
        first, last = routed_entries[name]
        entry = routed[first:last + 1]
        if not any("ROUTED" in line for line in entry):
            print(f"ECO splice: net {name} has no wiring in the routed DEF")
        replacements[patched_entries[name][0]] = (patched_entries[name][1], entry)

    output = []
    index = 0
    while index < len(patched):
        if index in replacements:
            last, entry = replacements[index]
            output.extend(entry)
            index = last + 1
        else:
            output.append(patched[index])
            index += 1
    with open(args.output, "w") as stream:
        stream.write("\n".join(output))
    print(f"ECO splice: {len(replacements)} nets take their wiring from the scratch session")
    return 0


if __name__ == "__main__":
    sys.exit(main())
