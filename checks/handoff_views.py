#!/usr/bin/env python3
# ============================================================================
# handoff_views.py -- block abstract and timing models against the netlist
# ============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict
from fractions import Fraction
from pathlib import Path

from db_cells import CheckError, run_openroad
from rule_report import read_rules

ROOT = Path(__file__).resolve().parents[1]
TOP = "ilkrx"
CORNERS = ("SS", "TT", "FF")
SHOWN = 4

# Pin plan
PIN_PLAN = [
    (r"pcs_\w+", "north", "M5"),
    (r"seg_\w+|clk", "south", "M5"),
    (r"apb_\w+|pclk|presetn|rst_n|fc_\w+", "west", "M4"),
    (r"scan_\w+", "east", "M4"),
]
SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}
BLOCKED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M8", "M9")


class Report:
    def __init__(self):
        self.failed = []

    def item(self, label, figure, passed):
        print(f"  {label:<34}{figure}  {'pass' if passed else 'FAIL'}")
        if not passed:
            self.failed.append(label)

    def cannot_run(self, label, error):
        print(f"  {label:<34}cannot run: {error}  FAIL")
        self.failed.append(label)



def names(items):
    items = sorted(items)
    text = " ".join(items[:SHOWN])
    return text + (" ..." if len(items) > SHOWN else "")


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


# ----------------------------------------------------------------------------
# Netlist ports
# ----------------------------------------------------------------------------

def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def netlist_ports(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", read_text(path), flags=re.S)
    module = re.search(rf"^\s*module\s+{TOP}\s*\(([^)]*)\)\s*;(.*?)^\s*endmodule", text, re.S | re.M)
    if not module:
        raise CheckError(f"{path} has no module {TOP}")
    listed = [name.strip() for name in module[1].split(",") if name.strip()]
    ports = {}
    declared = set()
    for match in re.finditer(r"^\s*(input|output|inout)\b([^;]*);", module[2], re.M):
        words = match[2].strip()
        bus = re.match(r"(?:wire\s+)?\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", words, re.S)
        msb, lsb, words = (int(bus[1]), int(bus[2]), bus[3]) if bus else (None, None, re.sub(r"^wire\s+", "", words))
        for name in words.split(","):
            name = name.strip()
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                raise CheckError(f"{path}: unparsed port declaration '{match[0].strip()[:80]}'")
            declared.add(name)
            for bit in expand(name, msb, lsb):
                ports[bit] = match[1]
    if set(listed) != declared:
        raise CheckError(f"{path}: ports listed and declared differ ({names(set(listed) ^ declared)})")
    if not ports:
        raise CheckError(f"{path}: module {TOP} has no ports")
    return ports


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

def read_lef(path, dbu):
    macros = []
    pins = defaultdict(list)
    directions = {}
    uses = {}
    obstructions = defaultdict(list)
    lef_units = None
    size = None
    macro = pin = layer = None
    section = None

    def coordinate(text, number):
        value = Fraction(text) * dbu
        if value.denominator != 1:
            raise CheckError(f"{path.name}:{number}: {text} um is off the database grid")
        return int(value)

    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = re.sub(r"#.*", "", line).split()
        if not words:
            continue
        keyword = words[0]
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "CLASS", "FOREIGN", "SYMMETRY", "SHAPE", "END"):
            if keyword == "FOREIGN" and words[2:4] not in ([], ["0", "0"]):
                raise CheckError(f"{path.name}:{number}: FOREIGN with an offset is not handled")
            if keyword == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = layer = None
                elif words[1] == macro:
                    macro = section = layer = None
                elif words[1] not in ("UNITS", "LIBRARY"):
                    raise CheckError(f"{path.name}:{number}: END {words[1]} closes nothing that is open")
            elif keyword == "END" and len(words) == 1:
                layer = None
            continue
        if keyword == "DATABASE" and len(words) == 4 and words[1] == "MICRONS":
            lef_units = int(words[2])
        elif keyword == "MACRO" and len(words) == 2:
            macro = words[1]
            macros.append(macro)
        elif keyword == "SIZE" and macro and len(words) == 5 and words[2] == "BY":
            size = (coordinate(words[1], number), coordinate(words[3], number))
        elif keyword == "ORIGIN" and macro and words[1:3] == ["0", "0"]:
            pass
        elif keyword == "PIN" and macro and len(words) == 2:
            pin = words[1]
            section = "pin"
            if pin in directions:
                raise CheckError(f"{path.name}:{number}: pin {pin} appears twice")
            directions[pin] = None
        elif keyword == "DIRECTION" and pin and len(words) == 3:
            directions[pin] = words[1].lower()
        elif keyword == "USE" and pin and len(words) == 3:
            uses[pin] = words[1]
        elif keyword == "PORT" and pin:
            pass
        elif keyword == "OBS" and macro and len(words) == 1:
            section = "obs"
            pin = None
        elif keyword == "LAYER" and section and len(words) == 3:
            layer = words[1]
        elif keyword == "RECT" and layer and len(words) == 6 and words[5] == ";":
            box = [coordinate(value, number) for value in words[1:5]]
            box = [min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3])]
            if section == "pin" and pin:
                pins[pin].append((layer, box))
            elif section == "obs":
                obstructions[layer].append(box)
            else:
                raise CheckError(f"{path.name}:{number}: rectangle outside a pin or OBS")
        else:
            raise CheckError(f"{path.name}:{number}: unparsed line '{line.strip()[:80]}'")
    if lef_units is None:
        raise CheckError(f"{path.name} has no DATABASE MICRONS")
    if size is None:
        raise CheckError(f"{path.name} has no SIZE")
    return macros, size, directions, uses, pins, obstructions


