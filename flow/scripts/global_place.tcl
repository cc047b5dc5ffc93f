# Global placement of the scan netlist, before the chains are stitched

source flow/scripts/load.tcl
read_views slow
read_db $build_dir/scan.odb
read_constraints

global_placement -timing_driven -density $place_density

save_stage global_place
