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

# Root delay stage
# The tile's insertion is a budget, so that the top's tree does not change
# with the tile's. Stage cells between the clock pin and the tree's root
# make up the difference, the first of them driving the wire to the root.
# Their sizes are tuned on the routed tile.
set block [ord::get_db_block]
set clock_port [$block findBTerm core_clk]
lassign [$clock_port getFirstPinLocation] found pin_x pin_y
set stage_location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]]
# The new cell and net take plain names, since the insertion numbers them.
# The net's name differs from the cell's: Verilog keeps nets and instances
# of a module in one namespace, and sign-off's netlist reader rejects a
# netlist that gives both one name.
set index 0
foreach cell $clock_stage_cells {
  set loads [get_pins -of_objects [get_nets -of_objects [get_ports core_clk]] -filter "direction == input"]
  insert_buffer -buffer_cell $cell -load_pins $loads -location $stage_location \
    -buffer_name clock_stage_$index -net_name clock_stage_${index}_out
  set stage [[lindex [[$clock_port getNet] getITerms] 0] getInst]
  set stage_net [[$stage findITerm Y] getNet]
  $stage rename clock_stage_$index
  $stage_net rename clock_stage_${index}_out
  incr index
}
set_dont_touch [get_cells clock_stage_*]
detailed_placement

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
