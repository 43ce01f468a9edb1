#!/usr/bin/env python3
"""Copy of the top's SDF with the delay cells of a scan input crossing set to zero delay."""

import argparse
import re
import sys

DRIVER_PINS = ("X", "Y", "Q")
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_netlist(path):
    """Instances as name -> (cell, pins), and each net's driver as net -> instance."""
    text = open(path).read()
    instances = {}
    drivers = {}
    for cell, name, body in CELL.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name] = (cell, pins)
        for pin in DRIVER_PINS:
            if pin in pins:
                drivers[pins[pin]] = name
    return text, instances, drivers


def crossing(text, instances, drivers, chain):
    """Buffers and delay cells from scan_in[chain] to its partition pin, from the pin backwards."""
    group, bit = divmod(chain, 4)
    match = re.search(r"rag_node u_node%d \((.*?)\);" % group, text, re.S)
    if not match:
        sys.exit("no partition u_node%d in the netlist" % group)
    nets = re.search(r"\.scan_in\(\{([^}]*)\}", match.group(1))
    if not nets:
        sys.exit("no scan_in bus on u_node%d" % group)
    net = [name.strip() for name in nets.group(1).split(",")][3 - bit]
    path = []
    while net in drivers:
        name = drivers[net]
        cell, pins = instances[name]
        if "A" not in pins or not re.match(r"sg13g2_(buf|dlygate)", cell):
            sys.exit("%s (%s) on the crossing of chain %d is no buffer or delay cell" % (name, cell, chain))
        path.append((name, cell))
        net = pins["A"]
    if net != "scan_in[%d]" % chain:
        sys.exit("the crossing of chain %d starts at %s, not at its port" % (chain, net))
    return "u_node%d/scan_in[%d]" % (group, bit), path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("sdf")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--all", action="store_true", help="every delay cell of the crossing, not only the largest")
    args = parser.parse_args()

    text, instances, drivers = read_netlist(args.netlist)
    pin, path = crossing(text, instances, drivers, args.chain)
    delay_cells = [name for name, cell in path if cell.startswith("sg13g2_dlygate")]
    if not delay_cells:
        sys.exit("no delay cell on the crossing of chain %d" % args.chain)

    # The delay cell with the largest delay on the crossing
    sdf = open(args.sdf).read()
    delays = {}
    for name in delay_cells:
        escaped = re.escape(name.replace(".", "\\."))
        found = re.search(r"\(INSTANCE %s\)\s*\(DELAY\s*\(ABSOLUTE\s*\(IOPATH A X \(([-\d.]+)::[-\d.]+\) \(([-\d.]+)"
                          % escaped, sdf)
        if not found:
            sys.exit("no IOPATH of %s in %s" % (name, args.sdf))
        delays[name] = max(float(found.group(1)), float(found.group(2)))
    chosen = delay_cells if args.all else [max(delay_cells, key=lambda name: delays[name])]

    for name in chosen:
        escaped = re.escape(name.replace(".", "\\."))
        sdf, count = re.subn(r"(\(INSTANCE %s\)\s*\(DELAY\s*\(ABSOLUTE\s*\(IOPATH A X )\([^)]*\) \([^)]*\)" % escaped,
                             r"\1(0.0000::0.0000) (0.0000::0.0000)", sdf)
        if count != 1:
            sys.exit("%d IOPATH entries of %s edited, 1 expected" % (count, name))
    open(args.out, "w").write(sdf)
    cells = " ".join("%s(%.3f)" % (name, delays[name]) if name in delays else name for name, _ in reversed(path))
    print("crossing of chain %d: scan_in[%d] %s %s" % (args.chain, args.chain, cells, pin))
    for name in chosen:
        print("zeroed: %s, %s, %.3f ns" % (name, instances[name][0], delays[name]))


if __name__ == "__main__":
    main()
