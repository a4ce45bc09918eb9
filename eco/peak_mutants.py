#!/usr/bin/env python3
# ============================================================================
# peak_mutants.py -- mutation check of the BUFFER_PEAK logic
# ============================================================================

import argparse
import concurrent.futures
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PKG = "rtl/ilkrx_pkg.sv"
REGS = "rtl/ilkrx_regs.sv"

# ============================================================================
# Runs
# ============================================================================

# Cheapest first, since a mutant stops at its first failing run
RUNS = {
    "overflow":   "+test=overflow",
    "apb_reset":  "+test=apb_reset",
    "stall":      "+test=stall",
    "registers":  "+test=registers",
    "core_reset": "+test=core_reset",
}
RUN_SECONDS = 300

# ============================================================================
# Mutants
# ============================================================================

OFFSET = "localparam logic [11:0] REG_BUFFER_PEAK  = 12'h02C;"
CLEAR = "assign peak_clear = register_write && (access_address == REG_COUNT_CLEAR) && access_wdata[7];"
RESET = "if (rst) begin\n      buffer_peak <= '0;"
UPDATE = "end else if (peak_clear || (occupancy > buffer_peak)) begin"
LOAD = "buffer_peak <= occupancy;"
DECODE = "read_peak      <= access_address == REG_BUFFER_PEAK;"


def clear_with(new):
    return [(REGS, CLEAR, "assign peak_clear = " + new + ";")]


def update_with(new):
    return [(REGS, UPDATE, "end else if (" + new + ") begin")]


MUTANTS = []

for bit in range(12):
    MUTANTS.append((f"offset_bit{bit}", [(PKG, OFFSET, OFFSET.replace("12'h02C", "12'h%03X" % (0x02C ^ (1 << bit))))]))

MUTANTS += [
    ("clear_stuck0",          clear_with("1'b0")),
    ("clear_stuck1",          clear_with("1'b1")),
    ("clear_write_stuck1",    clear_with("1'b1 && (access_address == REG_COUNT_CLEAR) && access_wdata[7]")),
    ("clear_address_inverted", clear_with("register_write && (access_address != REG_COUNT_CLEAR) && access_wdata[7]")),
    ("clear_address_stuck1",  clear_with("register_write && (1'b1) && access_wdata[7]")),
    ("clear_data_stuck1",     clear_with("register_write && (access_address == REG_COUNT_CLEAR) && 1'b1")),
    ("clear_first_or",        clear_with("register_write || (access_address == REG_COUNT_CLEAR) && access_wdata[7]")),
    ("clear_second_or",       clear_with("register_write && (access_address == REG_COUNT_CLEAR) || access_wdata[7]")),
]

for index in (6, 5, 3, 15, 23):
    MUTANTS.append((f"clear_index{index}",
                    clear_with(f"register_write && (access_address == REG_COUNT_CLEAR) && access_wdata[{index}]")))

MUTANTS += [
    ("reset_lost",            [(REGS, RESET + "\n    " + UPDATE, "if (peak_clear || (occupancy > buffer_peak)) begin")]),
    ("reset_stuck1",          [(REGS, RESET, "if (1'b1) begin\n      buffer_peak <= '0;")]),
    ("reset_value_01",        [(REGS, RESET, "if (rst) begin\n      buffer_peak <= 8'h01;")]),
    ("reset_value_80",        [(REGS, RESET, "if (rst) begin\n      buffer_peak <= 8'h80;")]),
    ("update_and",            update_with("peak_clear && (occupancy > buffer_peak)")),
    ("compare_less",          update_with("peak_clear || (occupancy < buffer_peak)")),
    ("compare_inverted",      update_with("peak_clear || (occupancy <= buffer_peak)")),
    ("compare_stuck0",        update_with("peak_clear || (1'b0)")),
    ("compare_stuck1",        update_with("peak_clear || (1'b1)")),
    ("clear_loads_ones",      [(REGS, LOAD, "buffer_peak <= peak_clear ? 8'hFF : occupancy;")]),
    ("decode_stuck0",         [(REGS, DECODE, "read_peak      <= 1'b0;")]),
    ("decode_stuck1",         [(REGS, DECODE, "read_peak      <= 1'b1;")]),
    ("decode_inverted",       [(REGS, DECODE, "read_peak      <= access_address != REG_BUFFER_PEAK;")]),
]

