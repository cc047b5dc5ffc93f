# vaasa_det detailed route
source flow/scripts/load.tcl
source flow/vaasa_det/views.tcl
read_corner_views
read_db $build_dir/groute.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
read_guides $build_dir/groute.guide

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
pnr_extraction_rules $platform_dir/rcx_patterns.rules
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# Hold on extracted wires
# Global route's own report read hold into the observation port registers
# at least 13 ps better than the routed layout does, so the ends that
# routing leaves short of the margin are padded here, in both modes.
set route_args [list -output_drc $build_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7]
pnr_repair_routed 0 $routed_hold_margin {-skip_vt_swap} $route_args 1
unset_case_analysis [get_ports $scan_enable]
set ::env(SIGNOFF_MODE) shift
read_constraints
pnr_repair_routed 0 $routed_hold_margin {-skip_vt_swap} $route_args 1
set ::env(SIGNOFF_MODE) func
read_constraints
check_placement
global_connect
pnr_check_routes $build_dir/route_drc_check.rpt
set stream [open $build_dir/route_drc_check.rpt]
set violations [regexp -all -line {^violation type} [read $stream]]
close $stream
set opens [pnr_wiring_faults]

save_stage route

set report [open $build_dir/route.rpt w]
puts $report "router violations $violations, wiring faults $opens"
close $report
if {$violations != 0 || $opens != 0} {
  error "route: $violations router violations and $opens wiring faults, see $build_dir/route_drc_check.rpt"
}
