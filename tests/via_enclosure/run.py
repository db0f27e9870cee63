#!/usr/bin/env python3
# Test of the via enclosure check on its test layout: the check must exit 1
# and flag exactly the cases marked "miss", on V4 and on V5, and nothing else.
# Usage: run.py OUT_DIR
import os
import re
import subprocess
import sys

here = os.path.dirname(os.path.abspath(__file__))
out = sys.argv[1]
os.makedirs(out, exist_ok=True)
gds = os.path.join(out, "cases.gds")
report = os.path.join(out, "cases.rpt")
sys.dont_write_bytecode = True
sys.path.insert(0, here)
from make_cases import CASES  # noqa: E402

subprocess.run([sys.executable, os.path.join(here, "make_cases.py"), gds], check=True)
check = subprocess.run([sys.executable, os.path.join(here, "..", "..", "scripts", "check_via_enclosure.py"),
                        "--rules", "V4.M4.EN.1,V5.M5.EN.1", gds, "CASES", report])
expected = {(layer, number) for number, case in enumerate(CASES) if case[1] == "miss" for layer in ("V4", "V5")}
found = set()
for line in open(report):
    match = re.match(r"\s+at \(([\d.]+), ([\d.]+)\) um", line)
    if match:
        x, y = float(match.group(1)), float(match.group(2))
        found.add(("V4" if y < 1 else "V5", int(x)))
status = 0
if check.returncode != 1:
    print(f"via enclosure test: FAIL, the check exited {check.returncode}, not 1")
    status = 1
for layer, number in sorted(expected - found):
    print(f"via enclosure test: FAIL, {layer} case {CASES[number][0]} not flagged")
    status = 1
for layer, number in sorted(found - expected):
    print(f"via enclosure test: FAIL, {layer} case {CASES[number][0]} flagged")
    status = 1
print(f"via enclosure test: {'PASS' if status == 0 else 'FAIL'}, {len(found)} misses flagged of {len(expected)} expected")
sys.exit(status)
