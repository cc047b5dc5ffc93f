# Global route on M2 to M5, then repair on the routes' parasitics

source flow/scripts/load.tcl
read_views {slow fast}
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use
pnr_spend_slack [expr {"global_route" in $spend_slack_stages}]

# Route
# Without -allow_congestion the router stops on overflow, so the stage
# fails before a detailed route that could not close.
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
global_route -congestion_report_file $build_dir/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing global_route_before_repair

# Repair
global_route -start_incremental
repair_design
repair_timing -setup -hold -skip_vt_swap -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement
global_connect

save_stage global_route

estimate_parasitics -global_routing
report_stage_timing global_route
report_clock_skew -digits 1 > $build_dir/global_route_skew.rpt
report_design_area > $build_dir/global_route_area.rpt