# Stuck bits of the register, forced at its D input in both branches
for bit in range(8):
    mask = 1 << bit
    MUTANTS.append((f"peak_bit{bit}_stuck0", [(REGS, LOAD, "buffer_peak <= occupancy & 8'h%02X;" % (0xFF ^ mask))]))
    MUTANTS.append((f"peak_bit{bit}_stuck1", [(REGS, RESET, "if (rst) begin\n      buffer_peak <= 8'h%02X;" % mask),
                                              (REGS, LOAD, "buffer_peak <= occupancy | 8'h%02X;" % mask)]))

# Not run, with the reason why no port can tell them from the design
EQUIVALENT = [
    ("compare_greater_equal",
     "occupancy >= buffer_peak loads the value the register already holds when the two are equal"),
    ("clear_loads_zero",
     "the 0 lasts one clk cycle and is then replaced by that cycle's occupancy, the same result as a clear landing one "
     "cycle later, which the 3 to 5 pclk cycles of a write leave open"),
    ("read_priority_first",
     "read_peak is decoded from the full address like every other select, so no other select is high with it"),
    ("read_priority_after_status",
     "read_peak is decoded from the full address like every other select, so no other select is high with it"),
    ("read_whole_word",
     "read_value is 0 before the multiplexer, so writing {24'h0, buffer_peak} gives the same word"),
]

# ============================================================================
# Build and run
# ============================================================================


def apply_edits(tree, edits):
    for name, old, new in edits:
        path = tree / name
        text = path.read_text()
        count = text.count(old)
        if count != 1:
            raise RuntimeError(f"edit of {name} matches {count} times: {old!r}")
        path.write_text(text.replace(old, new))


