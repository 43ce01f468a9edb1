#!/usr/bin/env python3
"""Hold margin of the watched flops in the top's capture run, from the harness's watch lines and the SDF."""

import argparse
import re
import sys

WATCH = re.compile(r"^watch (\S+): clock ([-\d.]+) ns, data (?:([-\d.]+) ns (rise|fall)|unchanged)$")
INSTANCE = re.compile(r"^\s*\(INSTANCE\s*(.*?)\)\s*$")
HOLD = re.compile(r"^\s*\(HOLD \((posedge|negedge) D\) \(posedge CLK\) \(([-\d.]+)::([-\d.]+)\)\)")
TOP_SCOPE = "gls_top.dut"


def read_watches(log):
    watches = []
    for line in open(log):
        match = WATCH.match(line.strip())
        if match:
            name, clock, data, edge = match.groups()
            watches.append((name, float(clock), None if data is None else float(data), edge))
    return watches


def split_scope(name, scopes):
    """The SDF whose scope holds the instance, and the instance's name inside it."""
    best = None
    for scope, sdf in scopes:
        if scope == TOP_SCOPE:
            prefix = ""
        elif scope.startswith(TOP_SCOPE + "."):
            prefix = scope[len(TOP_SCOPE) + 1:].replace(".", "/") + "/"
        else:
            continue
        if name.startswith(prefix) and (best is None or len(prefix) > len(best[0])):
            best = (prefix, sdf)
    if best is None:
        return None, None
    return best[1], name[len(best[0]):]


def hold_limits(sdf, wanted):
    """(instance, edge) -> hold limit in ns of D against the rising clock, for the instances wanted."""
    limits = {}
    instance = None
    with open(sdf) as text:
        for line in text:
            match = INSTANCE.match(line)
            if match:
                instance = match.group(1).replace("\\", "")
                continue
            if instance in wanted:
                match = HOLD.match(line)
                if match:
                    limits[(instance, match.group(1))] = max(float(match.group(2)), float(match.group(3)))
    return limits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("scopes", nargs="+", help="SCOPE=SDF pairs of the run")
    args = parser.parse_args()

    scopes = [tuple(pair.split("=", 1)) for pair in args.scopes]
    watches = read_watches(args.log)
    if not watches:
        sys.exit("no watch lines in %s" % args.log)

    # Instances by SDF file
    wanted = {}
    for name, _, _, _ in watches:
        sdf, instance = split_scope(name, scopes)
        if sdf is None:
            sys.exit("no SDF scope holds %s" % name)
        wanted.setdefault(sdf, set()).add(instance)
    limits = {sdf: hold_limits(sdf, instances) for sdf, instances in wanted.items()}

    problems = 0
    rows = []
    for name, clock, data, edge in watches:
        if clock < 0.0 or data is None:
            print("%s: %s" % (name, "no clock edge" if clock < 0.0 else "data unchanged"))
            problems += 1
            continue
        sdf, instance = split_scope(name, scopes)
        edge_name = "posedge" if edge == "rise" else "negedge"
        limit = limits[sdf].get((instance, edge_name))
        if limit is None:
            print("%s: no HOLD %s D entry in %s" % (name, edge_name, sdf))
            problems += 1
            continue
        rows.append((data - clock - limit, name, clock, data, edge, limit))

    rows.sort()
    for margin, name, clock, data, edge, limit in rows:
        print("margin %s: clock %.4f ns, data %.4f ns (%s), hold limit %.4f ns, margin %.4f ns"
              % (name, clock, data, edge, limit, margin))
    if problems:
        sys.exit("%d watched flops without a margin" % problems)


if __name__ == "__main__":
    main()
