# Detailed route, then repair on extracted parasitics

source flow/scripts/load.tcl
read_views {slow fast}
read_db $build_dir/global_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use
pnr_spend_slack [expr {"route" in $spend_slack_stages}]
pnr_extraction_rules $platform_dir/rcx_patterns.rules

# Route
# The guides are made again from the saved placement, which is the one that
# the global route stage left.
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
global_route
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
pnr_extract
report_stage_timing route_before_repair

# Repair
pnr_repair_routed 0 $routed_hold_margin {-skip_vt_swap} [list -output_drc $build_dir/route_drc.rpt]
check_placement
global_connect

save_stage routed

pnr_extract
report_stage_timing route
report_clock_skew -digits 1 > $build_dir/route_skew.rpt
report_design_area > $build_dir/route_area.rpt
pnr_check_routes $build_dir/route_check_drc.rpt
set reader [open $build_dir/route_check_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $reader]]
close $reader
set report [open $build_dir/route_check.rpt w]
puts $report "router violations $markers"
puts $report "wiring faults [pnr_wiring_faults]"
close $report
