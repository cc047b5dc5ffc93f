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
set clock_pin_clearance 1.0
set scan_pin_inset 2.0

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

# Scan
# The top's own flops form chains 32 to 35. The scan pipelines stay plain
# flops, because the tiles' chains already run through them, and so do both
# synchronizer stages, so that no chain ends on the first one.
set scan_chains 4
set scan_first_chain 32
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_exclude {u_scan_in_pipe.* u_scan_out_pipe.* u_reset.u_sync.*}

# Shift-only registers
# The scan pipeline stages' clock gates open on scan_en alone, so with
# scan_en held low in func they get no clock. They belong to no clock group.
set shift_only_registers {u_scan_in_pipe.* u_scan_out_pipe.*}

# Placement
set place_density 0.45
set port_cell_reach 30.0
set port_cell_gap 0.054
set max_utilization_pct 60
set routing_layers M2-M7
set clock_routing_layers M4-M7

# Clock tree
# Clock wires are estimated on M5 rather than at the platform's 51 ohm/um.
# The SRAM clock pins join the register tree through a buffer each once it
# is built, about 100 ps (slow corner) ahead of the registers that feed
# them, so that their 50 ps of input hold needs no buffers.
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30

# Trunk and matched branch
# The tiles hang on a trunk of their own, laid over the SRAMs just above
# them, and the registers' tree on a chain of the tile's buffer kinds at
# the trunk's centre, long enough to meet the tile's insertion budget.
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_column_buffer BUFx12f_ASAP7_75t_L
set clock_tile_buffer BUFx8_ASAP7_75t_L
set clock_match_buffer BUFx8_ASAP7_75t_L
set clock_trunk_y 150.0
set clock_trunk_pitch 250.0
set clock_port_gap 2.0
set clock_pin_gap 2.0
set clock_match_step 25.0
set clock_match_limit 12
set clock_trim_sizes {BUFx4 BUFx5 BUFx8 BUFx10 BUFx12f}
set clock_balance_limit {slow 15.0 fast 10.0}
set group_trim_threshold 0.5
set clock_trim_slew 60
set sram_clock_pins {clk rclk wclk}
set sram_clock_buffer BUFx4_ASAP7_75t_L
set sram_clock_lead 100
set sram_buffer_delay 25
set sram_wire_delay 0.8
set sram_tap_reach 150
set sram_clock_tolerance 15

# Repair margins
# Sign-off's extraction read hold up to 3.1 ps worse than the flow's and
# setup up to 2.4 ps worse, and routing took up to 4 ps of hold from the
# global routes. Hold repair may pad up to 40% of the cells, over its
# default limit of 20%. On routed wires, repair and the port hold trim keep
# 3.5 ps, which covers sign-off's extraction. Each ps of it costs the input
# port paths about 2 ps of setup at SS, where their padding lies. Flat
# timing counts the port budgets from the top's own registers, as sign-off
# does, so it needs no more; with the tiles' registers in its reference it
# took 7 ps more.
set hold_margin 8
set setup_margin 10
set routed_hold_margin 3.5
set hold_buffer_percent 40
set hold_trim_guard 2
set hold_trim_masters {}
foreach flavour $vt_flavours {
  foreach size {2 3 4} {
    lappend hold_trim_masters BUFx${size}_ASAP7_75t_$flavour
  }
}

# Routing
set global_route_adjustment 0.3
set pin_dense_masters {fakeregfile_128x64}
set pin_edge_blockage 0.8
set fill_cells {}
foreach flavour $vt_flavours {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# IR analysis
set supply_volts 0.70
set tile_power_report build/signoff/det_tile/report.json
set power_toml signoff/vaasa_det.power.toml
