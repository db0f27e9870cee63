#!/usr/bin/env python3
# Via enclosure on two opposite sides, measured over the whole layout
#
# Usage: check_via_enclosure.py [--rules RULE,...] GDS TOP_CELL REPORT
#
# The kit's deck states each rule below as "Min. enclosure of VIA by METAL on
# at least two opposite sides", and codes it with KLayout's enclosing check
# under the projection metric. That code passes a cut that metal encloses on
# all four sides by less than the figure on one side of each pair (two cases
# of tests/via_enclosure), and sign-off's drc runs the deck on some windows
# of a large die only. This check measures every cut of each via layer in the
# whole GDS as it stands: a cut passes when the merged metal holds the cut
# grown by the rule's figure both west and east, or both south and north.
# Cells that the GDS leaves empty (the kit's SRAM abstracts) add no metal.
#
# Measured: V2.M2.EN.1, V3.M3.EN.1, V3.M4.EN.2, V4.M4.EN.1, V5.M5.EN.1,
# V6.M6.EN.1, V7.M7.EN.1, or those that --rules names. Never measured:
# V1.M1.EN.1 (the cells' own pins, with a 2 nm and a 5 nm part that this
# check does not model), the one-side rules V1.M2.EN.2 and V2.M3.EN.2, and
# the V8 and V9 rules of the grid above M7.
#
# Writes REPORT: one line per rule with its count of cuts and misses, the
# first misses with their place and the metal's enclosure on each side
# (west, east, south, north, in nm, measured up to four times the figure),
# the rules not measured, and a last line "verdict PASS" or "verdict FAIL".
# Exits 1 on a miss, 2 when it cannot run: an unreadable GDS, a missing top
# cell, a cut that is not a rectangle, or a measured via layer without cuts.
import argparse
import re
import sys

import klayout.db as db

# rule: (cut layer, metal layer, enclosure in nm)
RULES = {
    "V2.M2.EN.1": ("V2", "M2", 5),
    "V3.M3.EN.1": ("V3", "M3", 5),
    "V3.M4.EN.2": ("V3", "M4", 11),
    "V4.M4.EN.1": ("V4", "M4", 11),
    "V5.M5.EN.1": ("V5", "M5", 11),
    "V6.M6.EN.1": ("V6", "M6", 11),
    "V7.M7.EN.1": ("V7", "M7", 11),
}
# The kit's GDS layer numbers (the flow's layer map and deck)
LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70,
          "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75}
SHOWN = 20  # misses listed in the report


def cannot(text):
    print(f"check_via_enclosure: ERROR {text}")
    sys.exit(2)


def enclosure(box, metal, limit):
    """The metal's enclosure of a cut on each side, west, east, south, north, in dbu, up to limit."""
    sides = []
    for grow in ((1, 0, 0, 0), (0, 0, 1, 0), (0, 1, 0, 0), (0, 0, 0, 1)):
        low, high = 0, limit
        while low < high:
            middle = (low + high + 1) // 2
            west, south, east, north = (middle * g for g in grow)
            trial = db.Region(db.Box(box.left - west, box.bottom - south, box.right + east, box.top + north))
            if (trial - metal).is_empty():
                low = middle
            else:
                high = middle - 1
        sides.append(low)
    return sides


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", default=",".join(RULES), help="rules to measure, all by default")
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("report")
    args = parser.parse_args()
    gds, top_name, report = args.gds, args.top, args.report
    chosen = args.rules.split(",")
    unknown = [rule for rule in chosen if rule not in RULES]
    if unknown:
        cannot(f"unknown rules {', '.join(unknown)}")
    layout = db.Layout()
    try:
        layout.read(gds)
    except Exception as error:  # klayout raises RuntimeError and its own types
        cannot(f"cannot read {gds}: {error}")
    top = layout.cell(top_name)
    if top is None:
        cannot(f"no cell {top_name} in {gds}")
    dbu = layout.dbu
    index = {name: layout.layer(number, 0) for name, number in LAYERS.items()}

    lines = [f"# via enclosure on two opposite sides over all of {gds} ({top_name})"]
    metals = {}
    failed = False
    for rule in chosen:
        cut_name, metal_name, figure_nm = RULES[rule]
        if metal_name not in metals:
            metals[metal_name] = db.Region(top.begin_shapes_rec(index[metal_name]))
            metals[metal_name].merge()
        metal = metals[metal_name]
        cuts = db.Region(top.begin_shapes_rec(index[cut_name]))
        cuts.merged_semantics = False
        count = cuts.count()
        if count == 0:
            cannot(f"{rule}: no {cut_name} cut in {gds}")
        grow = round(figure_nm * 1e-3 / dbu)
        boxes = []
        across = db.Region()
        along = db.Region()
        across.merged_semantics = False
        along.merged_semantics = False
        for polygon in cuts.each():
            if not polygon.is_box():
                cannot(f"{rule}: a {cut_name} cut at {polygon.bbox().center()} is not a rectangle")
            box = polygon.bbox()
            boxes.append(box)
            across.insert(db.Box(box.left - grow, box.bottom, box.right + grow, box.top))
            along.insert(db.Box(box.left, box.bottom - grow, box.right, box.top + grow))
        short_across = {polygon.bbox().center() for polygon in across.not_inside(metal).each()}
        short_along = {polygon.bbox().center() for polygon in along.not_inside(metal).each()}
        misses = [box for box in boxes if box.center() in short_across and box.center() in short_along]
        lines.append(f"{rule} {cut_name} by {metal_name} {figure_nm} nm: {count} cuts, {len(misses)} misses")
        if misses:
            failed = True
            for box in sorted(misses, key=lambda b: (b.left, b.bottom))[:SHOWN]:
                area = db.Region(box.enlarged(4 * grow, 4 * grow)) & metal
                sides = [(">=" if side == 4 * grow else "") + f"{side * dbu * 1e3:g}"
                         for side in enclosure(box, area, 4 * grow)]
                lines.append("    at (%.3f, %.3f) um: west %s east %s south %s north %s nm" % (
                    box.center().x * dbu, box.center().y * dbu, *sides))
            if len(misses) > SHOWN:
                lines.append(f"    and {len(misses) - SHOWN} more")
    left = [rule for rule in RULES if rule not in chosen]
    lines.append(f"# not measured: {', '.join(left + ['V1.M1.EN.1', 'V1.M2.EN.2', 'V2.M3.EN.2', 'the V8 and V9 rules'])}")
    lines.append(f"verdict {'FAIL' if failed else 'PASS'}")
    with open(report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
