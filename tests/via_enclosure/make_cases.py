#!/usr/bin/env python3
# Writes the via enclosure check's test layout, a cell CASES: a V4 cut on M4
# for each case below, the M4 around it drawn as the case says, and the same
# case turned by a quarter as a V5 cut on M5 beside it. Case N lies at x = N
# um, its V4 cut at y = 0 and its V5 cut at y = 2 um; a label on 40/0 names
# it. The check must flag exactly the "miss" cases (run.py compares). The two
# "pad" misses are cuts enclosed on all four sides, which the kit deck's code
# of the rule passes.
# Usage: make_cases.py OUT.gds
import sys

import klayout.db as db

CASES = [
    # name, verdict, M4 box around the cut as (west, south, east, north) extension
    # in nm, and the cut's width if not 24 nm
    ("line_11_11", "pass", (11, 0, 11, 0)),
    ("line_20_20", "pass", (20, 0, 20, 0)),
    ("pad_0_11", "pass", (0, 11, 0, 11)),
    ("line_10_11", "miss", (10, 0, 11, 0)),
    ("line_11_2", "miss", (11, 0, 2, 0)),
    ("line_40_2", "miss", (40, 0, 2, 0)),
    ("line_40_0", "miss", (40, 0, 0, 0)),
    ("pad_2_2_2_2", "miss", (2, 2, 2, 2)),
    ("pad_0_11_11_10", "miss", (0, 11, 11, 10)),
    ("bar_0_7_0_44", "miss", (0, 7, 0, 44)),
    ("bar_0_11_0_44", "pass", (0, 11, 0, 44)),
    ("bar_11_7_11_44", "pass", (11, 7, 11, 44)),
    # a grid via's cut of 216 x 24 nm across a strap, as on the SRAMs' bars
    ("wide_0_7_0_89", "miss", (0, 7, 0, 89), 216),
    ("wide_0_19_0_19", "pass", (0, 19, 0, 19), 216),
    ("wide_11_7_11_89", "pass", (11, 7, 11, 89), 216),
]


def main(path):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("CASES")
    m4, v4, m5, v5, m6 = (layout.layer(number, 0) for number in (40, 45, 50, 55, 60))
    for number, (name, verdict, (west, south, east, north), *wide) in enumerate(CASES):
        x = 1000 * number
        width = wide[0] if wide else 24
        cell.shapes(v4).insert(db.Box(x, 0, x + width, 24))
        cell.shapes(m4).insert(db.Box(x - west, -south, x + width + east, 24 + north))
        cell.shapes(m5).insert(db.Box(x, -200, x + width, 224))
        cell.shapes(m4).insert(db.Text(f"{name} {verdict}", db.Trans(x, 300)))
        cell.shapes(v5).insert(db.Box(x, 2000, x + 24, 2000 + width))
        cell.shapes(m5).insert(db.Box(x - south, 2000 - west, x + 24 + north, 2000 + width + east))
        cell.shapes(m6).insert(db.Box(x - 200, 2000, x + 224, 2000 + width))
    layout.write(path)


if __name__ == "__main__":
    main(sys.argv[1])
