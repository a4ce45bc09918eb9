#!/usr/bin/env python3
# ============================================================================
# clock_tree.py -- clock skew and insertion delay at every corner
# ============================================================================

import argparse
import math
import sys
from pathlib import Path

from db_cells import CheckError, run_openroad

ROOT = Path(__file__).resolve().parents[1]
CORNERS = {"SS": "0.63 V, 100 C", "TT": "0.70 V, 25 C", "FF": "0.77 V, 0 C"}
SKEW_LIMIT_PS = 80.0
INSERTION_LIMIT_PS = 350.0


def read_sinks(path):
    sinks = {"registers": {}, "macros": {}, "others": {}}
    header = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] == "corner" and len(words) == 4:
            header = words[1:3]
            continue
        if words[0] != "sink" or len(words) != 4 or words[1] not in sinks:
            raise CheckError(f"{path.name}: unparsed line '{line[:80]}'")
        try:
            latency = float(words[3])
        except ValueError:
            latency = math.nan
        if not math.isfinite(latency):
            raise CheckError(f"{path.name}: no clock arrival at {words[2]} ({words[3]})")
        sinks[words[1]][words[2]] = latency
    if header is None:
        raise CheckError(f"{path.name} has no corner line")
    return header[1], sinks


def spread(values):
    return max(values), min(values), sum(values) / len(values)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Clock skew and insertion delay of one clock at SS, TT and FF.")
    parser.add_argument("database", type=Path, help="database after clock tree synthesis (.odb)")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                        help="parasitics of a corner; corners without one use a placement estimate")
    parser.add_argument("--port", default="clk")
    parser.add_argument("--period-ps", type=float, default=952.0)
    parser.add_argument("--work", type=Path, default=None,
                        help="folder of the corner files (default build/checks/clock_tree/PORT)")
    options = parser.parse_args(argv)
    work = options.work or ROOT / "build/checks/clock_tree" / options.port
    work.mkdir(parents=True, exist_ok=True)

    print(f"clock_tree: {options.database}, clock {options.port}, late rise arrival at each sink, no derates")
    failed = False
    try:
        spefs = dict(argument.split("=", 1) for argument in options.spef)
    except ValueError:
        spefs = None
    if spefs is None or not set(spefs) <= set(CORNERS):
        print(f"clock_tree: cannot run: --spef takes CORNER=FILE with a corner of {' '.join(CORNERS)}")
        print("clock_tree: FAIL")
        return 1

    for corner in CORNERS:
        out = work / f"{corner}.sinks.txt"
        out.unlink(missing_ok=True)
        try:
            if not options.database.is_file():
                raise CheckError(f"{options.database} is missing")
            spef = spefs.get(corner, "")
            if spef and not Path(spef).is_file():
                raise CheckError(f"{spef} is missing")
            run_openroad(ROOT / "checks/clock_tree.tcl",
                         {"CLOCK_DB": str(options.database.resolve()), "CLOCK_CORNER": corner,
                          "CLOCK_PORT": options.port, "CLOCK_PERIOD_PS": f"{options.period_ps:g}",
                          "CLOCK_SPEF": str(Path(spef).resolve()) if spef else "", "CLOCK_OUT": str(out.resolve())},
                         work / f"{corner}.log")
            parasitics, sinks = read_sinks(out)
            latencies = list(sinks["registers"].values()) + list(sinks["macros"].values())
            if not latencies:
                raise CheckError("the clock reaches no register or macro clock pin")
        except CheckError as error:
            print(f"  {corner}  cannot run: {error}")
            failed = True
            continue

        high, low, mean = spread(latencies)
        skew = high - low
        print(f"  {corner}  {CORNERS[corner]}, parasitics {parasitics}, {len(sinks['registers'])} register and "
              f"{len(sinks['macros'])} macro clock pins")
        for kind, label in (("registers", "registers "), ("macros", "macro pins")):
            if sinks[kind]:
                kind_high, kind_low, kind_mean = spread(list(sinks[kind].values()))
                print(f"  {corner}  {label}  max {kind_high:7.1f}  min {kind_low:7.1f}  mean {kind_mean:7.1f} ps")
        if sinks["others"]:
            print(f"  {corner}  {len(sinks['others'])} other pins on the clock, not counted: "
                  f"{' '.join(sorted(sinks['others'])[:4])}")
        for figure, value, limit in (("insertion", high, INSERTION_LIMIT_PS), ("skew", skew, SKEW_LIMIT_PS)):
            verdict = "pass" if value <= limit else "FAIL"
            failed |= verdict == "FAIL"
            print(f"  {corner}  {figure:<10}{value:7.1f} ps  limit {limit:.0f}  {verdict}")

    print(f"clock_tree: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
