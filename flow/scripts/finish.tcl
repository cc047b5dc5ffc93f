# Fill, supplies and the final database, netlist and reports

source flow/scripts/load.tcl
read_views {slow fast}
read_db $build_dir/staged.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
pnr_extraction_rules $platform_dir/rcx_patterns.rules

# Fill
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires. The taps stay where the floorplan put them.
filler_placement $fill_cells
check_placement
global_connect

# Results
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final
write_verilog -remove_cells $physical_cells $build_dir/final.v

# Reports
pnr_extract
report_stage_timing final
report_clock_skew -digits 1 > $build_dir/final_skew.rpt
report_design_area > $build_dir/final_area.rpt
pnr_check_routes $build_dir/final_check_drc.rpt
set reader [open $build_dir/final_check_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $reader]]
close $reader
set report [open $build_dir/final_check.rpt w]
puts $report "router violations $markers"
puts $report "wiring faults [pnr_wiring_faults]"
close $report