def touches(box, edge, width, height):
    inside = box[0] >= 0 and box[1] >= 0 and box[2] <= width and box[3] <= height and box[0] < box[2] and box[1] < box[3]
    side = {"north": box[3] == height, "south": box[1] == 0, "west": box[0] == 0, "east": box[2] == width}
    return inside and side[edge]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# Cells of the grid spanned by every rectangle edge, each marked covered or
# not. Areas come back in dbu squared.
def coverage(boxes, wanted, width, height):
    xs = sorted({0, width, *(value for box in boxes + wanted for value in (box[0], box[2]) if 0 <= value <= width)})
    ys = sorted({0, height, *(value for box in boxes + wanted for value in (box[1], box[3]) if 0 <= value <= height)})
    missing = extra = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cell = (x0, y0, x1, y1)
            covered = any(overlaps(cell, box) for box in boxes)
            needed = any(overlaps(cell, box) for box in wanted)
            area = (x1 - x0) * (y1 - y0)
            if needed and not covered:
                missing += area
            elif covered and not needed:
                extra += area
    return missing, extra


def free_boxes(width, height, bands):
    free = []
    for band in bands:
        x0, y0, x1, y1 = band
        if x1 - x0 > y1 - y0:
            free.append(("y", y0, y1))
        else:
            free.append(("x", x0, x1))
    axis = {kind for kind, _, _ in free}
    if len(axis) != 1:
        raise CheckError("the bands of one layer run both ways")
    spans = sorted((low, high) for _, low, high in free)
    limit = height if "y" in axis else width
    boxes = []
    start = 0
    for low, high in spans + [(limit, limit)]:
        if low > start:
            boxes.append((start, low))
        start = max(start, high)
    if "y" in axis:
        return [[0, low, width, high] for low, high in boxes]
    return [[low, 0, high, height] for low, high in boxes]


