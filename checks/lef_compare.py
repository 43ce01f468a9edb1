#!/usr/bin/env python3
"""Compare the top's abstract with the pin table of an earlier release.

    lef_compare.py table LEF OUT [LABEL]  write the pin table of LEF
    lef_compare.py check TABLE LEF        compare LEF with a pin table

Signal pins must keep their names, directions, layers and edges, and their
place along the edge. The outline may only widen, and the east edge's pins
then move with it. Supply pins are compared by layer and edge, and the shift
of their shapes is reported.
"""

import re
import sys

TOLERANCE = 0.005


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise SystemExit(f"LEF COMPARE FAIL: no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            line = line.strip()
            found = re.match(r"LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if found:
                if layer is None:
                    raise SystemExit(f"LEF COMPARE FAIL: pin {name} has a shape without a layer")
                shapes.append((layer, *map(float, found.groups())))
            elif line.startswith("RECT") or line.startswith("POLYGON"):
                raise SystemExit(f"LEF COMPARE FAIL: unparsed shape of pin {name}: {line}")
        if not shapes:
            raise SystemExit(f"LEF COMPARE FAIL: pin {name} has no shape")
        pins[name] = {
            "direction": direction.group(1) if direction else "?",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    if not pins:
        raise SystemExit(f"LEF COMPARE FAIL: no pins in {path}")
    return width, height, pins


def edge_of(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    if abs(x0) < TOLERANCE:
        return "west", (y0 + y1) / 2.0
    if abs(x1 - width) < TOLERANCE:
        return "east", (y0 + y1) / 2.0
    if abs(y0) < TOLERANCE:
        return "south", (x0 + x1) / 2.0
    if abs(y1 - height) < TOLERANCE:
        return "north", (x0 + x1) / 2.0
    return "inside", (x0 + x1) / 2.0


def write_table(lef, out, label=""):
    width, height, pins = read_lef(lef)
    with open(out, "w") as table:
        table.write(f"# Pin table of {lef.split('/')[-1]}{label}, written by checks/lef_compare.py table\n")
        table.write(f"size {width:.3f} {height:.3f}\n")
        for name in sorted(pins):
            pin = pins[name]
            for shape in pin["shapes"]:
                layer, x0, y0, x1, y1 = shape
                table.write(f"pin {name} {pin['direction']} {pin['use']} {layer} "
                            f"{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}\n")


def read_table(path):
    width = height = None
    pins = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "size" and len(fields) == 3:
            width, height = float(fields[1]), float(fields[2])
        elif fields[0] == "pin" and len(fields) == 9:
            pin = pins.setdefault(fields[1], {"direction": fields[2], "use": fields[3], "shapes": []})
            pin["shapes"].append((fields[4], *map(float, fields[5:9])))
        else:
            raise SystemExit(f"LEF COMPARE FAIL: unparsed line {number} of {path}: {line}")
    if width is None or not pins:
        raise SystemExit(f"LEF COMPARE FAIL: {path} has no size or no pins")
    return width, height, pins


def check(table, lef):
    old_width, old_height, old_pins = read_table(table)
    width, height, pins = read_lef(lef)
    failures = []
    notes = []

    print(f"outline {old_width:.2f} x {old_height:.2f} um -> {width:.2f} x {height:.2f} um "
          f"(width {width - old_width:+.2f}, height {height - old_height:+.2f})")
    if abs(height - old_height) > TOLERANCE:
        failures.append(f"height changed by {height - old_height:+.3f} um")
    if width < old_width - TOLERANCE:
        failures.append(f"width shrank by {old_width - width:.3f} um")

    for name in sorted(set(old_pins) - set(pins)):
        failures.append(f"pin {name} removed")
    for name in sorted(set(pins) - set(old_pins)):
        failures.append(f"pin {name} added")

    moved = 0
    signal = 0
    for name in sorted(set(old_pins) & set(pins)):
        old, new = old_pins[name], pins[name]
        if old["direction"] != new["direction"] or old["use"] != new["use"]:
            failures.append(f"pin {name} was {old['direction']} {old['use']}, is {new['direction']} {new['use']}")
        old_layers = sorted(shape[0] for shape in old["shapes"])
        new_layers = sorted(shape[0] for shape in new["shapes"])
        if old_layers != new_layers:
            failures.append(f"pin {name} layers {old_layers} -> {new_layers}")
            continue
        if new["use"] in ("POWER", "GROUND"):
            old_places = sorted(edge_of(shape, old_width, old_height) for shape in old["shapes"])
            new_places = sorted(edge_of(shape, width, height) for shape in new["shapes"])
            if [edge for edge, _ in old_places] != [edge for edge, _ in new_places]:
                failures.append(f"supply pin {name} shapes changed edges")
            else:
                shifts = [b - a for (_, a), (_, b) in zip(old_places, new_places)]
                notes.append(f"supply pin {name}: {len(shifts)} shapes, largest shift along their edge "
                             f"{max(shifts, key=abs):+.2f} um")
            continue
        signal += 1
        old_edge, old_along = edge_of(old["shapes"][0], old_width, old_height)
        new_edge, new_along = edge_of(new["shapes"][0], width, height)
        if old_edge != new_edge:
            failures.append(f"pin {name} moved from the {old_edge} edge to the {new_edge} edge")
        elif abs(new_along - old_along) > TOLERANCE:
            failures.append(f"pin {name} moved {new_along - old_along:+.3f} um along the {new_edge} edge")
            moved += 1
        old_shape = old["shapes"][0]
        new_shape = new["shapes"][0]
        old_size = (old_shape[3] - old_shape[1], old_shape[4] - old_shape[2])
        new_size = (new_shape[3] - new_shape[1], new_shape[4] - new_shape[2])
        if abs(old_size[0] - new_size[0]) > TOLERANCE or abs(old_size[1] - new_size[1]) > TOLERANCE:
            failures.append(f"pin {name} shape {old_size[0]:.3f} x {old_size[1]:.3f} -> "
                            f"{new_size[0]:.3f} x {new_size[1]:.3f} um")

    east = sum(1 for name in pins if pins[name]["use"] not in ("POWER", "GROUND")
               and edge_of(pins[name]["shapes"][0], width, height)[0] == "east")
    print(f"signal pins compared: {signal}, of them on the east edge: {east}")
    for note in notes:
        print(note)
    for failure in failures:
        print(f"  {failure}")
    if failures:
        print(f"LEF COMPARE FAIL: {len(failures)} differences")
        return 1
    print(f"LEF COMPARE PASS: {signal} signal pins on the same edges and places, layers equal, "
          f"outline {width - old_width:+.2f} um wider")
    return 0


if __name__ == "__main__":
    if len(sys.argv) in (4, 5) and sys.argv[1] == "table":
        write_table(sys.argv[2], sys.argv[3], f" ({sys.argv[4]})" if len(sys.argv) == 5 else "")
    elif len(sys.argv) == 4 and sys.argv[1] == "check":
        sys.exit(check(sys.argv[2], sys.argv[3]))
    else:
        raise SystemExit(__doc__)
