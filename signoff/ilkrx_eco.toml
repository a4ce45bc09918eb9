# ============================================================================
# ilkrx_eco.toml -- sign-off of release 1.1, the BUFFER_PEAK ECO
# ============================================================================

include  = ["signoff/ilkrx.limits.toml", "eco/frozen.toml"]
name     = "ilkrx-eco"
design   = "eco/design.json"
patience = 4

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
# The patched netlist is the released synthesized netlist with the fan-in
# cones of the new registers taken from the synthesis of the patched RTL and
# the select in front of access_rdata[7:0] (eco/select.json), as the layout
# has them. Against the whole new synthesis, whose ABC run
# restructures every cone, equivalence left two CRC registers undecided.
[files]
synth = "build/eco/build/synth/ilkrx_patched.v"
odb   = "build/eco/build/flow/final.odb"
gds   = "build/eco/build/flow/final.gds"

# The frozen table of release 1.0.1's layout, with the cells that the ECO
# swept, is written by eco/frozen.py into eco/frozen.toml.

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/constraints/ilkrx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/ilkrx_shift.sdc"]

# ----------------------------------------------------------------------------
# Buffer macro
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/model/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The specification budgets the scan ports in shift mode only. In the
# functional mode the chains are idle (scan_en held low), and the ports are
# held to the core ports' budget, as the functional SDC sets it.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.430]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in before placement and the chains are stitched by location after it"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "each reset pin enters its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.request_reg", "u_bridge.armed_apb_reg", "u_bridge.acknowledge_reg", "u_bridge.armed_reg"]
reason = "four-phase request and acknowledge and the armed flag, each one bit into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.held_write_reg", "u_bridge.held_address[*]_reg", "u_bridge.held_wdata[*]_reg",
          "u_bridge.read_data_hold[*]_reg"]
reason = "held stable while the request or acknowledge is high and captured only under the synchronized handshake"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where scan chain 0 passes from the pclk flops to the clk flops"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a writable field in bits 31:24, and bits not listed ignore writes (interface datasheet, section 7.2)"


# ----------------------------------------------------------------------------
# Planted faults of the own checks
# ----------------------------------------------------------------------------
# The mutation check of the BUFFER_PEAK logic, given the bench of release
# 1.0.1 in the patched copy, finds survivors.
[[fault]]
name    = "peak_bench_release"
build   = "cp tb/ilkrx_tb.sv tb/ilkrx_tb_pkg.sv build/eco/tree/tb/"
command = "make --no-print-directory -C build/eco/tree check-peak-mutants PEAK_ONLY=clear_stuck0,reset_lost,compare_stuck1"
says    = "SURVIVORS"

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------
# Bounds from the size of the patch as synthesized (run R20, section 2): the
# fan-in cones of the nine new registers hold 9 flops, 46 gates and 14
# buffers, and the select in front of access_rdata[7:0] takes 18 gates
# (87 cells). The patch drives 87 nets and reads 33 of the release (24 leaf
# nets of the cones, read_pending and the eight released next states).
# Cells added: at most the patch, since any repair replaces the buffers
# that the copy leaves out.
[[goal]]
figure = "cells_added"
max = 87

# No cell of the release moves.
[[goal]]
figure = "cells_moved"
max = 0

# Nets routed again: the nets that the patch drives and reads (120), and as
# many again for kept nets that the router has to move aside.
[[goal]]
figure = "nets_rerouted"
max = 240
