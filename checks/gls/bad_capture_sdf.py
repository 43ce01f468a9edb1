#!/usr/bin/env python3
"""Copy of the top's flat SDF with the delay cells of one link input path set to zero delay."""

import argparse
import re
import sys

from bad_sdf import read_netlist

PORT = re.compile(r"^(\w+)\[(\d+)\]$")


def trace_back(instances, drivers, net, start):
    """Buffers and delay cells that drive net, back to the net start, nearest first."""
    path = []
    while net != start:
        name = drivers.get(net)
        if name is None:
            sys.exit("the path stops at net %s before %s" % (net, start))
        cell, pins = instances[name]
        if "A" not in pins or not re.match(r"sg13g2_(buf|dlygate)", cell):
            sys.exit("%s (%s) on the path is no buffer or delay cell" % (name, cell))
        path.append((name, cell))
        net = pins["A"]
    return path


def partition_pin_net(text, group, port):
    """Top net on bit port[bit] of partition u_node<group>."""
    name, bit = PORT.match(port).groups()
    match = re.search(r"rag_node u_node%d \((.*?)\);" % group, text, re.S)
    if not match:
        sys.exit("no partition u_node%d in the top netlist" % group)
    bus = re.search(r"\.%s\(\{([^}]*)\}" % name, match.group(1))
    if not bus:
        sys.exit("no %s bus on u_node%d" % (name, group))
    nets = [net.strip() for net in bus.group(1).split(",")]
    return nets[len(nets) - 1 - int(bit)]


def iopath(sdf, name):
    escaped = re.escape(name.replace(".", "\\."))
    found = re.search(r"\(INSTANCE %s\)\s*\(DELAY\s*\(ABSOLUTE\s*\(IOPATH A X \(([-\d.]+)::[-\d.]+\) \(([-\d.]+)"
                      % escaped, sdf)
    if not found:
        sys.exit("no IOPATH of %s" % name)
    return max(float(found.group(1)), float(found.group(2)))


def zero(sdf, name):
    escaped = re.escape(name.replace(".", "\\."))
    sdf, count = re.subn(r"(\(INSTANCE %s\)\s*\(DELAY\s*\(ABSOLUTE\s*\(IOPATH A X )\([^)]*\) \([^)]*\)" % escaped,
                         r"\1(0.0000::0.0000) (0.0000::0.0000)", sdf)
    if count != 1:
        sys.exit("%d IOPATH entries of %s edited, 1 expected" % (count, name))
    return sdf


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top_netlist")
    parser.add_argument("node_netlist")
    parser.add_argument("sdf", help="SDF of the top with its partitions")
    parser.add_argument("out_sdf")
    parser.add_argument("--port", required=True, help="top input port, such as node1_data[27]")
    parser.add_argument("--flop", required=True, help="partition flop at the end of the path, such as "
                        "u_node1/link_data[27]$_DFF_PN0_")
    parser.add_argument("--cells", choices=("delay", "largest", "all"), default="delay",
                        help="the delay cells of the path, the largest of them, or every cell on it")
    args = parser.parse_args()

    partition, flop = args.flop.split("/", 1)
    group = int(re.match(r"u_node(\d)$", partition).group(1))
    node_port = re.match(r"node\d_(\w+\[\d+\]|\w+)$", args.port)
    if not node_port:
        sys.exit("%s is no link input" % args.port)
    node_port = "node_" + node_port.group(1)

    # Partition: from the flop's D back to its port
    _, node_instances, node_drivers = read_netlist(args.node_netlist)
    if flop not in node_instances:
        sys.exit("no flop %s in %s" % (flop, args.node_netlist))
    node_path = trace_back(node_instances, node_drivers, node_instances[flop][1]["D"], node_port)

    # Top: from the partition pin back to the port
    top_text, top_instances, top_drivers = read_netlist(args.top_netlist)
    pin_net = partition_pin_net(top_text, group, node_port) if "[" in node_port else None
    if pin_net is None:
        match = re.search(r"rag_node u_node%d \((.*?)\);" % group, top_text, re.S)
        pin_net = re.search(r"\.%s\(([^()]*)\)" % node_port, match.group(1)).group(1).strip()
    top_path = trace_back(top_instances, top_drivers, pin_net, args.port)

    sdf = open(args.sdf).read()
    cells = [(name, cell, "top", iopath(sdf, name)) for name, cell in reversed(top_path)]
    cells += [(name, cell, "node", iopath(sdf, partition + "/" + name)) for name, cell in reversed(node_path)]
    print("path: %s %s %s/%s/D" % (args.port, " ".join("%s%s(%.3f)" % ("" if level == "top" else partition + "/",
                                                                     name, delay)
                                                     for name, _, level, delay in cells), partition, flop))

    delay_cells = [entry for entry in cells if entry[1].startswith("sg13g2_dlygate")]
    if args.cells == "all":
        chosen = cells
    elif not delay_cells:
        sys.exit("no delay cell on the path")
    elif args.cells == "largest":
        chosen = [max(delay_cells, key=lambda entry: entry[3])]
    else:
        chosen = delay_cells

    for name, cell, level, delay in chosen:
        full_name = name if level == "top" else partition + "/" + name
        sdf = zero(sdf, full_name)
        print("zeroed: %s, %s, %.3f ns" % (full_name, cell, delay))
    open(args.out_sdf, "w").write(sdf)

if __name__ == "__main__":
    main()
