# vaasa_det placement repair of the stitched netlist
source flow/scripts/load.tcl
source flow/vaasa_det/views.tcl
read_views slow
read_block_views slow
read_db $build_dir/stitched.odb
read_constraints
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}

# scan_en reaches every scan flop and the clock gates' test enables, and
# repair_design builds its buffer tree here.
estimate_parasitics -placement
repair_design
detailed_placement

# Port paths cross the die (scan_out of column 0 leaves on the east edge), so
# they are buffered for timing here, ahead of the clock tree.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

save_stage place

# Reports
report_design_area > $build_dir/place_area.rpt
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/place_ends.rpt
report_checks -path_delay max -fields {slew cap} -digits 1 > $build_dir/place_paths.rpt
report_checks -path_delay min -format end -group_path_count 20 > $build_dir/place_hold.rpt
set report [open $build_dir/place.rpt w]
puts $report [format "func slow: worst slack %.1f ps, total negative slack %.1f ps, hold worst slack %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# scan_en tree: the largest fanout of any net on it
set enable_loads {}
foreach net [[ord::get_db_block] getNets] {
  set sinks 0
  set scan_sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SE"} {
        incr scan_sinks
      }
    }
  }
  if {$scan_sinks} {
    lappend enable_loads $sinks
  }
}
puts $report [format "scan_en: %d nets reach the SE pins, largest fanout %d" \
  [llength $enable_loads] [tcl::mathfunc::max {*}$enable_loads]]
close $report
