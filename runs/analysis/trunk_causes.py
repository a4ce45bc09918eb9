#!/usr/bin/env python3
"""Causes of the upper clock tree's length off the clock layers.

Reads the rule report's clock facts (clock.txt, written by
checks/rule_report.tcl) and the routing guides of the same nets (written by
runs/analysis/trunk_guides.tcl), and sorts every wire of a clock net above the
final level that lies on M2 to M5 outside the rule report's pin access into
one of four causes:

  pin access  the wire belongs to lower-layer wiring that reaches one pin of
              the net only: the way from that pin to its via stack is longer
              than the specification's 1 um
  pin jog     the wiring joins two or more pins of the net on the lower
              layers, between nearby sinks or drivers
  via pad     a wire of at most 0.1 um on M4 or M5 that reaches no pin: the
              metal of a via stack's landing
  guide       the wiring reaches no pin and runs inside a lower-layer guide of
              the net (the guides left the clock layers there); 'off guide'
              where it runs outside every guide of the net

Prints a table by cause and layer, and the nets with the most length.
"""

import argparse
import sys
from collections import defaultdict
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "checks"))
sys.path.insert(0, str(ROOT / "flow"))
import rules  # noqa: E402
from rule_report import CheckError, access_region, inside, read_layout, read_rules  # noqa: E402

LOWER = ["M2", "M3", "M4", "M5"]
LEVEL = {"M1": 1, "M2": 2, "M3": 3, "M4": 4, "M5": 5, "M6": 6, "M7": 7}
PAD_UM = Fraction(1, 10)


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("work", type=Path, help="the rule report's work folder (clock.txt, layout.txt)")
    parser.add_argument("guides", type=Path, help="output of trunk_guides.tcl")
    options = parser.parse_args()

    try:
        layout = read_layout(options.work)
        bands, _ = read_rules(options.work, layout)
    except CheckError as error:
        sys.exit(f"trunk_causes: {error}")
    dbu = layout["dbu"][0]

    levels, segments, pins = {}, defaultdict(list), defaultdict(list)
    for number, line in enumerate((options.work / "clock.txt").read_text().splitlines(), 1):
        words = line.split()
        if words[0] == "net" and len(words) == 5:
            levels[words[3]] = words[2]
        elif words[0] == "segment" and len(words) == 8:
            segments[words[1]].append((words[2], [int(v) for v in words[3:7]], int(words[7])))
        elif words[0] == "pin" and len(words) == 7:
            pins[words[1]].append((words[2], [int(v) for v in words[3:7]]))
        else:
            sys.exit(f"trunk_causes: clock.txt:{number}: unparsed line '{line[:80]}'")

    guides = defaultdict(list)
    for number, line in enumerate(options.guides.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 7 or words[0] != "guide":
            sys.exit(f"trunk_causes: {options.guides.name}:{number}: unparsed line '{line[:80]}'")
        guides[words[1]].append((words[2], [int(v) for v in words[3:7]]))

    reach = round(1 * dbu)
    pad = round(PAD_UM * dbu)
    table = defaultdict(int)
    by_net = defaultdict(lambda: defaultdict(int))
    trunks = [name for name, level in levels.items() if level == "trunk"]
    if not trunks:
        sys.exit("trunk_causes: no clock net above the final level")
    for name in trunks:
        regions = [access_region(box, bands, reach) for _, box in pins[name]]
        lower = [(layer, box, length) for layer, box, length in segments[name] if layer in LOWER]
        # Connected lower-layer wiring: wires that touch on one layer or on
        # neighbouring layers (a via joins them)
        parent = list(range(len(lower)))

        def find(i):
            while parent[i] != i:
                parent[i] = parent[parent[i]]
                i = parent[i]
            return i

        for i, (layer_i, box_i, _) in enumerate(lower):
            for j in range(i + 1, len(lower)):
                layer_j, box_j, _ = lower[j]
                if abs(LEVEL[layer_i] - LEVEL[layer_j]) <= 1 and touches(box_i, box_j):
                    parent[find(i)] = find(j)
        reached = defaultdict(set)
        for i, (layer, box, _) in enumerate(lower):
            for k, (_, pin_box) in enumerate(pins[name]):
                if touches(box, pin_box):
                    reached[find(i)].add(k)
        for i, (layer, box, length) in enumerate(lower):
            if any(inside(box, region) for region in regions):
                continue
            pin_count = len(reached[find(i)])
            if pin_count >= 2:
                cause = "pin jog"
            elif pin_count == 1:
                cause = "pin access"
            elif layer in ("M4", "M5") and max(box[2] - box[0], box[3] - box[1]) <= pad:
                cause = "via pad"
            elif any(g_layer == layer and touches(box, g_box) for g_layer, g_box in guides[name]):
                cause = "guide"
            else:
                cause = "off guide"
            table[(cause, layer)] += length
            by_net[name][cause] += length

    def um(value):
        return f"{value / dbu:9.3f}"

    causes = ["pin access", "pin jog", "via pad", "guide", "off guide"]
    print(f"{'cause':<12}" + "".join(f"{layer:>10}" for layer in LOWER) + f"{'total':>10}{'nets':>6}")
    for cause in causes:
        total = sum(table[(cause, layer)] for layer in LOWER)
        nets = sum(1 for entry in by_net.values() if entry[cause])
        print(f"{cause:<12}" + "".join(f"{um(table[(cause, layer)]):>10}" for layer in LOWER) + f"{um(total):>10}{nets:>6}")
    total = sum(table.values())
    print(f"{'all':<12}" + "".join(f"{um(sum(table[(c, layer)] for c in causes)):>10}" for layer in LOWER)
          + f"{um(total):>10}{len(by_net):>6}")
    print()
    print("nets with the most length off the clock layers")
    for name, entry in sorted(by_net.items(), key=lambda item: -sum(item[1].values()))[:12]:
        parts = ", ".join(f"{cause} {entry[cause] / dbu:.3f}" for cause in causes if entry[cause])
        print(f"  {name}  {sum(entry.values()) / dbu:.3f} um ({parts})")


if __name__ == "__main__":
    main()
