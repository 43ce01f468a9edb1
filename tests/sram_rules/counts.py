#!/usr/bin/env python3
"""The SRAM monitor's counts by macro and run, from the run logs of a bench folder.

    counts.py BENCH_DIR

BENCH_DIR holds sign-off's run logs (run.NAME.log). Each log must end its monitor report with one line for
each of the nine macros. Prints a table of same-edge reads by macro and run, the scan mode edges, and the
macros whose same-edge count is zero in every run. Exits 1 on a log without the report, a line it cannot
read, a run without a verdict, or a rule violation.
"""

import pathlib
import re
import sys

LINE = re.compile(r"^SRAM (\S+): (\d+) reads, (\d+) same-edge reads of the written address "
                  r"\((corrupted|not corrupted)\), (\d+) test accesses, (\d+) scan mode edges, (\d+) rule violations$")
MACROS = 9


def short(name):
    """rag_tb.dut.u_node0.u_bank0.u_macro -> u_node0.u_bank0"""
    name = re.sub(r"^rag_tb\.dut\.", "", name)
    return re.sub(r"\.u_macro$", "", name)


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: counts.py BENCH_DIR")
    folder = pathlib.Path(sys.argv[1])
    logs = sorted(p for p in folder.glob("run.*.log"))
    if not logs:
        raise SystemExit(f"SRAM counts FAIL: no run logs in {folder}")
    table = {}
    scan = {}
    runs = []
    failed = False
    for log in logs:
        run = log.name[len("run."):-len(".log")]
        text = log.read_text(errors="replace").splitlines()
        found = {}
        for line in text:
            if not line.startswith("SRAM "):
                continue
            match = LINE.match(line)
            if not match:
                if ": same-edge read of row " in line or " test accesses before the core reset" in line:
                    continue
                print(f"{run}: unreadable line: {line}")
                failed = True
                continue
            name = short(match.group(1))
            found[name] = match
        if len(found) != MACROS:
            print(f"{run}: {len(found)} macro lines, {MACROS} expected")
            failed = True
        if not any(line.startswith("BENCH PASS") for line in text) or any(line.startswith("BENCH FAIL") for line in text):
            print(f"{run}: no BENCH PASS")
            failed = True
        runs.append(run)
        for name, match in found.items():
            if int(match.group(7)) != 0:
                print(f"{run}: {name} broke a rule at {match.group(7)} edges")
                failed = True
            table.setdefault(name, {})[run] = int(match.group(3))
            scan.setdefault(name, {})[run] = int(match.group(6))
    names = sorted(table)
    width = max(len(n) for n in names)
    header = ["macro".ljust(width)] + [r.replace("test=", "") for r in runs]
    widths = [width] + [max(len(h), 5) for h in header[1:]]
    rule = " ".join("=" * w for w in widths)
    print("Same-edge reads of the written row, by macro and run")
    print()
    print(rule)
    print(" ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    print(rule)
    for name in names:
        cells = [name.ljust(width)] + [str(table[name].get(r, "-")).ljust(w) for r, w in zip(runs, widths[1:])]
        print(" ".join(cells).rstrip())
    print(rule)
    print()
    scan_runs = [r for r in runs if any(scan[n].get(r, 0) for n in names)]
    for run in scan_runs:
        edges = sorted({scan[n].get(run, 0) for n in names})
        print(f"scan mode edges in {run.replace('test=', '')}: {', '.join(map(str, edges))} at each macro")
    zero = [n for n in names if all(table[n].get(r, 0) == 0 for r in runs)]
    print("macros with no same-edge read in any run: " + (", ".join(zero) if zero else "none"))
    if failed:
        raise SystemExit("SRAM counts FAIL")


if __name__ == "__main__":
    main()
