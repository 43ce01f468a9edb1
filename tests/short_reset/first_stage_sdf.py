#!/usr/bin/env python3
"""Copy an SDF file without the data and reset release checks of synchronizer first stages.

Those flops sample an input that is asynchronous to their clock by design, so a setup
or recovery violation there is expected and must not turn the flop's output unknown.
Without these entries the cell model falls back to its own limits of zero, so only an
edge at the same instant as the clock still fires. Pulse width checks stay.
"""
import argparse
import re
import sys

# rag_sync and rag_reset_sync instances: u_NAME_sync or u_NAME_view, first stage
FIRST_STAGE = re.compile(r'\(INSTANCE ((?:\S*\\\.)?u_\w+_(?:sync|view)\\\.stage1\\\$_DFF_PN0_)\)')
ASYNCHRONOUS_CHECK = re.compile(r'^\s*\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM) '
                                r'\((posedge|negedge) (D|RESET_B)\)')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('source')
    parser.add_argument('target')
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.readlines()

    kept = []
    dropped = {}
    instance = None
    for line in lines:
        if line.lstrip().startswith('(CELL'):
            instance = None
        match = FIRST_STAGE.search(line)
        if match:
            instance = match.group(1)
            dropped[instance] = 0
        if instance and ASYNCHRONOUS_CHECK.match(line):
            dropped[instance] += 1
            continue
        kept.append(line)

    if not dropped:
        sys.exit(f'{args.source}: no synchronizer first stage found')
    empty = [name for name, count in dropped.items() if count == 0]
    if empty:
        sys.exit(f'{args.source}: no check removed from {", ".join(empty)}')
    with open(args.target, 'w') as handle:
        handle.writelines(kept)
    print(f'{args.source}: {sum(dropped.values())} checks of {len(dropped)} synchronizer first stages removed')
    for name, count in sorted(dropped.items()):
        print(f'  {name.replace(chr(92), "")} {count}')


if __name__ == '__main__':
    main()
