#!/usr/bin/env python3
"""Small TopMetal2 layouts for the TM2.bR check: cases.py DIR writes DIR/CASE.gds for each case and lists
them as CASE EXPECTED, one a line."""

import sys
from pathlib import Path

import klayout.db as db

# Each case: name, expected result, boxes in um as (x0, y0, x1, y1)
CASES = [
    # Two 20 um straps 4.74 um apart over 200 um, joined by a tap across the gap (a notch)
    ("notch", "FAIL", [(0, 0, 200, 20), (0, 24.74, 200, 44.74), (80, 0, 110, 44.74)]),
    # The same straps, not joined
    ("apart", "FAIL", [(0, 0, 200, 20), (0, 24.74, 200, 44.74)]),
    # A 20 um strap beside a 3 um line, 4 um apart over 100 um
    ("beside_narrow", "FAIL", [(0, 0, 100, 20), (0, 24, 100, 27)]),
    # Straps 10 um apart, as the grid draws them
    ("grid", "PASS", [(0, 0, 200, 20), (0, 30, 200, 50), (80, -10, 110, 50)]),
    # Straps 4.74 um apart over only 40 um
    ("short_run", "PASS", [(0, 0, 40, 20), (0, 24.74, 40, 44.74)]),
    # Two 3 um lines 2.5 um apart over 100 um, which the rule leaves alone
    ("narrow", "PASS", [(0, 0, 100, 3), (0, 5.5, 100, 8.5)]),
]


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    for name, expected, boxes in CASES:
        layout = db.Layout()
        layout.dbu = 0.001
        cell = layout.create_cell(name)
        layer = layout.layer(134, 0)
        for box in boxes:
            cell.shapes(layer).insert(db.DBox(*box))
        layout.write(str(out / f"{name}.gds"))
        print(name, expected)


if __name__ == "__main__":
    main()
