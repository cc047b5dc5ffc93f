# Global placement of the scan netlist, before the chains are stitched

source flow/scripts/load.tcl
read_views slow
read_db $build_dir/scan.odb
read_constraints

# Activity weights
# The netlist is simulated from the workload's port VCD, and each net gets
# its weight from the toggle rate of its driver.
pnr_workload_activity $activity_vcd $build_dir/activity.rpt
set period [sta::time_ui_sta [get_property [get_clocks $activity_clock] period]]

# Every rate is read before the first weight is set. A weight change
# marks the activities stale, and the next read then waits 0.2 to 0.4 s
# for the timer to derive them again, so a loop that reads and sets in
# turn takes hours on the tile's 34,500 nets.
set block [ord::get_db_block]
set rates {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set rate 0.0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set rate [lindex [get_property [sta::find_pin [$term getName]] activity] 0]
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      set rate [lindex [get_property [get_ports [$port getName]] activity] 0]
    }
  }
  lappend rates $net $rate
}

set weighted 0
foreach {net rate} $rates {
  set weight [expr {min($activity_weight_max, round(1 + $activity_gain * $rate * $period))}]
  $net setWeight $weight
  if {$weight > 1} {
    incr weighted
  }
}
puts "global_place: $weighted of [expr {[llength $rates] / 2}] nets weighted above 1"

# Routability-driven placement spreads the register file's read trees, the
# tile's one crowded spot: the router's tightest area fell from 108% to 102%
# of what detailed routing fills, and the routed wire by 2.4%.
global_placement -timing_driven -routability_driven -density $place_density

# The weights go back to 1 before the database is saved, because repair in
# the later stages reads net weights too. Left in place, they gave the
# placement stage 33 more cells on the same input, and the routed tile then
# failed the recovery stage's hold check.
foreach net [$block getNets] {
  $net setWeight 1
}

save_stage global_place
