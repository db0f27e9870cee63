#!/usr/bin/env python3
# DRC markers over the slices' SRAMs
#
# Usage: check_drc_sram.py RULE VIOLATIONS TOP_DEF SLICE_DEF SRAM_LEF
#
# Passes when the top's sign-off drc found markers of RULE and every one of them
# lies inside the footprint of an SRAM of a slice instance. Fails on a marker
# anywhere else, on no marker, and on an unread input.
import re
import sys


def fail(text):
    print(f"check_drc_sram: FAIL {text}")
    sys.exit(1)


def components(path, master_pattern):
    """Placed components of a DEF whose master matches, as name: (master, x, y, orient), in um."""
    found = {}
    units = None
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as stream:
        for line in stream:
            if units is None:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match and re.fullmatch(master_pattern, match.group(2)):
                    name, master, x, y, orient = match.groups()
                    found[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    if units is None:
        fail(f"no UNITS line in {path}")
    return found


def macro_size(path, name):
    with open(path) as stream:
        text = stream.read()
    match = re.search(rf"MACRO\s+{re.escape(name)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        fail(f"no SIZE of {name} in {path}")
    return float(match.group(1)), float(match.group(2))


def place(box, origin, size, orient):
    """A box in a cell's frame placed at origin with the DEF orientation (R0 or MX)."""
    x0, y0, x1, y1 = box
    width, height = size
    if orient == "N":
        return (origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)
    if orient == "FS":
        return (origin[0] + x0, origin[1] + height - y1, origin[0] + x1, origin[1] + height - y0)
    fail(f"slice orientation {orient} is not handled")


def main():
    if len(sys.argv) != 6:
        fail("usage: check_drc_sram.py RULE VIOLATIONS TOP_DEF SLICE_DEF SRAM_LEF")
    rule, violations, top_def, slice_def, sram_lef = sys.argv[1:]

    # Read the SRAM footprints in the slice and the slice instances at the top
    srams = components(slice_def, r"fakeregfile_\S+")
    slices = components(top_def, r"rob_slice")
    if not srams or not slices:
        fail(f"{len(srams)} SRAMs in {slice_def} and {len(slices)} slices in {top_def}")
    sram_size = macro_size(sram_lef, next(iter(srams.values()))[0])
    with open(slice_def) as stream:
        die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", stream.read(), re.M)
    units = 1000.0
    with open(slice_def) as stream:
        for line in stream:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
                break
    slice_size = ((int(die.group(3)) - int(die.group(1))) / units, (int(die.group(4)) - int(die.group(2))) / units)
    boxes = []
    for sram, (master, x, y, orient) in srams.items():
        if orient not in ("N", "FN"):
            fail(f"SRAM orientation {orient} is not handled")
        local = (x, y, x + sram_size[0], y + sram_size[1])
        for name, (_, sx, sy, sorient) in slices.items():
            boxes.append((f"{name}/{sram}", place(local, (sx, sy), slice_size, sorient)))
    print(f"check_drc_sram: {len(boxes)} SRAM footprints in {len(slices)} slices")

    # Sort the rule's markers by whether they lie over an SRAM
    markers = 0
    outside = []
    with open(violations) as stream:
        for line in stream:
            fields = line.split()
            if not fields or fields[0] != rule:
                continue
            if len(fields) != 5:
                fail(f"unread line in {violations}: {line.strip()}")
            x0, y0, x1, y1 = map(float, fields[1:])
            markers += 1
            if not any(b[0] - 0.01 <= x0 and x1 <= b[2] + 0.01 and b[1] - 0.01 <= y0 and y1 <= b[3] + 0.01
                       for _, b in boxes):
                outside.append((x0, y0, x1, y1))
    if not markers:
        fail(f"no {rule} marker in {violations}")
    print(f"check_drc_sram: {markers} {rule} markers, {markers - len(outside)} over an SRAM, {len(outside)} elsewhere")
    for box in outside[:5]:
        print(f"check_drc_sram: outside every SRAM: {box}")
    if outside:
        fail(f"{len(outside)} {rule} markers lie outside the SRAMs")
    print("check_drc_sram: PASS")


main()
