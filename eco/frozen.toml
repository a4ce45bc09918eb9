# ============================================================================
# frozen.toml -- frozen layout of release 1.0.1 for the BUFFER_PEAK ECO
# ============================================================================
# Written by eco/frozen.py from the ECO's list of swept cells
# (build/eco/build/flow/reports/peak_removed_cells.txt). Do not edit.

[frozen]
start  = "build/flow/final.odb"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = """The nine BUFFER_PEAK flops are new sinks of the clock tree, each on the \
nearest ungated leaf net of clk."""
except = [
  "u_regs.buffer_peak*",
  "u_regs.read_peak_reg",
]
