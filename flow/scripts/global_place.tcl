# Global placement of the scan netlist, before the chains are stitched

source flow/scripts/load.tcl
read_views slow
read_db $build_dir/scan.odb
read_constraints
pnr_spend_slack [expr {"global_place" in $spend_slack_stages}]

# Routability-driven placement spreads the register file's read trees, the
# tile's one crowded spot: the router's tightest area fell from 108% to 102%
# of what detailed routing fills, and the routed wire by 2.4%.
global_placement -timing_driven -routability_driven -density $place_density

save_stage global_place
