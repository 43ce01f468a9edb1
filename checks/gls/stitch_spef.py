#!/usr/bin/env python3
"""Flat SPEF of rag_top with its partitions, for one timing session of the whole block.

Each partition's nets are copied under its instance name, and each partition port net is joined to the top
net that reaches the pin, so that the partition's drivers see the top's wire and the top's drivers the
partition's. Coupling capacitance on a joined net, or to a partition pin, is grounded, as the timer does with
every coupling capacitance when it reads SPEF.
"""

import argparse
import re
import sys


class Spef:
    def __init__(self, path):
        self.header = []
        self.names = {}
        self.name_lines = []
        self.ports = []
        self.nets = []
        section = 'header'
        with open(path) as text:
            for line in text:
                line = line.rstrip('\n')
                if line.startswith('*NAME_MAP'):
                    section = 'names'
                elif line.startswith('*PORTS'):
                    section = 'ports'
                elif line.startswith('*D_NET'):
                    section = 'nets'
                    self.nets.append(Net(line))
                elif section == 'header':
                    self.header.append(line)
                elif section == 'names':
                    if line.strip():
                        key, name = line.split(None, 1)
                        self.names[key] = name
                        self.name_lines.append(line)
                elif section == 'ports':
                    if line.strip():
                        self.ports.append(line)
                else:
                    self.nets[-1].add(line)
        if not self.nets:
            sys.exit(f'stitch_spef: no nets in {path}')

    def name(self, token):
        return self.names.get(token, token)


class Net:
    def __init__(self, head):
        fields = head.split()
        self.token = fields[1]
        self.total = fields[2]
        self.sections = {'CONN': [], 'CAP': [], 'RES': []}
        self.current = None

    def add(self, line):
        word = line.strip()
        if word in ('*CONN', '*CAP', '*RES'):
            self.current = word[1:]
        elif word == '*END':
            self.current = None
        elif self.current and word:
            self.sections[self.current].append(word.split())

    def nodes(self):
        """Names of this net's own nodes: its pins and every node that a resistor touches."""
        own = {fields[1] for fields in self.sections['CONN']}
        for fields in self.sections['RES']:
            own.update(fields[1:3])
        return own


