# Register groups of the top and their clock offsets from the tiles

proc shift_only {name} {
  global shift_only_registers
  foreach pattern $shift_only_registers {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Rising-edge registers on core_clk, without SRAMs, clock gates and the
# shift-only registers
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [shift_only [get_full_name $cell]]} continue
    set gate 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $out is_clock]} {
        set gate 1
      }
    }
    if {!$gate} {
      dict set sinks [get_full_name $cell] $pin
    }
  }
  return $sinks
}

proc add_cells {groups_var group sinks pins} {
  upvar $groups_var groups
  foreach pin $pins {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $sinks $name] && ![dict exists $groups $name]} {
      dict set groups $name $group
    }
  }
}

# A register joins the first group that it fits: the port groups by timing
# paths to or from their ports, the H feeder's bank by name, the feeder
# registers by paths to or from a tile pin, and the rest.
proc clock_groups {} {
  global tile_master
  set sinks [clock_sinks]
  set groups {}
  foreach port {obs chan soft} {
    set ports [get_ports [list ${port}_valid ${port}_data* ${port}_ready]]
    set inputs [get_ports -quiet $ports -filter "direction == input"]
    set outputs [get_ports -quiet $ports -filter "direction == output"]
    add_cells groups $port $sinks [concat [get_fanout -from $inputs -endpoints_only -flat] \
      [get_fanin -to $outputs -startpoints_only -flat]]
  }
  foreach name [lsearch -all -inline [dict keys $sinks] u_hfeed.u_bcast.*] {
    if {![dict exists $groups $name]} {
      dict set groups $name bank
    }
  }
  set tiles [get_cells -filter "ref_name == $tile_master" *]
  set tile_inputs [get_pins -of_objects $tiles -filter "direction == input"]
  set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]
  add_cells groups feeder $sinks [concat [get_fanin -to $tile_inputs -startpoints_only -flat] \
    [get_fanout -from $tile_outputs -endpoints_only -flat]]
  foreach name [dict keys $sinks] {
    if {![dict exists $groups $name]} {
      dict set groups $name rest
    }
  }
  return [list $sinks $groups]
}

# Clock arrival of each sink at one corner, midway between early and late,
# from the constraints' own measure of the mean
proc corner_arrivals {corner} {
  set found {}
  set times [::clock_arrival::sinks core_clk]
  if {![dict exists $times $corner]} {
    error "clock_groups: no clock arrivals at $corner"
  }
  dict for {pin time} [dict get $times $corner] {
    dict set found [get_full_name [get_cells -of_objects $pin]] $time
  }
  return $found
}

# Rising clock arrival at a pin at one corner, midway between early and late
proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "(core_clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "clock_groups: no rising core_clk arrival at [get_full_name $pin] at $corner"
  }
  expr {($early + $late) / 2}
}

proc tile_pin_arrivals {corner} {
  global tile_master
  set found {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $tile_master" *] -filter "name == core_clk"] {
    dict set found [get_full_name $pin] [pin_arrival $pin $corner]
  }
  return $found
}

# Mean arrival of each group against the tiles' registers, taken as the
# tiles' clock pins plus the tile's insertion budget
proc clock_offsets {corner} {
  global tile_insertion_budget
  lassign [clock_groups] sinks groups
  set arrivals [corner_arrivals $corner]
  set sums {}
  set counts {}
  dict for {name pin} $sinks {
    if {![dict exists $arrivals $name]} {
      error "clock_groups: no arrival at $name at $corner"
    }
    set group [dict get $groups $name]
    dict set sums $group [expr {([dict exists $sums $group] ? [dict get $sums $group] : 0.0) + [dict get $arrivals $name]}]
    dict incr counts $group
  }
  set pins [tile_pin_arrivals $corner]
  set pin_mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
  set tiles [expr {$pin_mean + [dict get $tile_insertion_budget $corner]}]
  set lines [list [format "%s tiles %.1f ps: clock pins %.1f to %.1f ps, mean %.1f ps, and the budget" $corner $tiles \
    [tcl::mathfunc::min {*}[dict values $pins]] [tcl::mathfunc::max {*}[dict values $pins]] $pin_mean]]
  set all_sum 0.0
  foreach group {obs chan soft bank feeder rest} {
    if {![dict exists $counts $group]} {
      lappend lines "$corner $group: no registers"
      continue
    }
    set mean [expr {[dict get $sums $group] / [dict get $counts $group]}]
    set all_sum [expr {$all_sum + [dict get $sums $group]}]
    lappend lines [format "%s %-6s %4d registers, mean %.1f ps, offset %+.1f ps" $corner $group \
      [dict get $counts $group] $mean [expr {$mean - $tiles}]]
  }
  lappend lines [format "%s block mean %.1f ps, offset %+.1f ps" $corner [expr {$all_sum / [dict size $sinks]}] \
    [expr {$all_sum / [dict size $sinks] - $tiles}]]
  return [join $lines \n]
}
