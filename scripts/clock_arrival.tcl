# Mean clock arrival at the routed tile's registers, one corner a session
set ::env(DESIGN) det_tile
source flow/scripts/load.tcl
set corner $::env(ARRIVAL_CORNER)

# With ARRIVAL_DRIVER=0 the clock port has no driving cell, as the views are
# written and as the insertion budget counts; otherwise the constraints' own
# driver adds its delay to every register.
set driver [expr {![info exists ::env(ARRIVAL_DRIVER)] || $::env(ARRIVAL_DRIVER)}]
set ::env(SDC_NO_DRIVERS) [expr {!$driver}]
set spef $build_dir/det_tile_$corner.spef
foreach file [list $build_dir/final.odb $spef] {
  if {![file exists $file]} {
    error "clock_arrival: $file is missing"
  }
}

read_views $corner
read_db $build_dir/final.odb
read_spef $spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set pins [all_registers -clock_pins]
if {[llength $pins] == 0} {
  error "clock_arrival: no register clock pins"
}
# Late and early arrivals, with the constraints' derates
set late 0.0
set early 0.0
set low 1e9
set high -1e9
foreach pin $pins {
  set arrival [get_property $pin arrival_max_rise]
  set late [expr {$late + $arrival}]
  set early [expr {$early + [get_property $pin arrival_min_rise]}]
  set low [expr {min($low, $arrival)}]
  set high [expr {max($high, $arrival)}]
}
set count [llength $pins]

# The mean is the constraints' own, the one that the port budgets count from.
puts [format "clock_arrival: %s %s mean %.1f ps (late %.1f, early %.1f), late arrivals %.1f to %.1f ps, %d registers" \
  $corner [expr {$driver ? "driver" : "no-driver"}] [mean_clock_arrival core_clk] \
  [expr {$late / $count}] [expr {$early / $count}] $low $high $count]
