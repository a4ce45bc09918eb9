# ============================================================================
# ilkrx.toml -- sign-off configuration of the flat block
# ============================================================================

include = "signoff/ilkrx.limits.toml"
design  = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "build/synth/ilkrx.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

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
[[fault]]
name    = "reset_occupancy"
patch   = "tests/faults/reset_occupancy.patch"
command = "make --no-print-directory check-reset"
says    = "reset_xcheck rtl: FAIL"

[[fault]]
name    = "reset_link_xoff"
patch   = "tests/faults/reset_link_xoff.patch"
command = "make --no-print-directory check-reset"
says    = "reset_xcheck rtl: fc_link_xoff in reset FAIL"

[[fault]]
name    = "floorplan_pin_side"
build   = "openroad -no_init -no_splash -exit tests/faults/floorplan_pin_side.tcl"
command = "make --no-print-directory check-floorplan -o build/flow/gplace.odb"
says    = "FLOORPLAN CHECK FAILED"
needs   = ["build/flow/gplace.odb"]

[[fault]]
name    = "slvt_swap"
build   = "openroad -no_init -no_splash -exit tests/faults/slvt_swap.tcl"
command = "make --no-print-directory check-slvt"
says    = "slvt_share: FAIL"
needs   = ["build/flow/final.odb"]
release = true

[[fault]]
name    = "util_rows"
build   = "openroad -no_init -no_splash -exit tests/faults/util_rows.tcl"
command = "make --no-print-directory check-util"
says    = "48 +- 0.5  FAIL"
needs   = ["build/flow/floorplan.odb", "build/flow/place.odb", "build/flow/cts.odb", "build/flow/route.odb",
           "build/flow/final.odb"]
release = true

[[fault]]
name    = "clock_slow_leaves"
build   = "openroad -no_init -no_splash -exit tests/faults/clock_slow_leaves.tcl"
command = "make --no-print-directory check-clock CLOCK_DB=build/flow/final.odb CLOCK_SPEF='SS=build/handoff/ilkrx_SS.spef TT=build/handoff/ilkrx_TT.spef FF=build/handoff/ilkrx_FF.spef'"
says    = "clock_tree: FAIL"
needs   = ["build/flow/final.odb", "build/handoff/ilkrx_SS.spef", "build/handoff/ilkrx_TT.spef",
           "build/handoff/ilkrx_FF.spef"]
release = true

[[fault]]
name    = "scan_skip_flop"
build   = "openroad -no_init -no_splash -exit tests/faults/scan_skip_flop.tcl"
command = "make --no-print-directory check-scan SCAN_DB=build/flow/final.odb"
says    = "scan_shift: FAIL"
needs   = ["build/flow/final.odb", "build/flow/scan_chains.txt"]
release = true

[[fault]]
name    = "rules_band_pin"
build   = "openroad -no_init -no_splash -exit tests/faults/rules_band_pin.tcl"
command = "make --no-print-directory check-rules"
says    = "1 inside a band  limit 0  FAIL"
needs   = ["build/flow/final.odb", "build/rules/ilkrx_rules.tcl"]
release = true

[[fault]]
name    = "rules_band_fill"
build   = "openroad -no_init -no_splash -exit tests/faults/rules_band_fill.tcl"
command = "make --no-print-directory check-rules"
says    = "M6 band 0  fill -"
needs   = ["build/flow/final.odb", "build/rules/ilkrx_rules.tcl"]
release = true

[[fault]]
name    = "views_pin_inward"
build   = "python3 tests/faults/lef_pin_inward.py"
command = "make --no-print-directory check-views"
says    = "1 off the edge or layer: pcs_data[0]"
needs   = ["build/flow/final.odb", "build/handoff/ilkrx.lef", "build/handoff/ilkrx.v",
           "build/handoff/ilkrx_SS.lib", "build/handoff/ilkrx_TT.lib", "build/handoff/ilkrx_FF.lib"]
release = true

[[fault]]
name    = "views_band_obs"
build   = "python3 tests/faults/lef_band_obs.py"
command = "make --no-print-directory check-views"
says    = "handoff_views: FAIL (lef OBS rectangles in a band"
needs   = ["build/flow/final.odb", "build/handoff/ilkrx.lef", "build/handoff/ilkrx.v",
           "build/handoff/ilkrx_SS.lib", "build/handoff/ilkrx_TT.lib", "build/handoff/ilkrx_FF.lib"]
release = true

[[fault]]
name    = "views_liberty_clock"
build   = "python3 tests/faults/lib_drop_clock.py"
command = "make --no-print-directory check-views"
says    = "clk, design.json clk pclk  FAIL"
needs   = ["build/flow/final.odb", "build/handoff/ilkrx.lef", "build/handoff/ilkrx.v",
           "build/handoff/ilkrx_SS.lib", "build/handoff/ilkrx_TT.lib", "build/handoff/ilkrx_FF.lib"]
release = true
