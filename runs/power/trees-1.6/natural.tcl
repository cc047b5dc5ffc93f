# Natural insertion: mean arrival at the registers less the mean arrival at
# the tree root's input (the stage's delay and its wires), no driver
set ::env(DESIGN) det_tile
source flow/scripts/load.tcl
set corner $::env(ARRIVAL_CORNER)
set ::env(SDC_NO_DRIVERS) 1
set build_dir $::env(NAT_DIR)
read_views $corner
read_db $build_dir/final.odb
read_spef $build_dir/det_tile_$corner.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set mean [mean_clock_arrival core_clk]
set root [get_pins clkbuf_0_core_clk/A]
set r [expr {([get_property $root arrival_max_rise] + [get_property $root arrival_min_rise]) / 2.0}]
puts [format "natural: %s staged %.1f ps, root input %.1f ps, natural %.1f ps" $corner $mean $r [expr {$mean - $r}]]
