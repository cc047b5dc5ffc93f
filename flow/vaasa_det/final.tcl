# vaasa_det fill, final database, netlist, parasitics and timing at both corners
source flow/scripts/load.tcl
source flow/vaasa_det/views.tcl
read_corner_views
read_db $build_dir/route.odb

filler_placement $fill_cells
global_connect
check_placement -verbose

# Extraction drops the router's patches, so the layout is written first.
save_stage final
write_verilog -remove_cells $fill_cells $build_dir/final.v

set ::clock_tree_built 1
read_constraints
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

set report [open $build_dir/final.rpt w]
puts $report "func\n[corner_slacks]"
unset_case_analysis [get_ports $scan_enable]
set ::env(SIGNOFF_MODE) shift
read_constraints
puts $report "shift\n[corner_slacks]"
set ::env(SIGNOFF_MODE) func
read_constraints
report_clock_skew > $build_dir/final_skew.rpt
report_clock_latency >> $build_dir/final_skew.rpt
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -fields {slew cap} -digits 1 > $build_dir/final_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -digits 1 > $build_dir/final_hold_$corner.rpt
}
report_design_area >> $build_dir/final.rpt
close $report
