# vaasa_det global route, then repair on the routed estimates
source flow/scripts/load.tcl
source flow/vaasa_det/views.tcl
source flow/vaasa_det/clock_groups.tcl
source flow/clock_budget.tcl
read_corner_views
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}

# Layers
# The tiles' abstract covers M1 to M5, so only M6 and M7 cross them. M8 and
# M9 carry the supply mesh alone.
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $global_route_adjustment

# Two-port SRAM pin edges
# The two-port SRAMs have a signal pin on every third M4 track of one edge,
# and their abstract leaves M5 open above them. Given M5 there, the router
# climbs from each pin onto the one M5 track over the pin column, and
# neighbouring pins then short (1,469 violations). An M5 blockage over the
# pin edge makes every pin leave on M4 into its pin channel. It stops short
# of the SRAM grid's first M5 strap, 1 um in.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set depth [ord::microns_to_dbu $pin_edge_blockage]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $pin_dense_masters} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[$box xMax] - $depth}]
    set x1 [$box xMax]
  } else {
    set x0 [$box xMin]
    set x1 [expr {[$box xMin] + $depth}]
  }
  odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]
}

# Route
# A route with overflow stops here with an error.
global_route -guide_file $build_dir/groute.guide -congestion_report_file $build_dir/groute_congestion.rpt \
  -verbose
estimate_parasitics -global_routing
set report [open $build_dir/groute.rpt w]
puts $report "after global route\n[corner_slacks]"

# Repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold_in_modes 1
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
detailed_placement
global_route -end_incremental -guide_file $build_dir/groute.guide \
  -congestion_report_file $build_dir/groute_congestion.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
puts $report "after repair\n[corner_slacks]"
puts $report "clock offsets after global routing"
foreach corner {slow fast} {
  puts $report [clock_offsets $corner]
}
close $report

save_stage groute
