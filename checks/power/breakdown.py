#!/usr/bin/env python3
"""Sum a breakdown table of checks/power/breakdown.tcl by group and by unit, in mW."""

import sys
from collections import defaultdict

GROUPS = [
    ("clock_trunk", "Clock trunks"),
    ("clock_tree", "Tree buffers and muxes"),
    ("clock_gate", "Clock gates"),
    ("register_clock", "Register clock pins"),
    ("register_rest", "Registers, rest"),
    ("logic", "Combinational logic"),
    ("port", "Port buffers"),
    ("sram", "SRAM macros"),
    ("partition", "Partitions"),
]


def read(path):
    rows = []
    with open(path) as table:
        header = None
        for line in table:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            row = dict(zip(header, fields))
            for key in ("internal_w", "switching_w", "leakage_w", "total_w", "clock_pin_w"):
                row[key] = float(row[key])
            rows.append(row)
    if not rows:
        sys.exit(f"BREAKDOWN FAIL: no rows in {path}")
    return rows


def split(row):
    """Group and mW of each part of one instance."""
    total = 1000.0 * row["total_w"]
    if row["group"] != "register":
        return [(row["group"], total)]
    clock = 1000.0 * row["clock_pin_w"]
    return [("register_clock", clock), ("register_rest", total - clock)]


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: breakdown.py TABLE [PARTITION_MW]")
    rows = read(sys.argv[1])
    partition_mw = float(sys.argv[2]) if len(sys.argv) > 2 else None
    by_group = defaultdict(float)
    by_unit = defaultdict(lambda: defaultdict(float))
    count = defaultdict(int)
    for row in rows:
        for group, mw in split(row):
            if group == "partition" and partition_mw is not None:
                mw = partition_mw
            by_group[group] += mw
            by_unit[row["unit"]][group] += mw
        count[row["unit"]] += 1
    total = sum(by_group.values())
    print(f"Total {total:.3f} mW")
    print()
    print("Group                       mW       %")
    for key, label in GROUPS:
        if key in by_group:
            print(f"{label:24s} {by_group[key]:8.3f} {100 * by_group[key] / total:6.1f}")
    print()
    print("Unit              cells       mW   clock  reg.clk reg.rest   logic    sram")
    for unit, groups in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        clock = groups["clock_trunk"] + groups["clock_tree"] + groups["clock_gate"]
        print(f"{unit:16s} {count[unit]:6d} {sum(groups.values()):8.3f} {clock:7.3f} "
              f"{groups['register_clock']:8.3f} {groups['register_rest']:8.3f} {groups['logic'] + groups['port']:7.3f} "
              f"{groups['sram'] + groups['partition']:7.3f}")


if __name__ == "__main__":
    main()
