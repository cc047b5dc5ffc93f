# det_tile layout settings

# Design
set design det_tile
set build_dir build/det_tile
set netlist $build_dir/synth.v
set sdc_file constraints/det_tile.sdc
set vt_flavours {L SL}

# Cells that repair may not add
# The fractional sizes have the kit's narrowest pins, which the router reaches
# worst, and scan swap takes DFFHQN alone.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# Floorplan
# About 111.5 x 82 um: the routed cells at 64% of the core, at an aspect of
# 1.37. Width and height are multiples of the site and of the M5 and M4
# pitches (0.432 and 2.16 um), so mirrored copies at the top stay on track.
set site asap7sc7p5t
set core_rows 296
set core_sites 2024
set core_margin 1.08
set tap_distance 25
set aspect_window {1.3 1.5}

# Pins
# All signal pins are on the south edge, which faces the spine. The order is
# written by flow/det_tile/pin_order.tcl.
set pin_layer M5
set pin_edge south
set pin_pitch_tracks 5
set pin_group_gap_tracks 10
set pin_corner_keepout 2.0

# Power grid
# The rails carry most of the drop, so the M5 pitch sets it. With M1 rails
# alone and M5 pairs 10.8 um apart, the placed tile read 18 mV of mean drop
# at the default activity. M2 rails over the M1 ones and M5 pairs 2.7 um
# apart brought it to 1 mV. M4 straps are minimum width and lie between two
# rails: a wider one blocks the rails' via stacks to M5 (PDN-0178). The
# power is the placed tile's at the default activity, which read 82 to
# 123 mW as the RTL grew.
set rail_layers {M1 M2}
set rail_width 0.018
set strap_width(M4) 0.024
set strap_pitch(M4) 10.8
set strap_offset(M4) 2.823
set strap_width(M5) 0.12
set strap_pitch(M5) 2.7
set strap_offset(M5) 1.2
set strap_spacing 0.072
set supply_volts 0.63
set ir_limit_pct 0.5
set tile_power_mw 120.0

# Scan
set scan_chains 4
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_exclude {}

# Placement
# The tile is placed without region guidance. Lanes held in bands along the
# pin edge lengthened the wires by a fifth and put 7% of the die over its
# routing capacity, against 0.1% unguided.
set place_density 0.70
set placed_utilization_window {0.50 0.62}
set routing_layers M2-M5
set clock_routing_layers M3-M5

# Clock tree
# The skew bound keeps the port registers near the mean arrival, within the
# 5% of the period (35.45 ps) that sign-off allows on this kit. The slew aim at the slow corner
# leaves the typical corner under its 60 ps.
# The tree uses no f-sized buffers, whose inputs load their drivers twice as
# much, and BUFx10 roots the tree and each gate's branch: 407 buffers for
# 2.17 mW on the workload, against 518 for 2.68 mW with BUFx12f and BUFx6f.
# A BUFx8 root drew 1.96 mW but left 32 ps of skew in the tile, and flat
# timing of the top then missed setup by 5.7 ps (runs/power.rst).
set clock_root_buffer BUFx10_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_max_skew 25
set clock_max_slew 55

# Root delay stage
# The tree's own kinds of buffer, between the clock pin and the root, bring
# the insertion to its budget. The first drives the wire to the root and is
# sized on the routed tile.
set clock_stage_cells {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_stage_sizes {BUFx4 BUFx5 BUFx8 BUFx10}

# Repair after the tree
# Both corners are loaded. The hold margin covers the few ps by which
# hold inside the tile reads worse in flat timing of the top.
set setup_margin 5
set hold_margin 10

# Repair after routing
set routed_hold_margin 5

# Finish
# Every row is filled, one site at the least, with fillers of the flavour
# beside them. The netlist leaves out the cells that carry no logic.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set physical_cells [concat TAPCELL_ASAP7_75t_L $fill_cells]