def check_lef(report, lef_path, ports, layout, bands):
    dbu = layout["dbu"]
    die = layout["die"]
    um = lambda value: f"{value / dbu:.3f}"
    macros, size, directions, uses, pins, obstructions = read_lef(lef_path, dbu)

    report.item("lef macros", f"{len(macros)} ({' '.join(macros)})", macros == [TOP])
    width, height = die[2] - die[0], die[3] - die[1]
    report.item("lef size against database die", f"{um(size[0])} x {um(size[1])} um, die {um(width)} x {um(height)} um",
                size == (width, height))

    supplies = {name for name, use in uses.items() if use in ("POWER", "GROUND")}
    signals = {name: direction for name, direction in directions.items() if name not in supplies}
    power = sorted(name for name in supplies if uses[name] == "POWER")
    ground = sorted(name for name in supplies if uses[name] == "GROUND")
    report.item("lef supply pins", f"power {' '.join(power) or '-'}, ground {' '.join(ground) or '-'}",
                bool(power) and bool(ground))

    # Pins against the netlist
    missing = set(ports) - set(signals)
    extra = set(signals) - set(ports)
    turned = {name for name in set(ports) & set(signals) if signals[name] != ports[name]}
    figure = f"{len(signals)} pins, {len(ports)} ports, {len(missing)} missing, {len(extra)} extra, {len(turned)} direction"
    for label, group in (("missing", missing), ("extra", extra), ("direction", turned)):
        if group:
            figure += f"; {label}: {names(group)}"
    report.item("lef pins against netlist", figure, signals and not missing and not extra and not turned)

    shapeless = {name for name in directions if not pins[name]}
    report.item("lef pins with a shape", f"{len(directions) - len(shapeless)} of {len(directions)}"
                + (f"; none: {names(shapeless)}" if shapeless else ""), directions and not shapeless)

    # Pin plan
    placed = defaultdict(int)
    off_plan = defaultdict(set)
    unplanned = set()
    for name in signals:
        base = name.split("[")[0]
        rules = [(edge, layer) for pattern, edge, layer in PIN_PLAN if re.fullmatch(pattern, base)]
        if len(rules) != 1:
            unplanned.add(name)
            continue
        edge, layer = rules[0]
        shapes = pins[name]
        if shapes and all(shape_layer == layer and touches(box, edge, width, height) for shape_layer, box in shapes):
            placed[edge] += 1
        else:
            off_plan[edge].add(name)
    for pattern, edge, layer in PIN_PLAN:
        total = placed[edge] + len(off_plan[edge])
        figure = f"{total} pins, {len(off_plan[edge])} off the edge or layer"
        if off_plan[edge]:
            figure += f": {names(off_plan[edge])}"
        report.item(f"lef pins {edge} {layer}", figure, total > 0 and not off_plan[edge])
    report.item("lef pins outside the pin plan", f"{len(unplanned)}" + (f": {names(unplanned)}" if unplanned else ""),
                not unplanned)

    # Reserved bands
    local = {layer: [[box[0] - die[0], box[1] - die[1], box[2] - die[0], box[3] - die[1]] for box in boxes]
             for layer, boxes in bands.items()}
    pin_hits = sorted({name for name, shapes in pins.items() for layer, box in shapes
                       if any(overlaps(box, band) for band in local.get(layer, []))})
    report.item("lef pin shapes in a band", f"{len(pin_hits)}" + (f": {names(pin_hits)}" if pin_hits else ""),
                not pin_hits)
    obs_hits = [(layer, box) for layer, boxes in obstructions.items() for box in boxes
                if any(overlaps(box, band) for band in local.get(layer, []))]
    figure = f"{len(obs_hits)}"
    if obs_hits:
        layer, box = obs_hits[0]
        figure += f": {layer} ({' '.join(um(value) for value in box)})"
    report.item("lef OBS rectangles in a band", figure, not obs_hits)

    # Blockage cover
    whole = [[0, 0, width, height]]
    area = lambda value: f"{value / dbu / dbu:.3f}"
    for layer in BLOCKED_LAYERS:
        missing_area, _ = coverage(obstructions.get(layer, []), whole, width, height)
        report.item(f"lef OBS {layer} over the die", f"{area(missing_area)} um2 open", missing_area == 0)
    for layer in bands:
        wanted = free_boxes(width, height, local[layer])
        missing_area, extra_area = coverage(obstructions.get(layer, []), wanted, width, height)
        report.item(f"lef OBS {layer} outside its bands",
                    f"{len(local[layer])} bands, {area(missing_area)} um2 open outside, {area(extra_area)} um2 blocked inside",
                    missing_area == 0 and extra_area == 0)


# ----------------------------------------------------------------------------
# Liberty timing models
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = []
        self.groups = []

    def attribute(self, name):
        return next((value for key, value in self.attributes if key == name), None)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text.strip().strip('"').strip()


