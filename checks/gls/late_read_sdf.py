#!/usr/bin/env python3
"""Copy of a partition SDF in which one bank's read data arrives later by a given delay."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf")
    parser.add_argument("out")
    parser.add_argument("--instance", default="u_bank1.u_macro", help="macro instance, as in the netlist")
    parser.add_argument("--add-ns", type=float, required=True, help="delay added to every clock to B_DOUT arc")
    parser.add_argument("--arcs", type=int, default=64, help="arcs expected (32 from B_CLK and 32 from B_BIST_CLK)")
    args = parser.parse_args()

    # The SDF escapes the dot of the flattened instance name
    instance_line = "  (INSTANCE %s)" % args.instance.replace(".", "\\.")
    arc = re.compile(r"^(\s+\(IOPATH B_(?:BIST_)?CLK B_DOUT\[\d+\] )(.*)\)$")
    value = re.compile(r"\(([-0-9.]+)::([-0-9.]+)\)")

    def later(match):
        rise = float(match.group(1)) + args.add_ns
        fall = float(match.group(2)) + args.add_ns
        return "(%.4f::%.4f)" % (rise, fall)

    inside = False
    changed = 0
    first = None
    with open(args.sdf) as source, open(args.out, "w") as target:
        for line in source:
            if line.startswith("  (INSTANCE"):
                inside = line.rstrip("\n") == instance_line
            match = arc.match(line.rstrip("\n")) if inside else None
            if match:
                line = match.group(1) + value.sub(later, match.group(2)) + ")\n"
                changed += 1
                if first is None:
                    first = line.strip()
            target.write(line)

    if changed != args.arcs:
        sys.exit("%d read data arcs of %s changed, %d expected" % (changed, args.instance, args.arcs))
    print("%s: %d read data arcs %.3f ns later, first %s" % (args.instance, changed, args.add_ns, first))


if __name__ == "__main__":
    main()
