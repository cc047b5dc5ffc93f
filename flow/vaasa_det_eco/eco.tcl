# vaasa_det release 1.4: τ floor at soft_data[8]'s register, on the routed top
source flow/scripts/load.tcl
source flow/vaasa_det/views.tcl
set eco_dir $::env(ECO_DIR)
read_corner_views
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Registers behind the soft word's τ field
# Each port is traced back through its buffers and inverters to its
# register. The logic below takes each register's D net as the bit's next
# value, so every one of them must reach its port with an even number of
# inversions, the register's own QN included.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: net [$net getName] has no driving cell"
}

proc port_register {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port"
  }
  set net [$bterm getNet]
  set inversions 0
  while {1} {
    set driver [driver_of $net]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      if {[regexp {N$} [[$driver getMTerm] getName]]} {
        incr inversions
      }
      if {$inversions % 2} {
        error "eco: $port reaches [$inst getName] through an odd number of inversions"
      }
      return $inst
    }
    if {[regexp {^INV} $master]} {
      incr inversions
    } elseif {![regexp {^BUF} $master]} {
      error "eco: $port is driven through $master ([$inst getName]), not a buffer or inverter"
    }
    set net [[$inst findITerm A] getNet]
  }
}

set next {}
for {set bit 8} {$bit <= 23} {incr bit} {
  set register [port_register "soft_data\[$bit\]"]
  set d_net [[$register findITerm D] getNet]
  dict set next $bit $d_net
  puts "eco: soft_data\[$bit\] register [$register getName], D net [$d_net getName]"
}
set target [port_register "soft_data\[8\]"]
set target_d [$target findITerm D]
set first_next [dict get $next 8]

# Logic
# D(soft_data[8]) = next[8] | ~|next[23:9]. Three OR5 gates take bits 9 to
# 23, a NOR3 gives their zero, and an OR2 joins it to bit 8.
proc eco_cell {name master_name} {
  global block
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  odb::dbInst_create $block $master $name
}

proc eco_net {name} {
  global block
  odb::dbNet_create $block $name
}

proc join_pin {inst pin net} {
  [$inst findITerm $pin] connect $net
}

set or_master OR5x1_ASAP7_75t_L
set nor_master NOR3x1_ASAP7_75t_L
set join_master OR2x2_ASAP7_75t_L
set groups {a 9 b 14 c 19}

set new_cells {}
set new_nets {}
set changed_nets [list $first_next]
set nor [eco_cell tau_floor_nor $nor_master]
lappend new_cells $nor
foreach {group range} $groups nor_pin {A B C} {
  set low [lindex $range 0]
  set gate [eco_cell tau_floor_or_$group $or_master]
  lappend new_cells $gate
  foreach pin {A B C D E} {
    set net [dict get $next [expr {$low + [lsearch {A B C D E} $pin]}]]
    join_pin $gate $pin $net
    lappend changed_nets $net
  }
  set any [eco_net tau_floor_any_$group]
  lappend new_nets $any
  join_pin $gate Y $any
  join_pin $nor $nor_pin $any
}
set zero [eco_net tau_floor_zero]
lappend new_nets $zero
join_pin $nor Y $zero

set join [eco_cell tau_floor_join $join_master]
lappend new_cells $join
set floor_next [eco_net tau_floor_next]
lappend new_nets $floor_next
$target_d disconnect
join_pin $join A $first_next
join_pin $join B $zero
join_pin $join Y $floor_next
$target_d connect $floor_next
foreach net $new_nets {
  $net setSigType SIGNAL
}
puts "eco: [llength $new_cells] cells added, [llength $new_nets] nets added,\
  [llength [lsort -unique $changed_nets]] nets given new pins"

# Placement
# The new cells start on the register and are legalized to the nearest free
# sites while every start cell is held. The fill comes out first and goes
# back once routing is done.
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0} continue
  lappend held [list $inst [$inst getPlacementStatus]]
  $inst setPlacementStatus LOCKED
}
lassign [$target getLocation] x y
foreach inst $new_cells {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach entry $held {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
foreach inst $new_cells {
  lassign [$inst getLocation] cell_x cell_y
  puts [format "eco: %s %s at %.3f %.3f, %.3f um from the register" [$inst getName] \
    [[$inst getMaster] getName] [ord::dbu_to_microns $cell_x] [ord::dbu_to_microns $cell_y] \
    [ord::dbu_to_microns [expr {abs($cell_x - $x) + abs($cell_y - $y)}]]]
}
check_placement

# Routing
# Only the nets that gained or lost a pin and the new ones lose their wires.
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
global_route -start_incremental
foreach net [lsort -unique [concat $changed_nets $new_nets]] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
pnr_extraction_rules $platform_dir/rcx_patterns.rules
detailed_route -output_drc $eco_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# Threshold swap
# The new gates stand behind the slowest bits of the FIFO's read select. On
# the extracted wires each one takes its faster threshold twin, which has
# the same layout and pins, where that gives the register more setup slack
# and its hold stays above the routed margin.
set ::clock_tree_built 1
read_constraints
pnr_extract
set target_pin [get_pins -of_objects [get_nets tau_floor_next] -filter "direction == input"]
proc target_slack {min_max corner} {
  global target_pin
  get_property [find_timing_paths -to $target_pin -path_delay $min_max -corner $corner] slack
}
foreach inst $new_cells {
  set name [$inst getName]
  set original [[$inst getMaster] getName]
  set twin [regsub {_L$} $original _SL]
  set setup [target_slack max slow]
  replace_cell $name $twin
  if {[target_slack max slow] > $setup && [target_slack min fast] >= $routed_hold_margin} {
    puts [format "eco: %s to %s, setup slack %.1f to %.1f ps" $name $twin $setup [target_slack max slow]]
  } else {
    replace_cell $name $original
  }
}
puts [format "eco: soft_data\[8\] register D, setup slack %.1f ps at slow, hold %.1f ps at fast" \
  [target_slack max slow] [target_slack min fast]]

filler_placement $fill_cells
global_connect
check_placement -verbose
pnr_check_routes $eco_dir/route_drc_check.rpt
set stream [open $eco_dir/route_drc_check.rpt]
set violations [regexp -all -line {^violation type} [read $stream]]
close $stream
set opens [pnr_wiring_faults]

set report [open $eco_dir/eco.rpt w]
puts $report "cells [join [lmap inst $new_cells {list [$inst getName] [[$inst getMaster] getName]}] {, }]"
puts $report "new nets [join [lmap net $new_nets {$net getName}] {, }]"
puts $report "nets given new pins [join [lmap net [lsort -unique $changed_nets] {$net getName}] {, }]"
puts $report "router violations $violations, wiring faults $opens"
close $report
if {$violations != 0 || $opens != 0} {
  error "eco: $violations router violations and $opens wiring faults, see $eco_dir/route_drc_check.rpt"
}

write_db $eco_dir/eco.odb
write_def $eco_dir/eco.def
