# Abstract views of the placed block for the level above, one corner a session

source flow/scripts/load.tcl
set corner $::env(VIEW_CORNER)
read_views $corner
read_db $build_dir/placed.odb
read_constraints
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
