#!/usr/bin/env python3
# ============================================================================
# frozen.py -- frozen table of the BUFFER_PEAK ECO's sign-off
# ============================================================================

import argparse
import sys
from pathlib import Path

HEADER = """\
# ============================================================================
# frozen.toml -- frozen layout of release 1.0.1 for the BUFFER_PEAK ECO
# ============================================================================
# Written by eco/frozen.py from the ECO's list of swept cells
# (build/eco/build/flow/reports/peak_removed_cells.txt). Do not edit.

[frozen]
start  = "build/flow/final.odb"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
"""

FLOPS = ("The nine BUFFER_PEAK flops are new sinks of the clock tree, each on the \\\n"
         "nearest ungated leaf net of clk.")
SWEPT = (" The other names are the cells of release 1.0.1 that \\\n"
         "the ECO swept, which drive nothing once the patch feeds access_rdata[7:0].")


def render(removed):
    lines = [HEADER]
    lines.append('reason = """' + FLOPS + (SWEPT if removed else "") + '"""\n')
    lines.append('except = [\n  "u_regs.buffer_peak*",\n  "u_regs.read_peak_reg",\n')
    for name in removed:
        lines.append(f'  "{name}",\n')
    lines.append("]\n")
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("removed", type=Path, help="the ECO's list of swept cells")
    parser.add_argument("table", type=Path, help="frozen table to write or to compare")
    parser.add_argument("--check", action="store_true", help="compare with the table instead of writing it")
    args = parser.parse_args()

    if not args.removed.is_file():
        sys.exit(f"frozen.py: no list of swept cells at {args.removed}")
    removed = sorted(name.replace("\\", "") for name in args.removed.read_text().split() if name)
    text = render(removed)

    if not args.check:
        args.table.write_text(text)
        print(f"frozen.py: {len(removed)} swept cells written to {args.table}")
        return
    if not args.table.is_file() or args.table.read_text() != text:
        print(f"frozen.py: {args.table} does not list the {len(removed)} cells that this ECO swept: FAIL")
        sys.exit(1)
    print(f"frozen.py: {args.table} lists the {len(removed)} swept cells: PASS")


if __name__ == "__main__":
    main()
