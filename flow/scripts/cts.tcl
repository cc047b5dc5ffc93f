# Clock tree from the core_clk pin, then repair at the slow and fast corners

source flow/scripts/load.tcl
read_views {slow fast}
read_db $build_dir/placed.odb
read_constraints
set_dont_use $dont_use

# Tree
# The clock trunk runs on M5, which has a third of the resistance that the
# platform's clock estimate assumes, so the tree is planned with M5 values.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
pnr_clock_tree_synthesis $clock_max_skew $clock_max_slew \
  -root_buf $clock_root_buffer -buf_list $clock_buffers
set_propagated_clock [all_clocks]

# Port budgets follow the tree
# The SDC counts port delays from the mean arrival at the registers, which
# only exists once the tree is built.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Repair
estimate_parasitics -placement
report_stage_timing cts_before_repair
repair_design
repair_timing -setup -hold -skip_vt_swap -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

save_stage cts

estimate_parasitics -placement
report_stage_timing cts
report_clock_skew -digits 1 > $build_dir/cts_skew.rpt
report_clock_slew $build_dir/cts_clock_slew.rpt
report_design_area > $build_dir/cts_area.rpt
