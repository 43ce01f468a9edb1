#!/usr/bin/env python3
"""Copies of SDF files without the timing checks of the listed instances.

The kit's cell models give their checks zero limits when the SDF has none, so an instance left out here
gets zero-width windows and never reports a violation. Prints the SCOPE=FILE pairs of the copies.
"""

import argparse
import os
import sys


def read_list(path):
    stages = []
    for line in open(path):
        if line.strip() and not line.startswith("#"):
            stages.append(line.split()[0])
    return stages


def copy_without_checks(source, target, names):
    """Writes the copy and returns the instances whose TIMINGCHECK was dropped."""
    dropped = set()
    instance = None
    depth = 0
    skipping = 0
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE"):
                instance = stripped[len("(INSTANCE"):].rstrip(")").strip().replace("\\", "")
            if skipping:
                skipping += line.count("(") - line.count(")")
                continue
            if stripped.startswith("(TIMINGCHECK") and instance in names:
                dropped.add(instance)
                skipping = line.count("(") - line.count(")")
                continue
            depth += line.count("(") - line.count(")")
            out.write(line)
    if depth != 0 or skipping != 0:
        sys.exit("drop_checks: unbalanced parentheses in %s" % source)
    return dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stages", help="instance list of checks/gls/sync_stages.py")
    parser.add_argument("out", help="folder of the copies")
    parser.add_argument("pairs", nargs="+", metavar="SCOPE=SDF")
    parser.add_argument("--root", required=True, help="scope of the design instance, such as gls_top_func.dut")
    arguments = parser.parse_args()

    stages = read_list(arguments.stages)
    if not stages:
        sys.exit("drop_checks: no instances in %s" % arguments.stages)
    os.makedirs(arguments.out, exist_ok=True)
    done = {}
    pairs = []
    for pair in arguments.pairs:
        scope, _, sdf = pair.partition("=")
        if not sdf or not (scope == arguments.root or scope.startswith(arguments.root + ".")):
            sys.exit("drop_checks: %s is not SCOPE=SDF under %s" % (pair, arguments.root))
        prefix = scope[len(arguments.root) + 1:].replace(".", "/")
        prefix = prefix + "/" if prefix else ""
        names = {stage[len(prefix):] for stage in stages if stage.startswith(prefix)}
        target = os.path.join(arguments.out, (prefix.replace("/", "_") or "top_") + os.path.basename(sdf))
        for name in copy_without_checks(sdf, target, names):
            done[prefix + name] = target
        pairs.append("%s=%s" % (scope, target))

    missing = [stage for stage in stages if stage not in done]
    for stage in missing:
        print("drop_checks: no timing checks of %s in the SDF files" % stage, file=sys.stderr)
    if missing:
        sys.exit(1)
    print("drop_checks: timing checks of %d instances dropped" % len(done), file=sys.stderr)
    print(" ".join(pairs))


if __name__ == "__main__":
    main()