def write_net(output, token, conn, ground, coupling, resistors):
    total = sum(ground.values()) + sum(float(fields[2]) for fields in coupling)
    output.append(f'*D_NET {token} {total:.6g}')
    output.append('*CONN')
    output.extend(' '.join(fields) for fields in conn)
    output.append('*CAP')
    count = 0
    for node, value in ground.items():
        count += 1
        output.append(f'{count} {node} {value:.6g}')
    for fields in coupling:
        count += 1
        output.append(f'{count} {" ".join(fields)}')
    output.append('*RES')
    output.extend(f'{count} {a} {b} {r}' for count, (a, b, r) in enumerate(resistors, 1))
    output.append('*END')
    output.append('')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--node', required=True)
    parser.add_argument('--instances', required=True, help='partition instances, comma separated')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    top = Spef(args.top)
    node = Spef(args.node)
    instances = args.instances.split(',')
    instance_of = {key: name for key, name in top.names.items() if name in instances}
    if len(instance_of) != len(instances):
        sys.exit(f'stitch_spef: found {len(instance_of)} of {len(instances)} partition instances in the top SPEF')

    # Partition ports and their nets
    port_names = {line.split()[0] for line in node.ports}
    port_names = {node.name(name).replace('\\', '') for name in port_names}
    port_net = {}
    for index, net in enumerate(node.nets):
        for fields in net.sections['CONN']:
            if fields[0] == '*P':
                port_net[node.name(fields[1]).replace('\\', '')] = index
    if not port_net:
        sys.exit('stitch_spef: the partition SPEF has no port nets')

    # Every partition pin in the top becomes an inner node of its top net
    pin_pattern = re.compile(r'^(\*\d+):(.+)$')
    inner = {}
    boundary = {}
    joined_at = {}
    for net in top.nets:
        pins = []
        for fields in net.sections['CONN']:
            match = pin_pattern.match(fields[1])
            if fields[0] == '*I' and match and match.group(1) in instance_of:
                part = len(pins)
                instance, port = instance_of[match.group(1)], match.group(2).replace('\\', '')
                inner[fields[1]] = f'{net.token}:{1000000 * (part + 1) + 999999}'
                boundary[(instance, port)] = fields[1]
                pins.append((fields[1], instance, port, part))
        net.boundary = pins
        for pin, instance, port, part in pins:
            if port in port_net:
                joined_at[(instance, node.nets[port_net[port]].token)] = (net.token, 1000000 * (part + 1))

    next_key = max(int(key[1:]) for key in top.names) + 1
    added = {}

    def key_of(full_name):
        nonlocal next_key
        if full_name not in added:
            added[full_name] = f'*{next_key}'
            next_key += 1
        return added[full_name]

    # Partition tokens under an instance. A port gives the inner node of the top net at its pin, or None
    # where the pin is not connected in the top.
    def renamer(instance, own_net=None, own_token=None, offset=0):
        def rename(token):
            base, colon, rest = token.partition(':')
            if not colon and node.name(base).replace('\\', '') in port_names:
                pin = boundary.get((instance, node.name(base).replace('\\', '')))
                return inner[pin] if pin else None
            if own_net is not None and base == own_net:
                return f'{own_token}:{offset + int(rest)}'
            if colon and (instance, base) in joined_at:
                joined_token, joined_offset = joined_at[(instance, base)]
                return f'{joined_token}:{joined_offset + int(rest)}'
            key = key_of(f'{instance}/{node.name(base)}')
            return f'{key}:{rest}' if colon else key
        return rename

    output = []
    joined = 0
    unread = set()
    grounded = 0

    # Top nets, with the partition port nets joined in
    for net in top.nets:
        own = net.nodes()
        conn = [fields for fields in net.sections['CONN'] if fields[1] not in inner]
        ground = {}
        coupling = []
        resistors = [(inner.get(a, a), inner.get(b, b), r) for _, a, b, r in net.sections['RES']]
        joined_net = bool(net.boundary)
        for fields in net.sections['CAP']:
            if len(fields) == 3:
                ground[inner.get(fields[1], fields[1])] = ground.get(inner.get(fields[1], fields[1]), 0.0) + float(fields[2])
                continue
            first, second, value = fields[1], fields[2], fields[3]
            here, there = (first, second) if first in own or first.startswith(net.token + ':') else (second, first)
            if joined_net or there in inner:
                here = inner.get(here, here)
                ground[here] = ground.get(here, 0.0) + float(value)
                grounded += 1
            else:
                coupling.append([inner.get(first, first), inner.get(second, second), value])

        for pin, instance, port, part in net.boundary:
            if port not in port_net:
                # An input that nothing reads inside the partition has no net there
                unread.add(port)
                continue
            port_part = node.nets[port_net[port]]
            rename = renamer(instance, port_part.token, net.token, 1000000 * (part + 1))
            port_own = port_part.nodes()
            for fields in port_part.sections['CONN']:
                if fields[0] == '*I':
                    conn.append([fields[0], rename(fields[1])] + fields[2:])
            for _, a, b, r in port_part.sections['RES']:
                resistors.append((rename(a), rename(b), r))
            for fields in port_part.sections['CAP']:
                here = fields[1]
                if len(fields) == 4 and not (here in port_own or here.startswith(port_part.token + ':')):
                    here = fields[2]
                if len(fields) == 4:
                    grounded += 1
                node_name = rename(here)
                ground[node_name] = ground.get(node_name, 0.0) + float(fields[-1])
            joined += 1
        write_net(output, net.token, conn, ground, coupling, resistors)

    # Inner nets of each partition
    port_indices = set(port_net.values())
    for instance in instances:
        for index, net in enumerate(node.nets):
            if index in port_indices:
                continue
            rename = renamer(instance)
            token = rename(net.token)
            own = net.nodes()
            conn = [[fields[0], rename(fields[1])] + fields[2:] for fields in net.sections['CONN']]
            ground = {}
            coupling = []
            for fields in net.sections['CAP']:
                if len(fields) == 3:
                    name = rename(fields[1])
                    ground[name] = ground.get(name, 0.0) + float(fields[2])
                    continue
                first, second = rename(fields[1]), rename(fields[2])
                if first is None or second is None:
                    here = first if first is not None else second
                    ground[here] = ground.get(here, 0.0) + float(fields[3])
                    grounded += 1
                else:
                    coupling.append([first, second, fields[3]])
            resistors = [(rename(a), rename(b), r) for _, a, b, r in net.sections['RES']]
            write_net(output, token, conn, ground, coupling, resistors)

    with open(args.out, 'w') as text:
        text.write('\n'.join(top.header) + '\n*NAME_MAP\n')
        text.write('\n'.join(top.name_lines) + '\n')
        text.write('\n'.join(f'{key} {name}' for name, key in added.items()) + '\n\n*PORTS\n')
        text.write('\n'.join(top.ports) + '\n\n')
        text.write('\n'.join(output) + '\n')

    print(f'STITCH SPEF: {len(top.nets)} top nets, {joined} partition port nets joined to them, '
          f'{(len(node.nets) - len(port_indices)) * len(instances)} partition nets under {len(instances)} instances, '
          f'{grounded} coupling capacitances grounded, {len(unread)} partition inputs without a net inside')


if __name__ == '__main__':
    main()
