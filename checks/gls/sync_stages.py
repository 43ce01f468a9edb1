#!/usr/bin/env python3
"""First stages of the synchronizers named in the crossing lists, found in the routed netlists."""

import argparse
import re
import sys
import tomllib

# Pins of the kit's cells that the search passes or stops at
PASS_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d|dlygate)_\d+$")
BYPASS_MUX = re.compile(r"sg13g2_mux2_\d+$")
FLOP = re.compile(r"sg13g2_s?dfrbpq?_\d+$")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|[(){}.,;=\[\]:]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.instances = {}
        self.loads = {}
        self.drivers = {}


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    """Modules of a structural netlist: instances with their pin nets, and each net's loads and driver."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    module = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(net_name(tokens[position + 1]))
            modules[module.name] = module
            position += 2
            while tokens[position] != ";":
                if tokens[position] not in "(),":
                    module.ports.append(net_name(tokens[position]))
                position += 1
        elif token == "endmodule":
            module = None
        elif token in ("input", "output", "inout", "wire"):
            while tokens[position] != ";":
                position += 1
        elif token == "assign":
            target = net_name(tokens[position + 1])
            source = net_name(tokens[position + 3])
            module.instances["assign " + target] = ("assign", {"A": source, "X": target})
            module.loads.setdefault(source, []).append(("assign " + target, "A"))
            module.drivers[target] = ("assign " + target, "X")
            position += 4
        elif module is not None and tokens[position + 2] == "(":
            cell = token
            name = net_name(tokens[position + 1])
            pins = {}
            position += 3
            depth = 1
            while depth:
                if tokens[position] == "." and depth == 1:
                    pin = tokens[position + 1]
                    position += 3
                    nets = []
                    while tokens[position] != ")":
                        if tokens[position] not in "{},":
                            nets.append(net_name(tokens[position]))
                        position += 1
                    pins[pin] = nets[0] if len(nets) == 1 else nets
                elif tokens[position] == "(":
                    depth += 1
                elif tokens[position] == ")":
                    depth -= 1
                position += 1
            module.instances[name] = (cell, pins)
            for pin, net in pins.items():
                for bit, single in enumerate(net if isinstance(net, list) else [net]):
                    key = (pin, bit) if isinstance(net, list) else pin
                    if pin in OUTPUT_PINS:
                        module.drivers[single] = (name, key)
                    else:
                        module.loads.setdefault(single, []).append((name, key))
            continue
        position += 1
    return modules


def trace(modules, module_name, start_nets, prefix=""):
    """Flop pins reached from the start nets through buffers, inverters, delay cells, the scan bypass
    muxes' functional input and partition ports, as (path, module, instance, pin)."""
    module = modules[module_name]
    found = []
    seen = set()
    pending = list(start_nets)
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in module.loads.get(net, []):
            cell, pins = module.instances[name]
            if cell == "assign" or PASS_CELLS.match(cell):
                output = pins.get("X", pins.get("Y"))
                if output is not None:
                    pending.append(output)
            elif BYPASS_MUX.match(cell) and pin == "A0":
                pending.append(pins["X"])
            elif FLOP.match(cell):
                found.append((prefix + name, module_name, name, pin))
            elif cell in modules and isinstance(pin, str):
                found.extend(trace(modules, cell, [pin], prefix + name + "/"))
    return found


def first_stage(module, name, pin):
    """A synchronizer's first stage: data crossings enter at D, resets at the asynchronous reset of a
    flop whose D is a constant."""
    cell, pins = module.instances[name]
    if pin == "D":
        return True
    if pin == "RESET_B":
        driver = module.drivers.get(pins.get("D"))
        return driver is not None and TIE.match(module.instances[driver[0]][0]) is not None
    return False


def register_nets(module, register):
    """Q nets of the flops of a register named in a crossing list (u_cdc.config_request and the like)."""
    pattern = re.compile(re.escape(register) + r"(\[\d+\])?\$_DFF")
    nets = [pins["Q"] for name, (cell, pins) in module.instances.items()
            if FLOP.match(cell) and pattern.match(name)]
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-toml", required=True)
    parser.add_argument("--node-toml", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--node-netlist", required=True)
    parser.add_argument("--top", default="rag_top")
    parser.add_argument("--node", default="rag_node")
    parser.add_argument("-o", "--out", required=True)
    arguments = parser.parse_args()

    modules = read_netlist(arguments.top_netlist)
    node_modules = read_netlist(arguments.node_netlist)
    if arguments.top not in modules or arguments.node not in node_modules:
        sys.exit("sync_stages: %s or %s not found in the netlists" % (arguments.top, arguments.node))
    modules[arguments.node] = node_modules[arguments.node]
    partitions = [name for name, (cell, _) in modules[arguments.top].instances.items() if cell == arguments.node]

    stages = {}
    for toml_path, level in ((arguments.top_toml, arguments.top), (arguments.node_toml, arguments.node)):
        crossings = tomllib.load(open(toml_path, "rb")).get("crossing", [])
        prefixes = [""] if level == arguments.top else [name + "/" for name in partitions]
        for crossing in crossings:
            if crossing.get("scheme") not in ("synchroniser", "reset") or "func" not in crossing.get("modes", []):
                continue
            for source in crossing["from"]:
                module = modules[level]
                if source in module.ports:
                    nets = [source]
                else:
                    nets = register_nets(module, source)
                if not nets:
                    sys.exit("sync_stages: %s of the %s crossing matches no port or register of %s"
                             % (source, crossing["scheme"], level))
                reached = [hit for hit in trace(modules, level, nets)
                           if first_stage(modules[hit[1]], hit[2], hit[3])]
                if not reached:
                    sys.exit("sync_stages: no synchronizer stage found from %s in %s" % (source, level))
                for path, _, _, pin in reached:
                    for prefix in prefixes:
                        entry = stages.setdefault(prefix + path, [crossing["scheme"], pin, []])
                        if source not in entry[2]:
                            entry[2].append(source)

    with open(arguments.out, "w") as out:
        out.write("# Written by checks/gls/sync_stages.py from %s, %s, %s and %s\n"
                  % (arguments.top_toml, arguments.node_toml, arguments.top_netlist, arguments.node_netlist))
        out.write("# instance scheme pin source\n")
        for path in sorted(stages):
            scheme, pin, sources = stages[path]
            out.write("%s %s %s %s\n" % (path, scheme, pin, ",".join(sources)))
    print("SYNC STAGES %d first stages from %d partitions and the top" % (len(stages), len(partitions)))


if __name__ == "__main__":
    main()
