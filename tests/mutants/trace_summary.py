#!/usr/bin/env python3
"""Mutant 17 counterexample, step by step"""

import sys

INPUTS = ["rst", "link_valid", "link_ring", "link_tag", "link_flags", "grant_valid", "grant_ring"]
WALKER = 2
TAG_BITS = 6


def read_steps(path):
    names = {}
    scope = []
    values = {}
    steps = []
    step = None
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                names.setdefault(words[3], []).append(".".join(scope + [words[4]]))
            elif words[0].startswith("#"):
                if step is not None:
                    steps.append(dict(values))
                step = None
            elif words[0].startswith("b") and len(words) == 2:
                for name in names.get(words[1], []):
                    values[name] = words[0][1:]
                if words[1] == "t":
                    step = int(words[0][1:], 2)
            elif words[0][0] in "01xz" and len(words[0]) > 1:
                for name in names.get(words[0][1:], []):
                    values[name] = words[0][0]
    if step is not None:
        steps.append(dict(values))
    return steps


def field(bits, index, width):
    low = len(bits) - (index + 1) * width
    return bits[low:low + width]


def walker_state(values, copy):
    prefix = f"miter.{copy}."
    cur_valid = field(values[prefix + "cur_valid"], WALKER, 1)
    cur_tag = int(field(values[prefix + "cur_tag"], WALKER, TAG_BITS), 2)
    nxt_valid = field(values[prefix + "nxt_valid"], WALKER, 1)
    nxt_tag = int(field(values[prefix + "nxt_tag"], WALKER, TAG_BITS), 2)
    return f"cur {cur_valid}/{cur_tag:2d} nxt {nxt_valid}/{nxt_tag:2d}"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: trace_summary.py TRACE.vcd")
    steps = read_steps(sys.argv[1])
    if not steps:
        sys.exit(f"trace_summary: no steps in {sys.argv[1]}")
    outputs = sorted(name[len("miter.gold_"):] for name in steps[0] if name.startswith("miter.gold_"))

    # Print the inputs, walker 2 in both copies, and every output that differs
    print("step  " + " ".join(INPUTS) + "  | walker 2 original | walker 2 mutant | outputs that differ")
    for number, values in enumerate(steps):
        inputs = " ".join(str(int(values["miter.gold." + name], 2)) for name in INPUTS)
        differ = [f"{name} {int(values['miter.gold_' + name], 2)}/{int(values['miter.gate_' + name], 2)}"
                  for name in outputs if values["miter.gold_" + name] != values["miter.gate_" + name]]
        print(f"{number:4d}  {inputs}  | {walker_state(values, 'gold')} | {walker_state(values, 'gate')} | "
              + (", ".join(differ) if differ else "-"))


if __name__ == "__main__":
    main()
