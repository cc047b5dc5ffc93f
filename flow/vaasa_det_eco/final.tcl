# vaasa_det ECO final database, netlist, parasitics and timing at both corners
source flow/scripts/load.tcl
source flow/vaasa_det/views.tcl
set eco_dir $::env(ECO_DIR)
read_corner_views
read_db $eco_dir/eco.odb

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells $fill_cells $eco_dir/final.v

set ::clock_tree_built 1
read_constraints
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/final.spef
read_spef $eco_dir/final.spef

# Both modes at both corners, and the changed paths in parts
set target [get_pins -of_objects [get_nets tau_floor_next] -filter "direction == input"]
set report [open $eco_dir/final.rpt w]
foreach mode {func shift} {
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports $scan_enable]
  }
  set ::env(SIGNOFF_MODE) $mode
  read_constraints
  puts $report "$mode\n[corner_slacks]"
  foreach corner {slow fast} min_max {max min} {
    set path [find_timing_paths -to $target -path_delay $min_max -corner $corner]
    puts $report [format "%s: soft_data\[8\] register D, %s slack %.1f ps" $corner \
      [expr {$min_max eq "max" ? "setup" : "hold"}] [get_property $path slack]]
  }
}
set ::env(SIGNOFF_MODE) func
read_constraints
foreach corner {slow fast} min_max {max min} {
  report_checks -to $target -path_delay $min_max -corner $corner -fields {slew cap input_pins} -digits 1 \
    > $eco_dir/soft_data_8_$corner.rpt
  report_checks -path_delay max -corner $corner -fields {slew cap} -digits 1 > $eco_dir/final_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -digits 1 > $eco_dir/final_hold_$corner.rpt
}
report_design_area >> $eco_dir/final.rpt
close $report
