# Floorplan: outline, rows, tracks, taps and pins

source flow/scripts/load.tcl
read_views slow
read_verilog $netlist
link_design $design
read_constraints

# Outline
pnr_initialize_floorplan $site $core_rows $core_sites $core_margin
source $platform_dir/openRoad/make_tracks.tcl
pnr_align_tracks
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# Taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Pins
source flow/$design/pin_order.tcl
set reader [open $build_dir/pin_order.txt]
foreach line [split [read $reader] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}
close $reader

save_stage floorplan