def read_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match[0].count("\n"), text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    root = Group("file", "")
    stack = [root]
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if match := re.fullmatch(r"(\w+)\s*\((.*)\)\s*\{", line):
            group = Group(match[1], unquote(match[2]))
            stack[-1].groups.append(group)
            stack.append(group)
        elif line == "}":
            if len(stack) == 1:
                raise CheckError(f"{path.name}:{number}: '}}' closes no group")
            stack.pop()
        elif match := re.fullmatch(r"(\w+)\s*:\s*(.*?)\s*;?", line):
            stack[-1].attributes.append((match[1], unquote(match[2])))
        elif match := re.fullmatch(r"(\w+)\s*\((.*)\)\s*;?", line):
            stack[-1].attributes.append((match[1], match[2]))
        else:
            raise CheckError(f"{path.name}:{number}: unparsed line '{line[:80]}'")
    if len(stack) != 1:
        raise CheckError(f"{path.name}: group {stack[-1].kind}({stack[-1].arguments}) is not closed")
    return root


def bus_bits(library, bus, path):
    kind = bus.attribute("bus_type")
    types = [group for group in library.children("type") if group.arguments == kind]
    if len(types) != 1:
        raise CheckError(f"{path.name}: bus {bus.arguments} has no type {kind}")
    try:
        msb, lsb = int(types[0].attribute("bit_from")), int(types[0].attribute("bit_to"))
    except (TypeError, ValueError):
        raise CheckError(f"{path.name}: type {kind} has no bit range")
    return expand(bus.arguments, msb, lsb)


def liberty_pins(library, cell, path):
    pins = {}
    clocks = set()
    arcs = []
    for pin in cell.children("pin"):
        pins[pin.arguments] = pin.attribute("direction")
        if pin.attribute("clock") == "true":
            clocks.add(pin.arguments)
        arcs += [(pin.arguments, timing.attribute("related_pin")) for timing in pin.children("timing")]
    for bus in cell.children("bus"):
        bits = bus_bits(library, bus, path)
        direction = bus.attribute("direction")
        for bit in bits:
            pins[bit] = direction
        if bus.attribute("clock") == "true":
            clocks.update(bits)
        arcs += [(bus.arguments, timing.attribute("related_pin")) for timing in bus.children("timing")]
        for pin in bus.children("pin"):
            if pin.arguments not in bits:
                raise CheckError(f"{path.name}: bus {bus.arguments} holds a pin {pin.arguments} outside its range")
            pins[pin.arguments] = pin.attribute("direction") or direction
            if pin.attribute("clock") == "true":
                clocks.add(pin.arguments)
            arcs += [(pin.arguments, timing.attribute("related_pin")) for timing in pin.children("timing")]
    return pins, clocks, arcs


def check_liberty(report, corner, path, ports, design_clocks):
    label = f"lib {corner}"
    root = read_liberty(path)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise CheckError(f"{path.name} holds {len(libraries)} libraries")
    library = libraries[0]
    cells = [cell.arguments for cell in library.children("cell")]
    report.item(f"{label} cells", f"{len(cells)} ({' '.join(cells)}) in library {library.arguments}", cells == [TOP])
    if TOP not in cells:
        return
    cell = library.children("cell")[cells.index(TOP)]
    pins, clocks, arcs = liberty_pins(library, cell, path)

    missing = set(ports) - set(pins)
    extra = set(pins) - set(ports)
    turned = {name for name in set(ports) & set(pins) if pins[name] != ports[name]}
    figure = f"{len(pins)} pins, {len(missing)} missing, {len(extra)} extra, {len(turned)} direction"
    for name, group in (("missing", missing), ("extra", extra), ("direction", turned)):
        if group:
            figure += f"; {name}: {names(group)}"
    report.item(f"{label} pins against netlist", figure, pins and not missing and not extra and not turned)

    supplies = {group.arguments: group.attribute("pg_type") for group in cell.children("pg_pin")}
    figure = ", ".join(f"{name} {kind}" for name, kind in sorted(supplies.items())) or "none"
    report.item(f"{label} supply pins", figure, supplies == SUPPLIES)

    report.item(f"{label} clock pins", f"{' '.join(sorted(clocks)) or '-'}, design.json {' '.join(sorted(design_clocks))}",
                clocks == design_clocks)

    related = [(pin, name) for pin, names_text in arcs if names_text for name in names_text.split()]
    buses = {bit.split("[")[0] for bit in pins if "[" in bit}
    strangers = {f"{pin} -> {name}" for pin, name in related if name not in pins and name not in buses}
    figure = f"{len(arcs)} arcs, {len(related)} related pins, {len(strangers)} not on the cell"
    if strangers:
        figure += f": {names(strangers)}"
    report.item(f"{label} arcs", figure, arcs and related and not strangers)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def read_layout(path):
    layout = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or (words[0], len(words)) not in (("dbu", 2), ("die", 5), ("core", 5)):
            raise CheckError(f"{path.name}:{number}: unparsed line '{line[:80]}'")
        layout[words[0]] = [int(value) for value in words[1:]]
    if len(layout) != 3:
        raise CheckError(f"{path.name} is incomplete")
    return layout


