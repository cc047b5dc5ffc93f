# Clock balance of the routed top with its eight routed tiles, one corner a session
set ::env(DESIGN) vaasa_det
source flow/scripts/load.tcl
source flow/clock_budget.tcl
set corner $::env(BALANCE_CORNER)
set top_netlist $::env(BALANCE_TOP_NETLIST)
set top_spef $::env(BALANCE_TOP_SPEF)
set tile_netlist $::env(BALANCE_TILE_NETLIST)
set tile_spef $::env(BALANCE_TILE_SPEF)
set report_file $::env(BALANCE_REPORT)
foreach file [list $top_netlist $top_spef $tile_netlist $tile_spef] {
  if {![file exists $file]} {
    error "clock_balance: $file is missing"
  }
}

# Views and parasitics, as in flat timing
read_views $corner
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
read_verilog $tile_netlist
read_verilog $top_netlist
link_design -hier vaasa_det
read_spef $top_spef
for {set index 0} {$index < 8} {incr index} {
  if {[llength [get_cells -quiet u_tile_$index]] != 1} {
    error "clock_balance: no tile instance u_tile_$index in $top_netlist"
  }
  read_spef -path u_tile_$index $tile_spef
}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Sinks
# Rising-edge registers on core_clk, midway between early and late arrival,
# as the port budgets measure them. SRAMs, clock gates and the top's
# shift-only registers, which get no clock in func, are no sinks.
set arrival {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} continue
  set shift_only 0
  foreach pattern $shift_only_registers {
    if {[string match $pattern [get_full_name $cell]]} {
      set shift_only 1
    }
  }
  if {$shift_only} continue
  set gate 0
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    if {[get_property $out is_clock]} {
      set gate 1
    }
  }
  if {$gate} continue
  dict set arrival [get_full_name $cell] \
    [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

proc top_cells {pins} {
  set names {}
  foreach pin $pins {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![string match u_tile_* $name]} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

# Groups
# A register joins the first group that it fits: the port groups by timing
# paths to or from their ports, the H feeder's bank by name, the feeder
# registers by paths to or from a tile register, and the rest.
set group_of {}
proc join_group {group names} {
  global group_of arrival
  foreach name $names {
    if {[dict exists $arrival $name] && ![dict exists $group_of $name]} {
      dict set group_of $name $group
    }
  }
}
foreach port {obs chan soft} {
  set inputs [get_ports -quiet [list ${port}_valid ${port}_data* ${port}_ready] -filter "direction == input"]
  set outputs [get_ports -quiet [list ${port}_valid ${port}_data* ${port}_ready] -filter "direction == output"]
  if {![llength $inputs] || ![llength $outputs]} {
    error "clock_balance: the $port port has no inputs or no outputs"
  }
  join_group $port [top_cells [concat \
    [get_fanout -from $inputs -endpoints_only -flat] \
    [get_fanin -to $outputs -startpoints_only -flat]]]
}
join_group bank [lsearch -all -inline [dict keys $arrival] u_hfeed.u_bcast.*]
set tile_data {}
set tile_clocks {}
foreach pin [all_registers -clock_pins] {
  if {[string match u_tile_* [get_full_name $pin]]} {
    lappend tile_clocks $pin
  }
}
foreach pin [all_registers -data_pins] {
  if {[string match u_tile_* [get_full_name $pin]]} {
    lappend tile_data $pin
  }
}
join_group feeder [top_cells [concat \
  [get_fanin -to $tile_data -startpoints_only -flat] \
  [get_fanout -from $tile_clocks -endpoints_only -flat]]]
join_group rest [dict keys $arrival]

# Means
set sums {}
set counts {}
dict for {name time} $arrival {
  set group [expr {[string match u_tile_* $name] ? "tiles" : [dict get $group_of $name]}]
  dict set sums $group [expr {([dict exists $sums $group] ? [dict get $sums $group] : 0.0) + $time}]
  dict incr counts $group
}
foreach group {tiles obs chan soft bank feeder rest} {
  if {![dict exists $counts $group]} {
    error "clock_balance: no registers in group $group"
  }
}
set top_sum 0.0
set top_count 0
foreach group {obs chan soft bank feeder rest} {
  set top_sum [expr {$top_sum + [dict get $sums $group]}]
  incr top_count [dict get $counts $group]
}
set tiles_mean [expr {[dict get $sums tiles] / [dict get $counts tiles]}]

set writer [open $report_file w]
puts $writer [format "%s block %.1f ps %d" $corner [expr {$top_sum / $top_count}] $top_count]
foreach group {tiles obs chan soft bank feeder rest} {
  set mean [expr {[dict get $sums $group] / [dict get $counts $group]}]
  puts $writer [format "%s group %s %.1f ps %d offset %.1f ps" $corner $group $mean [dict get $counts $group] \
    [expr {$mean - $tiles_mean}]]
}
close $writer
puts [exec cat $report_file]
