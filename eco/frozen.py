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
reason = \"\"\"The nine BUFFER_PEAK flops are new sinks of the clock tree, each on the \\
nearest ungated leaf net of clk. The other names are the cells of release 1.0.1 that \\
the ECO swept: the old fan-in cones of access_rdata[7:0] and their repair buffers, \\
which drive nothing once the copied cones feed those registers.\"\"\"
except = [
  "u_regs.buffer_peak*",
  "u_regs.read_peak_reg",
"""


def render(removed):
    lines = [HEADER]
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
