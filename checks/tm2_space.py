#!/usr/bin/env python3
"""TopMetal2 spacing beside wide lines in a level's GDS (IHP SG13G2 layout rules, section 5.25, rule TM2.bR).

Rule: where at least one of two TopMetal2 edges facing each other belongs to a line wider than 5.0 um and
their parallel run is more than 50.0 um, they are at least 5.0 um apart. The two edges may belong to one
merged polygon (a notch), as where a tap joins two straps. Wide lines are the parts of the merged layer that
survive shrinking by half the width and growing back.
"""

import argparse
import sys
from pathlib import Path

import klayout.db as db

TOP_METAL2 = (134, 0)
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def fail(level, reason):
    print(f"TM2 SPACE {level} FAIL: {reason}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("gds")
    parser.add_argument("--out", help="folder for the marker list")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(args.level, f"cannot read {args.gds}: {error}")
    top = layout.cell(args.level)
    if top is None:
        fail(args.level, f"no cell {args.level} in {args.gds}")
    layer = layout.find_layer(*TOP_METAL2)
    if layer is None:
        fail(args.level, f"no TopMetal2 layer {TOP_METAL2[0]}/{TOP_METAL2[1]} in {args.gds}")

    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        fail(args.level, f"no TopMetal2 shapes in {args.level}")

    # Distances in database units
    def units(um):
        return int(round(um / layout.dbu))

    half = units(WIDE_UM / 2)
    wide = metal.sized(-half).sized(half) & metal

    # Space and notch together, with the parallel run given as the least projection of one edge on the other
    pairs = metal.space_check(units(SPACE_UM), False, db.Metrics.Euclidian, None, units(RUN_UM) + 1, None)
    wide_edges = wide.edges()
    markers = []
    for pair in pairs.each():
        beside_wide = any(not db.Edges([edge]).interacting(wide_edges).is_empty() for edge in (pair.first, pair.second))
        if beside_wide:
            box = pair.bbox()
            markers.append((box.center().x * layout.dbu, box.center().y * layout.dbu, pair.distance() * layout.dbu,
                            min(pair.first.length(), pair.second.length()) * layout.dbu))

    if args.out:
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        with open(out / f"{args.level}.txt", "w") as listing:
            listing.write("x_um\ty_um\tspace_um\trun_um\n")
            for marker in markers:
                listing.write("\t".join(f"{value:.3f}" for value in marker) + "\n")

    for x, y, space, run in markers:
        print(f"TM2.bR at ({x:.2f}, {y:.2f}): {space:.2f} um over {run:.2f} um")
    if markers:
        fail(args.level, f"{len(markers)} TM2.bR marker(s), the first at ({markers[0][0]:.2f}, {markers[0][1]:.2f})")
    print(f"TM2 SPACE {args.level} PASS: no TopMetal2 space under {SPACE_UM} um beside a line wider than {WIDE_UM} um "
          f"over more than {RUN_UM} um ({metal.count()} merged shapes, {wide.count()} wide parts)")


if __name__ == "__main__":
    main()
