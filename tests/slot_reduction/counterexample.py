#!/usr/bin/env python3
"""Slot values of the last step of a slot proof counterexample: counterexample.py TRACE.vcd"""
import sys


def final_values(path):
    names = {}
    widths = {}
    values = {}
    depth = 0
    with open(path) as trace:
        for line in trace:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                depth += 1
            elif words[0] == "$upscope":
                depth -= 1
            elif words[0] == "$var" and depth == 1:
                names[words[3]] = words[4]
                widths[words[4]] = int(words[2])
            elif words[0].startswith("b") and len(words) == 2 and words[1] in names:
                values[names[words[1]]] = words[0][1:]
            elif words[0][0] in "01xz" and words[0][1:] in names:
                values[names[words[0][1:]]] = words[0][0]
    return values, widths


def number(values, widths, name, signed=False):
    bits = values[name].rjust(widths[name], "0")
    value = int(bits, 2)
    if signed and bits[0] == "1":
        value -= 1 << len(bits)
    return value


def main():
    values, widths = final_values(sys.argv[1])
    s_last = number(values, widths, "lock_slot_base")
    difference = number(values, widths, "difference", signed=True)
    crossing = number(values, widths, "crossing")
    slots = ", ".join(f"{name} {number(values, widths, name)} (expected {number(values, widths, expected)})"
                      for name, expected in (("lock_slot_here", "expected_here"),
                                             ("lock_slot_next", "expected_next"),
                                             ("lock_slot", "expected_slot")))
    print(f"counterexample: s_last {s_last}, difference {difference}, crossing {crossing}: {slots}")


if __name__ == "__main__":
    main()
