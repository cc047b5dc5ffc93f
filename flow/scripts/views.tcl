# Views of the routed block for the level above, one corner a session

source flow/scripts/load.tcl
set corner $::env(VIEW_CORNER)
read_views $corner
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Parasitics
# The kit has one set of extraction rules, so the corners differ in their
# cells alone.
pnr_extraction_rules $platform_dir/rcx_patterns.rules
pnr_extract 0
write_spef $build_dir/${design}_$corner.spef
read_spef $build_dir/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}

# Clock pins at this corner
report_clock_slew $build_dir/${design}_${corner}_clock_slew.rpt
report_stage_timing views_$corner
