#!/usr/bin/env python3
"""Spare cell reach of a level's final DEF.

Rule: every standard cell has a whole spare group within the limit. The reach of a cell is the smallest, over
all whole groups, of the largest distance from the cell's centre to the centre of a member of that group, so
that the whole group lies within that distance. Standard cells are the components of a sg13g2_ master other
than fill, decap and the spare cells, and a group is whole when each of its members is placed on its master.
"""

import argparse
import math
import re
import sys
from pathlib import Path

# Members of a whole group, by role
SPARE_MEMBERS = {
    "nand2_0": "sg13g2_nand2_2",
    "nand2_1": "sg13g2_nand2_2",
    "nor2_0": "sg13g2_nor2_2",
    "nor2_1": "sg13g2_nor2_2",
    "and3": "sg13g2_and3_2",
    "a21oi": "sg13g2_a21oi_1",
    "o21ai": "sg13g2_o21ai_1",
    "inv_0": "sg13g2_inv_4",
    "inv_1": "sg13g2_inv_4",
    "buf": "sg13g2_buf_4",
    "mux2": "sg13g2_mux2_2",
    "xor2": "sg13g2_xor2_1",
    "dfrbp": "sg13g2_dfrbp_1",
    "dlygate": "sg13g2_dlygate4sd3_1",
    "diode": "sg13g2_antennanp",
    "tielo_0": "sg13g2_tielo",
    "tielo_1": "sg13g2_tielo",
    "tiehi_0": "sg13g2_tiehi",
    "tiehi_1": "sg13g2_tiehi",
}
SPARE_PREFIX = "spare_"
FILL_MASTER = re.compile(r"sg13g2_(fill_|decap_|filler)")
ROTATED = {"E", "W", "FE", "FW"}
ORIENTATIONS = {"N", "S", "FN", "FS"} | ROTATED

LEVEL = "?"


def fail(message):
    print(f"SPARE REACH {LEVEL} FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")


# LEF macro sizes in um

def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        properties = False
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.split()
            if words[:1] == ["PROPERTYDEFINITIONS"] or words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                properties = words[0] != "END"
            elif properties:
                continue
            elif len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words[:2] == ["END", macro]:
                macro = None
            elif macro and words and words[0] == "SIZE":
                try:
                    if words[2] != "BY":
                        raise ValueError
                    sizes[macro] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    fail(f"{path}:{number}: cannot read the size of {macro}")
    return sizes


# DEF components

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def read_components(path):
    text = read_text(path)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.M | re.S)
    if not design or design.group(1) != LEVEL:
        fail(f"{path} holds no design {LEVEL}")
    if not units or int(units.group(1)) <= 0:
        fail(f"{path} has no UNITS DISTANCE MICRONS line")
    if not section:
        fail(f"{path} has no COMPONENTS section")
    scale = int(units.group(1))

    # One statement per component, which may span lines
    components = []
    for statement in section.group(2).split(";"):
        if not statement.strip():
            continue
        match = COMPONENT.fullmatch(statement.strip())
        if not match:
            fail(f"cannot parse the component statement '{' '.join(statement.split())[:80]}'")
        name, master, rest = match.groups()
        placement = PLACEMENT.search(rest)
        if placement and placement.group(4) not in ORIENTATIONS:
            fail(f"{name} has an unknown orientation {placement.group(4)}")
        if not placement and re.search(r"\b(PLACED|FIXED|COVER)\b", rest):
            fail(f"cannot parse the placement of {name}")
        point = None
        if placement:
            point = (int(placement.group(2)) / scale, int(placement.group(3)) / scale, placement.group(4))
        components.append((name, master, point))
    if len(components) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components and lists {len(components)}")
    if not components:
        fail(f"{path} has no components")
    return components


def centre(name, master, point, sizes):
    if master not in sizes:
        fail(f"no LEF size for {master} of {name}")
    width, height = sizes[master]
    x, y, orientation = point
    if orientation in ROTATED:
        width, height = height, width
    return (x + width / 2, y + height / 2)


