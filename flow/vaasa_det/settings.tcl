# vaasa_det layout settings

# Design
set design vaasa_det
set build_dir build/vaasa_det
set netlist $build_dir/synth.v
set sdc_file constraints/vaasa_det.sdc
set limits_file signoff/vaasa_det.limits.toml
set vt_flavours {L SL}
set macro_masters {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64}
set tile_master det_tile
set tile_views build/det_tile
if {[info exists ::env(TILE_VIEWS)]} {
  set tile_views $::env(TILE_VIEWS)
}

# Floorplan
# The outline follows from the tile's size, which is read from its abstract.
set site asap7sc7p5t
set die_margin 5.0
set tile_channel 12.0
set spine_height 77.0
set core_margin 1.08
set tile_grid 0.048

# Spine macros
set macro_pin_channel 6.0
set macro_back_gap 2.0
set obs_set_channel 10.0
set h_bank_channel 12.0
set macro_halo 1.0
set tap_distance 25

# Pins
set pin_hor_layer M4
set pin_ver_layer M5
set chan_pin_span 6.0

# Power grid
set strap_width(M5) 0.12
set strap_pitch(M5) 5.4
set strap_width(M6) 0.288
set strap_pitch(M6) 2.7
set strap_width(M7) 0.544
set strap_pitch(M7) 5.4
set strap_width(M8) 1.6
set strap_width(M9) 1.6
set bump_pitch 50.0
set bump_pad 16.0
set mesh_straps_per_bump 7

# Placement
set place_density 0.45
set max_utilization_pct 60
set routing_layers M2-M7
set clock_routing_layers M4-M7

# IR analysis
set supply_volts 0.70
set tile_power_report build/signoff/det_tile/report.json