def main(argv=None):
    parser = argparse.ArgumentParser(description="Hand-off LEF and Liberty views against the netlist and the die.")
    parser.add_argument("--db", type=Path, default=ROOT / "build/flow/final.odb", help="routed database, for the die")
    parser.add_argument("--lef", type=Path, default=ROOT / f"build/handoff/{TOP}.lef")
    parser.add_argument("--netlist", type=Path, default=ROOT / f"build/handoff/{TOP}.v")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/handoff_views")
    options = parser.parse_args(argv)
    work = options.work
    work.mkdir(parents=True, exist_ok=True)
    report = Report()

    print(f"handoff_views: {options.lef}, {options.netlist}, die of {options.db}")

    try:
        ports = netlist_ports(options.netlist)
        print(f"  netlist {TOP}: {len(ports)} port bits")
    except CheckError as error:
        report.cannot_run("netlist ports", error)
        ports = None

    # Abstract
    try:
        if ports is None:
            raise CheckError("no netlist ports to compare with")
        if not options.db.is_file():
            raise CheckError(f"{options.db} is missing")
        out = work / "layout.txt"
        out.unlink(missing_ok=True)
        run_openroad(ROOT / "checks/handoff_views.tcl",
                     {"VIEWS_DB": str(options.db.resolve()), "VIEWS_OUT": str(out.resolve())}, work / "openroad.log")
        layout = read_layout(out)
        bands, _ = read_rules(work, {name: values for name, values in layout.items()})
        layout["dbu"] = layout["dbu"][0]
        check_lef(report, options.lef, ports, layout, {layer: [band["box"] for band in entries]
                                                       for layer, entries in bands.items()})
    except CheckError as error:
        report.cannot_run("lef", error)

    # Timing models
    try:
        clocks = {clock["port"] for clock in json.loads(read_text(ROOT / "design.json"))["clocks"]}
    except (CheckError, ValueError, KeyError, TypeError) as error:
        report.cannot_run("design.json clocks", error)
        clocks = None
    models = {}
    for argument in options.liberty:
        corner, _, path = argument.partition("=")
        if not path:
            report.cannot_run("lib arguments", f"'{argument}' is not CORNER=FILE")
            continue
        models[corner] = Path(path)
    unknown = set(models) - set(CORNERS)
    if unknown:
        report.cannot_run("lib corners", f"{' '.join(sorted(unknown))} not among {' '.join(CORNERS)}")
    for corner in CORNERS:
        path = models.get(corner)
        try:
            if path is None:
                raise CheckError("no file given")
            if not path.is_file():
                raise CheckError(f"{path} is missing")
            if ports is None or clocks is None:
                raise CheckError("no netlist ports or clocks to compare with")
            print(f"  lib {corner}: {path}")
            check_liberty(report, corner, path, ports, clocks)
        except CheckError as error:
            report.cannot_run(f"lib {corner}", error)

    if report.failed:
        shown = ", ".join(report.failed[:6]) + (", ..." if len(report.failed) > 6 else "")
        print(f"handoff_views: FAIL ({shown})")
        return 1
    print("handoff_views: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
