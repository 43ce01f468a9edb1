#!/usr/bin/env python3
"""Delays of the partition's port drivers in its own SDF and in the flat SDF of the top.

usage: boundary.py CORNER NODE_NETLIST NODE_SDF FLAT_SDF

The partition's own session loads its outputs with the constraints' set_load and drives its inputs with the
constraints' driving cell. The flat session gives them the top's wires and cells, so the difference is the error
of simulating a partition with its own SDF inside the top.
"""

import re
import sys

INSTANCES = ['u_node0', 'u_node1', 'u_node2', 'u_node3']
OUTPUT_PINS = {'X', 'Y', 'Q', 'Q_N'}


def fail(message):
    print(f'BOUNDARY FAIL: {message}')
    sys.exit(1)


def port_cells(netlist):
    """Cells that drive an output port and cells that an input port drives, by instance name."""
    text = open(netlist).read()
    module = re.search(r'\bmodule\s+rag_node\b(.*?)\bendmodule\b', text, re.S)
    if not module:
        fail(f'no module rag_node in {netlist}')
    body = module.group(1)
    outputs, inputs = set(), set()
    for direction, width, names in re.findall(r'\b(input|output)\s+(\[[^\]]+\])?\s*([^;]+);', body):
        for name in names.split(','):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width.strip('[]').split(':'))
                bits = {f'{name}[{bit}]' for bit in range(min(high, low), max(high, low) + 1)}
            else:
                bits = {name}
            (outputs if direction == 'output' else inputs).update(bits)
    drivers, receivers = {}, {}
    for cell, instance, pins in re.findall(r'^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);', body, re.S | re.M):
        for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', pins):
            net = net.strip().lstrip('\\').strip()
            instance_name = instance.lstrip('\\')
            if pin in OUTPUT_PINS and net in outputs:
                drivers[instance_name] = net
            elif pin not in OUTPUT_PINS and net in inputs:
                receivers[instance_name] = net
    if not drivers or not receivers:
        fail(f'no port cells found in {netlist}')
    return drivers, receivers


def iopaths(path, wanted):
    """IOPATH delays (rise, fall) of the wanted instances, keyed by (instance, from, to)."""
    delays = {}
    instance = None
    pattern = re.compile(r'\(IOPATH (\S+) (\S+) \(([-\d.]+)::[-\d.]+\)(?: \(([-\d.]+)::[-\d.]+\))?\)')
    with open(path) as text:
        for line in text:
            line = line.strip()
            if line.startswith('(INSTANCE'):
                name = line[len('(INSTANCE'):-1].strip().replace('\\', '')
                instance = name if name in wanted else None
                continue
            if instance is None:
                continue
            match = pattern.match(line)
            if match:
                rise = float(match.group(3))
                fall = float(match.group(4) or match.group(3))
                delays[(instance, match.group(1), match.group(2))] = (rise, fall)
    return delays


def main():
    if len(sys.argv) != 5:
        fail('usage: boundary.py CORNER NODE_NETLIST NODE_SDF FLAT_SDF')
    corner, netlist, node_sdf, flat_sdf = sys.argv[1:]
    drivers, receivers = port_cells(netlist)
    own = iopaths(node_sdf, set(drivers) | set(receivers))
    flat_names = {f'{partition}/{name}' for partition in INSTANCES for name in list(drivers) + list(receivers)}
    flat = iopaths(flat_sdf, flat_names)

    for kind, cells in (('output driver', drivers), ('input cell', receivers)):
        worst = None
        compared = 0
        for (instance, start, end), delay in own.items():
            if instance not in cells:
                continue
            for partition in INSTANCES:
                other = flat.get((f'{partition}/{instance}', start, end))
                if other is None:
                    fail(f'{partition}/{instance} {start}->{end} missing from {flat_sdf}')
                compared += 1
                for edge, index in (('rise', 0), ('fall', 1)):
                    difference = other[index] - delay[index]
                    if worst is None or abs(difference) > abs(worst[0]):
                        worst = (difference, partition, instance, start, end, edge, delay[index], other[index],
                                 cells[instance])
        if not compared:
            fail(f'no {kind} delays compared')
        difference, partition, instance, start, end, edge, mine, theirs, port = worst
        print(f'BOUNDARY {corner}: {compared} {kind} arcs, largest difference {difference:+.4f} ns at '
              f'{partition}/{instance} {start}->{end} {edge} ({port}): {mine:.4f} ns alone, {theirs:.4f} ns flat')


if __name__ == '__main__':
    main()