def main():
    global LEVEL
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["rag_node", "rag_top"])
    parser.add_argument("def_file")
    parser.add_argument("limit", type=float, help="um")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--out", default=Path(__file__).resolve().parents[1] / "build/checks/spare_reach")
    options = parser.parse_args()
    LEVEL = options.level
    if not options.limit > 0:
        fail(f"limit {options.limit} um is not positive")

    sizes = read_sizes(options.lef)
    components = read_components(options.def_file)

    # Spare groups and standard cells
    groups = {}
    cells = []
    unplaced = []
    strays = []
    for name, master, point in components:
        if name.startswith(SPARE_PREFIX):
            group, _, role = name[len(SPARE_PREFIX):].partition("_")
            if not group or SPARE_MEMBERS.get(role) != master:
                strays.append(f"{name} ({master})")
                continue
            members = groups.setdefault(group, {})
            members[role] = centre(name, master, point, sizes) if point else None
        elif master.startswith("sg13g2_") and not FILL_MASTER.match(master):
            if point:
                cells.append((name, centre(name, master, point, sizes)))
            else:
                unplaced.append(name)
    if unplaced:
        fail(f"standard cells not placed: {len(unplaced)}, first {unplaced[0]}")
    if not cells:
        fail(f"no standard cells in {options.def_file}")

    whole = {}
    for group in sorted(groups):
        missing = [role for role in SPARE_MEMBERS if role not in groups[group]]
        loose = [role for role, spot in groups[group].items() if spot is None]
        if missing or loose:
            print(f"group {group} is not whole: missing {' '.join(missing) or '-'}, not placed {' '.join(loose) or '-'}")
        else:
            whole[group] = list(groups[group].values())
    if strays:
        print(f"spare cells outside the member table: {len(strays)}, {', '.join(strays[:5])}")

    # Group table
    out = Path(options.out)
    try:
        out.mkdir(parents=True, exist_ok=True)
        with open(out / f"{LEVEL}.tsv", "w") as table:
            table.write("group\tmembers\tx_um\ty_um\n")
            for group in sorted(groups):
                spots = [spot for spot in groups[group].values() if spot]
                x = sum(spot[0] for spot in spots) / len(spots) if spots else math.nan
                y = sum(spot[1] for spot in spots) / len(spots) if spots else math.nan
                table.write(f"{group}\t{len(groups[group])}\t{x:.2f}\t{y:.2f}\n")
    except OSError as error:
        fail(f"cannot write {out}: {error}")
    if not whole:
        fail(f"no whole spare group in {options.def_file}")

    # Reach of each cell
    # The largest distance to a group's members is at least the distance to their mean, so groups are taken
    # in the order of that bound and the search stops once the bound passes the best reach found.
    means = {group: (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))
             for group, spots in whole.items()}
    worst = (-1.0, None, None)
    beyond = 0
    for name, (x, y) in cells:
        bounds = sorted((math.hypot(mean_x - x, mean_y - y), group) for group, (mean_x, mean_y) in means.items())
        best = (math.inf, None)
        for bound, group in bounds:
            if bound >= best[0]:
                break
            reach = max(math.hypot(member_x - x, member_y - y) for member_x, member_y in whole[group])
            if reach < best[0]:
                best = (reach, group)
        if best[0] > worst[0]:
            worst = (best[0], name, best[1])
        if best[0] > options.limit:
            beyond += 1

    incomplete = len(groups) - len(whole)
    print(f"whole groups {len(whole)}, groups not whole {incomplete}, standard cells {len(cells)}")
    print(f"largest reach {worst[0]:.1f} um at {worst[1]} to group {worst[2]}, cells beyond {options.limit:g} um {beyond}")
    if beyond:
        fail(f"{beyond} of {len(cells)} cells beyond {options.limit:g} um, largest reach {worst[0]:.1f} um at {worst[1]}")
    print(f"SPARE REACH {LEVEL} PASS: largest reach {worst[0]:.1f} um, limit {options.limit:g} um, "
          f"{len(whole)} whole groups")


if __name__ == "__main__":
    main()
