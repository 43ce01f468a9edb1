#!/usr/bin/env python3
"""Read a level's chain file back against its final netlist and the chain file of the stitching step."""

import argparse
import re
import sys

LEVEL = "?"


def fail(message):
    print(f"CHAIN READ-BACK {LEVEL} FAIL: {message}")
    sys.exit(1)


# Liberty: pin directions and the functions of one-input cells

def read_liberty(path):
    cells = {}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text)]
    for number, (start, name) in enumerate(starts):
        end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
        body = text[start:end]
        pins = {}
        groups = [(match.start(), match.group(1), match.group(2))
                  for match in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', body)]
        for index, (pin_start, kind, pin) in enumerate(groups):
            pin_end = groups[index + 1][0] if index + 1 < len(groups) else len(body)
            pin_body = body[pin_start:pin_end]
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            if direction:
                pins[pin] = (direction.group(1), function.group(1).replace(" ", "") if function else None)
        cells[name] = pins
    return cells


def one_input_kind(pins):
    """buffer, inverter or None for a cell given its Liberty pins."""
    inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
    outputs = [(pin, function) for pin, (direction, function) in pins.items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = (outputs[0][1] or "").replace("(", "").replace(")", "")
    if function == inputs[0]:
        return "buffer"
    if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
        return "inverter"
    return None


# Structural Verilog

TOKEN = re.compile(r"\s*(?:(//[^\n]*)|(/\*.*?\*/)|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(.))",
                   re.S)


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        if match.group(1) or match.group(2):
            continue
        for group in (3, 4, 5, 6, 7):
            if match.group(group) is not None:
                value = match.group(group)
                if value.strip():
                    result.append(value)
                break
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


def parse_verilog(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    words = tokens(text)
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if words[position] != value:
            fail(f"{path}: '{value}' expected, '{words[position]}' found")
        position += 1

    def range_of():
        nonlocal position
        if words[position] != "[":
            return None
        msb = int(words[position + 1])
        lsb = int(words[position + 3])
        position += 5
        return (msb, lsb)

    def reference():
        """A net reference as a list of bit names, most significant first."""
        nonlocal position
        word = words[position]
        position += 1
        if word == "{":
            bits = []
            while True:
                bits.extend(reference())
                if words[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if word.startswith("\\"):
            return [word]
        if re.match(r"\d+'", word):
            return [f"const:{word}"]
        if words[position] == "[":
            first = int(words[position + 1])
            if words[position + 2] == ":":
                last = int(words[position + 3])
                position += 5
                step = -1 if first >= last else 1
                return [f"{word}[{bit}]" for bit in range(first, last + step, step)]
            position += 3
            return [f"{word}[{first}]"]
        declared = module.ranges.get(word)
        if declared:
            msb, lsb = declared
            step = -1 if msb >= lsb else 1
            return [f"{word}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [word]

    module = None
    while position < len(words):
        word = words[position]
        if word == "module":
            module = Module(words[position + 1])
            position += 2
            while words[position] != ";":
                position += 1
            position += 1
        elif word == "endmodule":
            modules[module.name] = module
            module = None
            position += 1
        elif module is None:
            fail(f"{path}: '{word}' outside a module")
        elif word in ("input", "output", "inout", "wire"):
            position += 1
            declared = range_of()
            while True:
                name = words[position]
                position += 1
                if declared:
                    module.ranges[name] = declared
                if word != "wire":
                    module.ports[name] = (word, declared)
                if words[position] == ",":
                    position += 1
                    continue
                expect(";")
                break
        elif word == "assign":
            position += 1
            left = reference()
            expect("=")
            right = reference()
            expect(";")
            if len(left) != len(right):
                fail(f"{path}: assign of unequal widths")
            module.assigns.extend(zip(left, right))
        else:
            master = word
            name = words[position + 1]
            position += 2
            expect("(")
            connections = {}
            while words[position] != ")":
                expect(".")
                pin = words[position]
                position += 1
                expect("(")
                bits = reference() if words[position] != ")" else []
                expect(")")
                connections[pin] = bits
                if words[position] == ",":
                    position += 1
            expect(")")
            expect(";")
            if name in module.instances:
                fail(f"{path}: instance {name} given twice")
            module.instances[name] = (master, connections)
    return modules


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Connectivity of one module: the driver and the loads of every bit

class Netlist:
    def __init__(self, module, cells, partitions):
        self.module = module
        self.driver = {}
        self.loads = {}
        self.masters = {}
        alias = {}
        for left, right in module.assigns:
            alias[left] = right
        self.alias = alias

        def resolve(bit):
            seen = 0
            while bit in alias and seen < 100:
                bit = alias[bit]
                seen += 1
            return bit
        self.resolve = resolve

        for port, (direction, declared) in module.ports.items():
            bits = [port] if not declared else [f"{port}[{bit}]" for bit in range(min(declared), max(declared) + 1)]
            for bit in bits:
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                elif direction == "output":
                    self.loads.setdefault(resolve(bit), []).append(("port", bit))
        for name, (master, connections) in module.instances.items():
            self.masters[plain(name)] = master
            for pin, bits in connections.items():
                declared = partitions[master].get(pin, (None, None))[1] if master in partitions else None
                if declared is None and len(bits) > 1:
                    declared = (len(bits) - 1, 0)
                for offset, bit in enumerate(bits):
                    if declared is None:
                        pin_bit = pin
                    else:
                        step = -1 if declared[0] >= declared[1] else 1
                        pin_bit = f"{pin}[{declared[0] + step * offset}]"
                    direction = self.pin_direction(master, pin, cells, partitions)
                    net = resolve(bit)
                    if direction == "output":
                        if net in self.driver:
                            fail(f"net {plain(net)} has two drivers")
                        self.driver[net] = (plain(name), pin_bit)
                    elif direction == "input":
                        self.loads.setdefault(net, []).append((plain(name), pin_bit))
        self.connections = {plain(name): connections for name, (master, connections) in module.instances.items()}

    @staticmethod
    def pin_direction(master, pin, cells, partitions):
        if master in partitions:
            return partitions[master].get(pin, (None, None))[0]
        pins = cells.get(master, {})
        if pin in pins:
            return pins[pin][0]
        return None

    def net_of(self, instance, pin_bit):
        """Net on one pin bit of an instance, or None."""
        connections = self.connections.get(instance)
        if connections is None:
            return None
        match = re.match(r"^(\w+)\[(\d+)\]$", pin_bit)
        if pin_bit in connections and len(connections[pin_bit]) == 1:
            return self.resolve(connections[pin_bit][0])
        if match and match.group(1) in connections:
            bits = connections[match.group(1)]
            offset = len(bits) - 1 - int(match.group(2))
            if 0 <= offset < len(bits):
                return self.resolve(bits[offset])
        return None


def main():
    global LEVEL
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["rag_node", "rag_top"])
    parser.add_argument("chains")
    parser.add_argument("netlist")
    parser.add_argument("stitched", help="chain file of the stitching step")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--node-netlist")
    parser.add_argument("--node-chains", help="the partition's chain file, at the top")
    parser.add_argument("--node-stitched", help="the partition's chain file of the stitching step, at the top")
    options = parser.parse_args()
    LEVEL = options.level
    if not options.liberty:
        fail("no Liberty files given")
    if LEVEL == "rag_top" and not (options.node_netlist and options.node_chains and options.node_stitched):
        fail("the top needs --node-netlist, --node-chains and --node-stitched")

    # Chain file, read strictly
    chains, elements = read_chain_file(options.chains, LEVEL)

    # Netlist
    cells = {}
    for path in options.liberty:
        cells.update(read_liberty(path))
    partitions = {}
    if LEVEL == "rag_top":
        node_module = parse_verilog(options.node_netlist).get("rag_node")
        if node_module is None:
            fail(f"no module rag_node in {options.node_netlist}")
        partitions["rag_node"] = {port: (direction, declared) for port, (direction, declared) in node_module.ports.items()}
    modules = parse_verilog(options.netlist)
    if LEVEL not in modules:
        fail(f"no module {LEVEL} in {options.netlist}")
    netlist = Netlist(modules[LEVEL], cells, partitions)
    kinds = {name: one_input_kind(pins) for name, pins in cells.items()}

    def drivers_back(net, target):
        """Walks from a net back through buffers and inverters to the first other driver."""
        inversions = 0
        for _ in range(1000):
            if net.startswith("const:"):
                return ("constant", net[6:]), inversions
            driver = netlist.driver.get(net)
            if driver is None:
                return ("undriven", plain(net)), inversions
            if driver[0] == "port":
                return driver, inversions
            instance, pin = driver
            kind = kinds.get(netlist.masters[instance])
            if kind is None or (instance, pin) == target:
                return driver, inversions
            inputs = [name for name, (direction, _) in cells[netlist.masters[instance]].items() if direction == "input"]
            net = netlist.net_of(instance, inputs[0])
            if net is None:
                return ("open", f"{instance}/{inputs[0]}"), inversions
            inversions += kind == "inverter"
        fail(f"a loop of buffers behind {plain(net)}")

    # Every chain, element by element
    node_lengths = {}
    if LEVEL == "rag_top":
        node_chains, _ = read_chain_file(options.node_chains, "rag_node")
        node_lengths = {chain["name"]: chain["length"] for chain in node_chains.values()}
    failures = []
    listed = set()
    for name, chain in chains.items():
        previous = ("port", chain["scan_in"])
        flops = 0
        position = 0
        for element in elements[name]:
            kind, instance, master = element["kind"], element["instance"], element["master"]
            if instance not in netlist.masters:
                failures.append(f"{name}: {instance} is not in the netlist")
                break
            if netlist.masters[instance] != master:
                failures.append(f"{name}: {instance} is a {netlist.masters[instance]}, the chain file says {master}")
            pins = cells.get(master, {})
            if kind == "flop" and not ("SCD" in pins and "SCE" in pins):
                failures.append(f"{name}: {instance} ({master}) has no scan input")
            if kind == "lockup" and "GATE_N" not in pins:
                failures.append(f"{name}: {instance} ({master}) is no low-active latch")
            if kind == "segment" and master not in partitions:
                failures.append(f"{name}: {instance} ({master}) is not a partition")
            net = netlist.net_of(instance, element["in"])
            if net is None:
                failures.append(f"{name}: {instance}/{element['in']} is not connected")
                break
            source, inversions = drivers_back(net, previous)
            if source != previous:
                failures.append(f"{name}: {instance}/{element['in']} is driven from {'/'.join(source)}, "
                                f"not from {'/'.join(previous)}")
                break
            position ^= inversions % 2
            if position != element["inverted"]:
                failures.append(f"{name}: {instance} is inverted {position}, the chain file says {element['inverted']}")
            if kind == "segment":
                node_chain = "chain" + re.match(r"scan_in\[(\d+)\]", element["in"]).group(1)
                first, last = (int(value) for value in element["bit"].split("-"))
                if node_lengths.get(node_chain) != last - first + 1 or first != flops + 1:
                    failures.append(f"{name}: segment {instance} {node_chain} holds bits {element['bit']}, "
                                    f"the partition's chain has {node_lengths.get(node_chain)}")
                flops = last
            elif kind == "flop":
                flops += 1
                if element["bit"] != str(flops):
                    failures.append(f"{name}: {instance} is bit {element['bit']}, {flops} by count")
                if instance in listed:
                    failures.append(f"{name}: {instance} is listed twice")
                listed.add(instance)
            previous = (instance, element["out"])
        else:
            source, inversions = drivers_back(netlist.resolve(chain["scan_out"]), previous)
            if source != previous:
                failures.append(f"{name}: {chain['scan_out']} is driven from {'/'.join(source)}, "
                                f"not from {'/'.join(previous)}")
            if (position + inversions) % 2 != chain["inverted"]:
                failures.append(f"{name}: {chain['scan_out']} is inverted {(position + inversions) % 2}, "
                                f"the chain file says {chain['inverted']}")
            if flops != chain["length"]:
                failures.append(f"{name}: {flops} flops, the header says {chain['length']}")

    # Scan flops of the netlist on no chain, other than those with a constant scan input
    unlisted = []
    for instance, master in netlist.masters.items():
        pins = cells.get(master, {})
        if "SCD" in pins and "SCE" in pins and instance not in listed:
            net = netlist.net_of(instance, "SCD")
            if net is not None and not net.startswith("const:"):
                unlisted.append(instance)
    if unlisted:
        failures.append(f"{len(unlisted)} scan flops of the netlist on no chain, first {unlisted[0]}")

    # Stitching step: same chains, lengths and order
    stitched = read_stitched(options.stitched)
    if LEVEL == "rag_top":
        node_stitched = read_stitched(options.node_stitched)
    for name, chain in chains.items():
        index = int(name[5:])
        own = [element["instance"] for element in elements[name] if element["kind"] in ("flop", "lockup")]
        if own:
            entry = stitched.get(index)
            if entry is None:
                failures.append(f"{name} is not in {options.stitched}")
            elif (entry["scan_in"], entry["scan_out"], entry["length"]) != (chain["scan_in"], chain["scan_out"],
                                                                             chain["length"]):
                failures.append(f"{name}: ports or length differ from {options.stitched}")
            elif entry["cells"] != own:
                difference = next(k for k in range(max(len(own), len(entry["cells"])))
                                  if k >= len(own) or k >= len(entry["cells"]) or own[k] != entry["cells"][k])
                failures.append(f"{name}: order differs from {options.stitched} at cell {difference + 1}")
        else:
            segment = elements[name][0] if len(elements[name]) == 1 else None
            bit = int(re.match(r"scan_in\[(\d+)\]", segment["in"]).group(1)) if segment else -1
            if segment is None or segment["kind"] != "segment" or bit not in node_stitched:
                failures.append(f"{name}: neither own cells nor one partition segment")
            elif node_stitched[bit]["length"] != chain["length"]:
                failures.append(f"{name}: {chain['length']} flops, the partition's stitching gave "
                                f"{node_stitched[bit]['length']}")
    extra = set(stitched) - {int(name[5:]) for name, chain in chains.items()
                             if any(element["kind"] != "segment" for element in elements[name])}
    if extra:
        failures.append(f"chains {sorted(extra)} of {options.stitched} are missing")

    for failure in failures[:20]:
        print(failure)
    total = sum(chain["length"] for chain in chains.values())
    if failures:
        fail(f"{len(failures)} faults in {options.chains}")
    lockups = sum(chain["lockups"] for chain in chains.values())
    print(f"CHAIN READ-BACK {LEVEL} PASS: {len(chains)} chains, {total} flops, {lockups} lockup latches, "
          f"every link found in {options.netlist.split('/')[-1]}, order as stitched")


def read_chain_file(path, level):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    chains = {}
    elements = {}
    ended = False
    seen_level = False
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if ended:
            fail(f"{where}: line after the end line")
        if fields[0] == "level" and len(fields) == 2:
            if fields[1] != level:
                fail(f"{where}: level {fields[1]}, {level} expected")
            seen_level = True
        elif fields[0] == "chain" and len(fields) == 12:
            name = fields[1]
            if not re.match(r"^chain\d+$", name) or name in chains or elements:
                fail(f"{where}: bad or repeated chain line")
            try:
                chains[name] = {"name": name, "group": fields[2], "clock": fields[3], "port": fields[4],
                                "period": float(fields[5]), "edge": float(fields[6]), "scan_in": fields[7],
                                "scan_out": fields[8], "length": int(fields[9]), "lockups": int(fields[10]),
                                "inverted": int(fields[11])}
            except ValueError:
                fail(f"{where}: bad number in the chain line")
        elif fields[0] == "cell" and len(fields) == 10:
            name = fields[1]
            if name not in chains:
                fail(f"{where}: cell of an unknown chain")
            if fields[3] not in ("flop", "lockup", "segment") or fields[8] not in ("0", "1"):
                fail(f"{where}: bad cell line")
            elements.setdefault(name, []).append({"bit": fields[2], "kind": fields[3], "instance": fields[4],
                                                  "master": fields[5], "in": fields[6], "out": fields[7],
                                                  "inverted": int(fields[8]), "clock": fields[9]})
        elif fields[0] == "end" and len(fields) >= 2:
            if not fields[1].isdigit() or int(fields[1]) != len(chains):
                fail(f"{where}: the end line counts {fields[1]} chains, {len(chains)} given")
            ended = True
        else:
            fail(f"{where}: unparsed line: {line.strip()}")
    if not seen_level or not ended or not chains:
        fail(f"{path} lacks its level line, its end line or any chain")
    expected = [f"chain{index}" for index in range(len(chains))]
    if sorted(chains, key=lambda name: int(name[5:])) != expected:
        fail(f"{path}: chains {sorted(chains)} are not numbered from 0")
    for name, chain in chains.items():
        if name not in elements:
            fail(f"{path}: {name} has no cells")
        if chain["scan_in"] != f"scan_in[{name[5:]}]" or chain["scan_out"] != f"scan_out[{name[5:]}]":
            fail(f"{path}: {name} has the ports of another chain")
        if sum(element["kind"] == "lockup" for element in elements[name]) != chain["lockups"]:
            fail(f"{path}: {name} lists another number of lockup latches than its header")
        if any(element["clock"] != chain["clock"] for element in elements[name]):
            fail(f"{path}: {name} has cells on another clock than {chain['clock']}")
    return chains, elements


def read_stitched(path):
    """The stitching step's chain file: 'chain N SCAN_IN SCAN_OUT LENGTH', then one cell a line."""
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    chains = {}
    current = None
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain" and len(fields) == 5 and fields[1].isdigit() and fields[4].isdigit():
            current = int(fields[1])
            chains[current] = {"scan_in": fields[2], "scan_out": fields[3], "length": int(fields[4]), "cells": []}
        elif line.startswith("  ") and current is not None and len(fields) in (1, 2):
            chains[current]["cells"].append(fields[0].replace("\\", ""))
        else:
            fail(f"{path}:{number}: unparsed line: {line.strip()}")
    if not chains:
        fail(f"no chains in {path}")
    return chains


if __name__ == "__main__":
    main()
