#!/usr/bin/env python3
# ============================================================================
# run.py -- Icarus four-state reset check, RTL or netlist
# ============================================================================

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
BENCH = HERE / "ilkrx_xcheck_tb.sv"
MACRO_MODEL = ROOT / "rtl/model/fakeregfile_128x64.sv"
GATE_MODEL = ROOT / "rtl/model/ICGx1_ASAP7_75t_R.sv"
CELL_MODELS = Path("/opt/orfs/flow/platforms/asap7/verilog/stdcell")
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")
OUTPUTS = ("seg_valid", "seg_enable", "seg_sop", "seg_eop", "seg_error",
           "fc_chan_xoff", "fc_link_xoff", "apb_pready", "apb_pslverr")
CHECKED = (*OUTPUTS, *(f"{name} in reset" for name in OUTPUTS),
           "output beats", "APB write", "ID read", "channels")
SECONDS = 900


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

def rtl_sources(design_path):
    try:
        design = json.loads(design_path.read_text())
    except OSError as error:
        raise CheckError(f"cannot read {design_path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise CheckError(f"{design_path} is not JSON: {error}")
    files = design.get("files")
    if not files:
        raise CheckError(f"{design_path} lists no files")
    sources = [ROOT / name for name in files]
    for model in (MACRO_MODEL, GATE_MODEL):
        if model not in sources:
            sources.append(model)
    includes = [ROOT / name for name in design.get("inc") or []]
    defines = design.get("defines") or {}
    if isinstance(defines, dict):
        defines = [f"{name}={value}" for name, value in defines.items()]
    text = "\n".join(path.read_text() for path in sources if path.exists())
    header = re.search(r"^\s*module\s+ilkrx\b(.*?)\);", text, re.S | re.M)
    match = header and re.search(r"\bNUM_CHANNELS\s*=\s*(\d+)", header[1])
    if not match:
        raise CheckError("no NUM_CHANNELS default in the header of module ilkrx")
    return sources, includes, [f"-D{define}" for define in defines], int(match[1])


def cell_modules(paths):
    modules = {}
    for path in paths:
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", text, re.S | re.M):
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", match[3], re.M):
                for port in declaration[2].split(","):
                    directions[port.strip()] = declaration[1]
            ports = [port.strip() for port in match[2].split(",") if port.strip()]
            modules[match[1]] = [(port, directions.get(port, "input")) for port in ports]
    return modules


# Only the RVT models ship, so LVT and SLVT masters get wrappers around them
# and physical-only cells get empty modules.
def netlist_sources(netlist, build):
    try:
        text = netlist.read_text()
    except OSError as error:
        raise CheckError(f"cannot read {netlist}: {error.strerror}")
    match = re.search(r"output\s*\[(\d+):0\]\s*fc_chan_xoff\b", text)
    if not match:
        raise CheckError(f"{netlist} has no fc_chan_xoff output bus")
    channels = int(match[1]) + 1

    models = sorted(CELL_MODELS.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not models:
        raise CheckError(f"no ASAP7 cell models in {CELL_MODELS}")
    modules = cell_modules(models)
    lines = []
    missing = []
    for master in sorted(set(re.findall(r"\b(\w+)_ASAP7_75t_(L|R|SL)\b", text))):
        name = f"{master[0]}_ASAP7_75t_{master[1]}"
        base = f"{master[0]}_ASAP7_75t_R"
        if name in modules:
            continue
        if master[0].startswith(PHYSICAL_CELLS):
            lines += [f"module {name};", "endmodule", ""]
        elif base in modules:
            ports = modules[base]
            lines.append(f"module {name} ({', '.join(port for port, _ in ports)});")
            lines += [f"  {direction} {port};" for port, direction in ports]
            connections = ", ".join(f".{port}({port})" for port, _ in ports)
            lines += [f"  {base} u_model ({connections});", "endmodule", ""]
        else:
            missing.append(name)
    if missing:
        raise CheckError(f"no cell model for {len(missing)} masters: {' '.join(missing[:8])}")
    wrappers = build / "cell_flavours.v"
    wrappers.write_text("\n".join(lines) + "\n")
    return [netlist, *models, wrappers, MACRO_MODEL], [], [], channels


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def run(command, log, cwd):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=SECONDS)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran past {SECONDS} s")
    log.write_text(result.stdout + result.stderr)
    return result


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check that no control output of ilkrx is X or Z after reset.")
    parser.add_argument("--netlist", type=Path, help="gate netlist (default: the RTL of design.json)")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--build", type=Path, default=ROOT / "build/checks/reset_xcheck")
    options = parser.parse_args(argv)
    view = "netlist" if options.netlist else "rtl"
    build = options.build / view
    build.mkdir(parents=True, exist_ok=True)

    try:
        for path in (BENCH, MACRO_MODEL, GATE_MODEL):
            if not path.exists():
                raise CheckError(f"{path} is missing")
        if options.netlist:
            sources, includes, defines, channels = netlist_sources(options.netlist.resolve(), build)
        else:
            sources, includes, defines, channels = rtl_sources(options.design.resolve())
        absent = [str(path) for path in sources if not path.exists()]
        if absent:
            raise CheckError(f"missing sources: {' '.join(absent[:4])}")

        # Compile
        image = build / "xcheck.vvp"
        image.unlink(missing_ok=True)
        command = ["iverilog", "-g2012", "-o", str(image), "-s", "ilkrx_xcheck_tb",
                   f"-DXCHECK_CHANNELS={channels}", *defines, *[f"-I{path}" for path in includes],
                   str(BENCH), *map(str, sources)]
        result = run(command, build / "compile.log", ROOT)
        if result.returncode != 0 or not image.exists():
            errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
            raise CheckError("iverilog failed: " + (errors[0] if errors else f"exit {result.returncode}"))
        mismatches = [line for line in result.stderr.splitlines() if re.search(r"expects \d+ bits|[Pp]adding", line)]
        if mismatches:
            raise CheckError(f"port width mismatch: {mismatches[0]}")

        # Simulate
        result = run(["vvp", "-n", str(image)], build / "sim.log", ROOT)
        lines = [line for line in result.stdout.splitlines() if line.startswith("XCHECK")]
    except CheckError as error:
        print(f"reset_xcheck {view}: cannot run: {error}")
        print(f"reset_xcheck {view}: FAIL")
        return 1

    print(f"reset_xcheck {view}: {len(sources)} sources, {channels} channels, log in {build}")
    for line in lines:
        if line not in ("XCHECK PASS", "XCHECK FAIL"):
            print("  " + line.removeprefix("XCHECK "))
    results = {name: [line for line in lines if re.match(rf"XCHECK {re.escape(name)}\s\s", line)] for name in CHECKED}
    unread = [name for name in CHECKED if not results[name]]
    if unread:
        print(f"reset_xcheck {view}: no result for {', '.join(unread)}")
    for name in CHECKED:
        if any(line.endswith("FAIL") for line in results[name]):
            print(f"reset_xcheck {view}: {name} FAIL")
    passed = result.returncode == 0 and not unread and lines[-1:] == ["XCHECK PASS"]
    print(f"reset_xcheck {view}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
