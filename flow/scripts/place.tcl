# Placement with timing repair, then congestion and supply drop on the result

source flow/scripts/load.tcl
read_views slow
read_db $build_dir/stitched.odb
read_constraints
set_dont_use $dont_use
pnr_spend_slack [expr {"place" in $spend_slack_stages}]

# Repair
# The stitched chains add short nets only, so the global placement stands.
# Repair swaps no threshold flavours, so the SLVT share stays near what
# synthesis chose.
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_vt_swap
detailed_placement
check_placement
global_connect

save_stage placed

# Timing
# The flow times with scan_en free. The functional mode holds it low.
estimate_parasitics -placement
report_design_area > $build_dir/placed_area.rpt
report_checks -path_delay max -fields {slew cap} -digits 1 > $build_dir/placed_paths.rpt
set report [open $build_dir/placed_timing.rpt w]
puts $report [format "flow worst slack %.1f ps, total negative slack %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]
set_case_analysis 0 [get_ports $scan_enable]
puts $report [format "func worst slack %.1f ps, total negative slack %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $report
unset_case_analysis [get_ports $scan_enable]

# Units
# Where each unit's cells lie, as a check of the floorplan's intent
set units {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set unit [expr {[string first . $name] > 0 ? [regsub {\[\d+\]$} [lindex [split $name .] 0] {}] : "(top)"}]
  set box [$inst getBBox]
  dict lappend units $unit [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set report [open $build_dir/unit_places.rpt w]
puts $report [format "%-20s %7s %9s %9s %9s %9s" unit cells x_mean y_mean y_min y_max]
dict for {unit points} $units {
  set xs {}
  set ys {}
  foreach {x y} $points {
    lappend xs [ord::dbu_to_microns $x]
    lappend ys [ord::dbu_to_microns $y]
  }
  set count [llength $xs]
  puts $report [format "%-20s %7d %9.1f %9.1f %9.1f %9.1f" $unit $count \
    [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}
close $report

# Supply drop
# Power at the default activity, fed over the M5 pins as the top will feed
# them. The worst drop is read back from the voltage of every supply pin.
report_power > $build_dir/placed_power.rpt
set report [open $build_dir/placed_ir.rpt w]
foreach net {VDD VSS} {
  set nominal [expr {$net eq "VDD" ? $supply_volts : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $nominal
  analyze_power_grid -net $net -source_type FULL -voltage_file $build_dir/placed_ir_$net.csv
  set reader [open $build_dir/placed_ir_$net.csv]
  gets $reader
  set worst 0.0
  set sum 0.0
  set pins 0
  while {[gets $reader line] >= 0} {
    set drop [expr {abs([lindex [split $line ,] end] - $nominal)}]
    set worst [expr {max($worst, $drop)}]
    set sum [expr {$sum + $drop}]
    incr pins
  }
  close $reader
  puts $report [format "%s worst drop %.2f mV, %.3f%% of %.2f V, mean %.2f mV, limit %.1f%%" $net \
    [expr {$worst * 1e3}] [expr {100 * $worst / $supply_volts}] $supply_volts \
    [expr {$sum / $pins * 1e3}] $ir_limit_pct]
}
close $report

# Congestion
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
global_route -allow_congestion -congestion_report_file $build_dir/congestion.rpt -verbose
