# ============================================================================
# setup.tcl -- ilkrx block settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set design_name        ilkrx
set netlist            build/synth/ilkrx.v
set sdc_func           flow/constraints/ilkrx_func.sdc
set sdc_shift          flow/constraints/ilkrx_shift.sdc
set rules_script       flow/rules.py
set rules_tcl          build/rules/ilkrx_rules.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The core keeps the outline that joined the limits at RTL freeze (the frozen
# netlist at 48% as a 4:1 strip), so that the outline in integration's LEF
# does not move when the netlist changes by a few cells.
set core_sites         5372
set core_rows          268
set core_margin        2.16
set macro_master       fakeregfile_128x64

# Mirrored macros have their M4 pins on the east edge, so each faces its own
# gap, and lane 7 faces the east end, away from the APB logic at the west.
set macro_orientation  MY
set macro_halo_x       2.16
set macro_halo_y       1.08

# The macro row starts on a multiple of both the row height (0.27 um) and the
# M4 pitch (0.048 um), so that the macro pins sit on M4 tracks.
set macro_y_grid       2.16

# The compaction network under the macro row needs about 450 horizontal wires
# across the centre line. The region below the row is sized from the M2, M4
# and free M6 tracks at 70% use, and is never under 16 um.
set lower_wires        450
set lower_track_use    0.70
set lower_layers       {M2 M4 M6}
set lower_min_height   16.0

# ----------------------------------------------------------------------------
# Routing layers and reserved bands
# ----------------------------------------------------------------------------

set signal_layers      M2-M7
set route_adjustment   0.25

# The router's own capacity cut, by layer. A heavier cut on the pin-access
# layers (0.45 on M2 and 0.35 on M3) still had overflow after 48 rounds of the
# global router, while the flat 0.25 converged in 14, and a detailed route
# from a flat 0.25 guide went from 26,760 violations after its first pass to
# none.
set route_layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set band_clearance     0.5

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_master         TAPCELL_ASAP7_75t_L
set tap_distance       25

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_north    M5
set pin_layer_south    M5
set pin_layer_west     M4
set pin_layer_east     M4
set pin_corner_keepout 5.0
set pin_slot_margin    1.0
set clock_pin_keepout  1.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width         0.018
set rail_pitch         0.54
set m5_width           0.216
set m5_spacing         0.576
set m5_pitch           9.0
set m8_width           1.6
set m8_spacing         1.2
set m8_pitch           9.0
set m9_width           1.6
set m9_spacing         1.2
set m9_pitch           18.0
set m9_offset          4.0
set macro_m5_pitch     2.16
set macro_m5_offset    0.6

# pdngen's default via arrays above M5 break the deck's V6 and V8 spacing.
set stack_cut_pitch    0.078
set top_cut_pitch      0.114
# The M6 and M7 pads of a stack from M5 to M8 take the size of its cut
# array, and the deck allows M6 at most 0.64 um tall (M6.W.2), where a full
# array under a 1.6 um M8 strap gave 1.5 um pads.
set stack_max_rows     6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# SDF* stays usable so that repair can size the swapped scan flops. SLVT is
# held back for timing repair after the clock tree, to stay under its 25%.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  ICG*
  DFFHQx4*
  DFFLQx4*
  *_ASAP7_75t_SL
}

# Global placement takes one padding for every cell and ignores the rule's
# list of masters, so all cells get one site on each side there. Detailed
# placement pads only the listed masters.
set global_padding     1
set place_density      0.65
set reweight_overflow  30

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_port         clk
set clock_wire_layers  {M5 M6}
# Clock nets above the final level: across, upright
set clock_layers       {M6 M7}

# Tree buffers and sink clusters
set cts_root_buffer    BUFx12f_ASAP7_75t_L
set cts_buffers        {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size   20
set cts_cluster_span   30
# A final-level clock net whose sinks spread wider than this is split in two
set clock_split_span   40

# Each macro's rclk and wclk hang on a buffer of their own in the macro's
# gap. The buffer sits one level above the final level of the nearest
# subtree, beside its final buffers.
set macro_clock_buffer BUFx8_ASAP7_75t_L
set macro_clock_levels 2

# Delay stages ahead of the clock gates, about 25 ps each at SS
set gate_delay_buffer  BUFx4_ASAP7_75t_L
set gate_delay_stage   25.0
set gate_feed_stages   1

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# SLVT is free from here on. Setup repair works on the worst 10% of the
# failing endpoints for at most 200 moves, so that a logic path far from
# closure does not hold up the flow.
set repair_dont_use    {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*}
set setup_repair_tns   10
set setup_repair_moves 200
set hold_margin        10

# Extracted setup slack came out 55 ps below the global-route estimate on the
# worst path of run R06 (fan-out trees of the calendar's flow registers), so
# the repair after global route aims above zero.
set groute_setup_margin 30

# After detailed routing 86 pins of run R06 were up to 20% over the 0.32 ns
# slew limit, so slew and capacitance are repaired with 20% to spare.
set groute_slew_margin 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_iterations   64

# ----------------------------------------------------------------------------
# Fill and final views
# ----------------------------------------------------------------------------

# Decaps carry M1 inside, so they go in before detailed routing, and the
# plain fillers with them. Each gap takes the flavour of its neighbours, so
# every flavour is listed.
set decap_masters      {}
set filler_masters     {}
foreach flavour {L R SL} {
  foreach size {10 6 4 2 1} {
    lappend decap_masters DECAPx${size}_ASAP7_75t_$flavour
  }
  lappend filler_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set physical_masters   {*/TAPCELL* */FILLER* */DECAP*}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

set eco_signoff_spef   build/signoff_pre_eco/parasitics

# The routed block has few failing endpoints, so the ECO repairs them all,
# and slew and capacitance first
set eco_setup_repair_tns   100
set eco_setup_repair_moves 2000

# The ECO's detailed route of run R08 took 9 ps from the repaired setup slack
# of one path (calendar flow registers to fc_chan_xoff), so the repair aims
# 10 ps above zero.
set eco_setup_margin       10