def build(tree, jobs):
    rtl = ["rtl/ilkrx_pkg.sv"] + sorted(str(p.relative_to(tree)) for p in (tree / "rtl").glob("*.sv")
                                        if p.name != "ilkrx_pkg.sv")
    rtl += sorted(str(p.relative_to(tree)) for p in (tree / "rtl/model").glob("*.sv"))
    bench = ["tb/ilkrx_tb_pkg.sv", "tb/ilkrx_tb_model_pkg.sv", "tb/ilkrx_tb.sv"]

    # The C++ is compiled at -O0. The optimized build takes over eight
    # minutes a mutant, and the simulation does not depend on it.
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "ilkrx_tb", "-o", "bench", "--Mdir", "obj", "-j", str(jobs),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + rtl + bench
    with open(tree / "build.log", "w") as log:
        result = subprocess.run(command, cwd=tree, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode == 0


def run_passes(log_text):
    lines = [line for line in log_text.splitlines() if line.strip() and not line.startswith("-")]
    return bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in log_text and "%Error" not in log_text


def first_failure(log_text):
    for line in log_text.splitlines():
        if line.startswith("BENCH FAIL") or "%Error" in line:
            return line.strip()
    return "no BENCH PASS"


def run_bench(tree, run):
    command = [str(tree / "obj/bench"), "+verilator+seed+1"] + RUNS[run].split() + ["+period_ns=0.952"]
    try:
        result = subprocess.run(command, cwd=tree, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=RUN_SECONDS)
        text = result.stdout.decode(errors="replace")
    except subprocess.TimeoutExpired:
        return False, f"hung for {RUN_SECONDS} s"
    (tree / f"{run}.log").write_text(text)
    if run_passes(text):
        return True, ""
    return False, first_failure(text)


def prepare(build_root, name, tb_source, edits):
    tree = build_root / name
    if tree.exists():
        shutil.rmtree(tree)
    tree.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", tree / "rtl")
    shutil.copytree(tb_source, tree / "tb")
    apply_edits(tree, edits)
    return tree


def judge(build_root, name, tb_source, edits, runs, jobs, every_run=False):
    start = time.time()
    tree = prepare(build_root, name, tb_source, edits)
    if not build(tree, jobs):
        return name, "caught", "build failed", time.time() - start
    verdict = ("survived", "every run passed")
    for run in runs:
        passed, reason = run_bench(tree, run)
        if not passed and verdict[0] == "survived":
            verdict = ("caught", f"{run}: {reason}")
        if not passed and not every_run:
            break
    shutil.rmtree(tree / "obj", ignore_errors=True)
    return name, verdict[0], verdict[1], time.time() - start

# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description="Mutation check of the BUFFER_PEAK logic")
    parser.add_argument("build", type=Path, help="scratch folder for the mutant trees")
    parser.add_argument("--tb", type=Path, default=ROOT / "tb", help="bench folder to copy, tb/ of this tree by default")
    parser.add_argument("--workers", type=int, default=4, help="mutants built and run at once, 4 threads in all")
    parser.add_argument("--only", default="", help="comma-separated mutant names")
    args = parser.parse_args()

    build_root = args.build.resolve()
    build_root.mkdir(parents=True, exist_ok=True)
    selected = MUTANTS
    if args.only:
        wanted = args.only.split(",")
        selected = [m for m in MUTANTS if m[0] in wanted]
        unknown = set(wanted) - {m[0] for m in MUTANTS}
        if unknown:
            sys.exit(f"unknown mutants: {', '.join(sorted(unknown))}")

    # Every edit must apply before anything is built
    bad_edits = []
    for name, edits in selected:
        try:
            prepare(build_root, name, args.tb, edits)
        except RuntimeError as error:
            bad_edits.append((name, str(error)))
    for name, error in bad_edits:
        print(f"EDIT FAILED {name}: {error}")
    if bad_edits:
        return 1

    # Unmutated bench, every run
    print(f"bench from {args.tb}")
    name, verdict, reason, seconds = judge(build_root, "unmutated", args.tb, [], list(RUNS), 4, every_run=True)
    logs = {run: build_root / "unmutated" / f"{run}.log" for run in RUNS}
    baseline_failed = [run for run in RUNS if not (logs[run].exists() and run_passes(logs[run].read_text()))]
    for run in RUNS:
        state = "FAIL" if run in baseline_failed else "pass"
        print(f"unmutated {run:<11} {state}")
    runs = [run for run in RUNS if run not in baseline_failed]
    if baseline_failed:
        print(f"UNMUTATED BENCH FAILS in {', '.join(baseline_failed)}; mutants are judged on the other runs")
    if not runs:
        return 1

    # Mutants
    results = []
    jobs = max(1, 4 // args.workers)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.workers) as pool:
        futures = [pool.submit(judge, build_root, name, args.tb, edits, runs, jobs) for name, edits in selected]
        for future in concurrent.futures.as_completed(futures):
            name, verdict, reason, seconds = future.result()
            print(f"{name:<24} {verdict:<9} {seconds:5.0f} s  {reason}", flush=True)
            results.append((name, verdict, reason))

    # Summary
    order = {m[0]: i for i, m in enumerate(MUTANTS)}
    results.sort(key=lambda r: order[r[0]])
    survivors = [r[0] for r in results if r[1] != "caught"]
    print()
    print(f"{'Mutant':<24} Verdict")
    for name, verdict, reason in results:
        print(f"{name:<24} {verdict:<9} {reason}")
    for name, reason in EQUIVALENT:
        print(f"{name:<24} {'not run':<9} equivalent: {reason}")
    print()
    print(f"{len(results) - len(survivors)} of {len(results)} caught, {len(survivors)} survived, "
          f"{len(EQUIVALENT)} equivalent not run")
    if survivors:
        print("SURVIVORS: " + ", ".join(survivors))
    return 1 if survivors or baseline_failed else 0


if __name__ == "__main__":
    sys.exit(main())
