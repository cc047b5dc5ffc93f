# Power recovery on the routed tile: smaller cells and fewer buffers

source flow/scripts/load.tcl
read_views {slow fast}
read_db $build_dir/routed.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use
pnr_extraction_rules $platform_dir/rcx_patterns.rules
pnr_extract

# Ends under a margin, with the worst slack of each
proc ends_below {delay margin} {
  set ends {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
      dict set ends $pin $slack
    }
  }
  return $ends
}

# Ends that fell under their margin, or under their slack where that was
# under the margin already, by the wire tolerance or more
proc broken_ends {before after margin} {
  global wire_tolerance
  set broken {}
  dict for {pin slack} $after {
    set floor [expr {[dict exists $before $pin] ? min([dict get $before $pin], $margin) : $margin}]
    if {$slack <= $floor - $wire_tolerance} {
      lappend broken $pin
    }
  }
  return $broken
}

proc end_slacks {before after pin} {
  set old [expr {[dict exists $before $pin] ? [format %.2f [dict get $before $pin]] : "above"}]
  return "$old -> [expr {[dict exists $after $pin] ? [format %.2f [dict get $after $pin]] : "above"}]"
}

proc limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}
}

proc cell_area {} {
  set block [ord::get_db_block]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Names in the database escape their brackets, and the timer's do not
proc timer_name {name} {
  string map {"\\\[" "\[" "\\\]" "\]"} $name
}

proc database_name {name} {
  string map {"\[" "\\\[" "\]" "\\\]"} $name
}

proc masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [timer_name [$inst getName]] [[$inst getMaster] getName]
  }
  return $masters
}

# Pin shapes and width, which decide whether a resized cell needs new wires
proc footprint {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set shapes [list [$master getWidth]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $shapes
}

proc master_area {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  expr {[$master getWidth] * [$master getHeight]}
}

proc worst_by_corner {} {
  set figures {}
  foreach corner {slow fast} {
    dict set figures $corner setup [worst_slack -max -corner $corner]
    dict set figures $corner hold [worst_slack -min -corner $corner]
  }
  return $figures
}

# Removal of a set of buffers, in rounds that leave out the buffers after
# which a pin got worse than the margins allow or a limit broke. Returns
# each removed buffer with its two nets.
proc remove_buffer_rounds {names} {
  global setup_margin hold_margin
  set removed {}
  while {$names ne {}} {
    set pins {}
    set nets {}
    foreach name $names {
      set inst [get_cells $name]
      set in_net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==input"]]
      set out_net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==output"]]
      set loads {}
      foreach net [list $in_net $out_net] {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
          if {[get_cells -of_objects $pin] ne $inst} {
            lappend loads [get_full_name $pin] [get_property $pin slack_max] \
              [get_property $pin slack_min]
          }
        }
      }
      dict set pins $name $loads
      dict set nets $name [list [get_full_name $in_net] [get_full_name $out_net]]
    }
    set limits [limit_violations]

    pnr_trial_begin
    remove_buffers [get_cells $names]
    set broken {}
    foreach name $names {
      foreach {pin setup hold} [dict get $pins $name] {
        set load [get_pins -quiet $pin]
        if {$load eq ""} continue
        if {[get_property $load slack_max] < min($setup, $setup_margin)
            || [get_property $load slack_min] < min($hold, $hold_margin)} {
          lappend broken $name
          break
        }
      }
    }
    if {[limit_violations] > $limits} {
      foreach name $names {
        foreach net_name [dict get $nets $name] {
          set net [get_nets -quiet $net_name]
          if {$net ne "" && [string match *VIOLATED* [report_check_types -max_slew \
              -max_capacitance -max_fanout -violators -net $net]]} {
            lappend broken $name
          }
        }
      }
    }
    set broken [lsort -unique $broken]
    if {$broken eq {}} {
      pnr_trial_end 1
      # Buffers that the removal refuses stay, with a warning
      foreach name $names {
        if {[get_cells -quiet $name] eq ""} {
          lappend removed [list $name {*}[dict get $nets $name]]
        }
      }
      break
    }
    pnr_trial_end 0
    set names [lmap name $names {if {$name in $broken} continue; set name}]
  }
  return $removed
}

# Tolerance on the margins after routing
# New wires change the extracted capacitance of the unchanged wires beside
# them, clock nets among them, by hundredths of a femtofarad. Ends near a
# margin then move by up to 0.3 ps (0.27 ps on a scan input whose path and
# clock held no changed cell), and no cell can be held to stop that, so an
# end may fall under its margin, or under its routed slack where that was
# under the margin, by less than 0.3 ps.
set wire_tolerance 0.3

# Routed figures
set routed_worst [worst_by_corner]
set routed_limits [limit_violations]
set routed_area [cell_area]
set routed_masters [masters]
set setup_before [ends_below max $setup_margin]
set hold_before [ends_below min $hold_margin]

# Cells that stay
# The clock tree, its gates and the registers keep the tree's loads and the
# scan chains as they are, and the port cells keep the ports' budgets.
set kept [all_registers -cells]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_clock]} {
    lappend kept [get_cells -of_objects $pin]
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  foreach net [get_nets -quiet -of_objects $port] {
    lappend kept {*}[get_cells -quiet -of_objects $net]
  }
}
set kept [lsort -unique [lmap inst $kept {get_full_name $inst}]]
set_dont_touch [get_cells $kept]
foreach name $kept {
  set kept_cell($name) 1
}

# Sizes
# The sizing run is taken back at once, and its choice applied in each
# attempt below without the cells that grew, which it would have to place
# again, and without the cells that an attempt before excluded.
pnr_trial_begin
pnr_recover_power $setup_margin $hold_margin
set sized {}
dict for {name master} [masters] {
  set old [dict get $routed_masters $name]
  if {$old ne $master && [master_area $master] <= [master_area $old]} {
    lappend sized [list $name $old $master]
  }
}
pnr_trial_end 0

# Attempts
# Each applies the sizes, removes buffers, reroutes and extracts. Where an
# end then breaks its margin, or a limit breaks, the changed cells on its
# worst path and on the nets of that path are excluded from the next one.
set attempts 5
set removable_buffers {hold* rebuffer* split* wire*}
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  pnr_trial_begin
  if {[array size excluded_cell] > 0} {
    set_dont_touch [get_cells [array names excluded_cell]]
  }
  global_route -start_incremental

  # Sizing
  foreach cell $sized {
    lassign $cell name old new
    if {![info exists excluded_cell($name)]} {
      replace_cell [get_cells $name] $new
    }
  }

  # Buffer removal
  # A buffer goes only where every pin that its driver then drives keeps the
  # margins, or its slack where that was under them already, and no limit
  # breaks. They are taken out together and put back together, since each
  # undo costs a full timing update: the buffers that broke a pin are left
  # out of the next round. A second pass tries those again that head a chain
  # of candidates, one chain member at a time.
  set candidates {}
  foreach inst [get_cells -quiet $removable_buffers] {
    set name [get_full_name $inst]
    if {[info exists kept_cell($name)] || [info exists excluded_cell($name)]
        || ![get_property $inst is_buffer]} continue
    set input [get_pins -of_objects $inst -filter "direction==input"]
    set output [get_pins -of_objects $inst -filter "direction==output"]
    set delay [expr {[get_property $output arrival_min] - [get_property $input arrival_min]}]
    if {[get_property $output slack_min] - $delay < $hold_margin} continue
    lappend candidates $name
  }
  set removed [remove_buffer_rounds $candidates]
  set heads {}
  set taken [lmap buffer $removed {lindex $buffer 0}]
  foreach name $candidates {
    if {$name in $taken} continue
    set input [get_pins -of_objects [get_cells $name] -filter "direction==input"]
    set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects \
      [get_nets -of_objects $input] -filter "direction==output"]]
    if {$driver eq "" || [get_full_name $driver] ni $candidates} {
      lappend heads $name
    }
  }
  lappend removed {*}[remove_buffer_rounds $heads]

  # Wires of the changed cells
  # A threshold swap keeps the cell's pins, so its wires stay.
  set resized {}
  set rewire {}
  set block [ord::get_db_block]
  dict for {name master} [masters] {
    if {![dict exists $routed_masters $name]} {
      error "recover: $name was added"
    }
    set old [dict get $routed_masters $name]
    if {$old eq $master} continue
    if {[info exists kept_cell($name)]} {
      error "recover: kept cell $name was changed from $old to $master"
    }
    lappend resized [list $name $old $master]
    if {[footprint $old] ne [footprint $master]} {
      foreach iterm [[$block findInst [database_name $name]] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          lappend rewire [timer_name [$net getName]]
        }
      }
    }
  }
  foreach buffer $removed {
    foreach net_name [lrange $buffer 1 2] {
      if {[$block findNet [database_name $net_name]] ne "NULL"} {
        lappend rewire $net_name
      }
    }
  }
  set rewire [lsort -unique $rewire]
  foreach net_name $rewire {
    set wire [[$block findNet [database_name $net_name]] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  # Reroute
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/recover_drc.rpt -verbose 0
  pnr_extract

  set setup_after [ends_below max $setup_margin]
  set hold_after [ends_below min $hold_margin]
  set setup_broken [broken_ends $setup_before $setup_after $setup_margin]
  set hold_broken [broken_ends $hold_before $hold_after $hold_margin]
  set limits [limit_violations]
  puts "recover: attempt $attempt resized [llength $resized], removed [llength $removed],\
    rerouted [llength $rewire] nets, [llength $setup_broken] setup and\
    [llength $hold_broken] hold ends broken, $limits limit violations"
  if {$setup_broken eq {} && $hold_broken eq {} && $limits <= $routed_limits} {
    pnr_trial_end 1
    break
  }
  foreach end [lrange $setup_broken 0 4] {
    puts "recover:   $end setup [end_slacks $setup_before $setup_after $end]"
  }
  foreach end [lrange $hold_broken 0 4] {
    puts "recover:   $end hold [end_slacks $hold_before $hold_after $end]"
  }
  if {$attempt == $attempts} {
    error "recover: ends or limits still broken after $attempts attempts"
  }

  # Exclusions
  # Names are taken before the undo, which brings the removed buffers back.
  set suspect_nets {}
  foreach {delay ends} [list max $setup_broken min $hold_broken] {
    foreach end $ends {
      set object [get_pins -quiet $end]
      if {$object eq ""} {
        set object [get_ports $end]
      }
      set path [lindex [find_timing_paths -to $object -path_delay $delay] 0]
      foreach point [get_property $path points] {
        foreach net [get_nets -quiet -of_objects [get_property $point pin]] {
          dict set suspect_nets [get_full_name $net] 1
        }
      }
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $build_dir/recover_limits.rpt
  set reader [open $build_dir/recover_limits.rpt]
  foreach line [split [read $reader] "\n"] {
    if {![string match *VIOLATED* $line]} continue
    set object [get_pins -quiet [lindex $line 0]]
    if {$object eq ""} {
      set object [get_ports -quiet [lindex $line 0]]
    }
    foreach net [get_nets -quiet -of_objects $object] {
      dict set suspect_nets [get_full_name $net] 1
    }
  }
  close $reader
  set count [array size excluded_cell]
  foreach buffer $removed {
    foreach net_name [lrange $buffer 1 2] {
      if {[dict exists $suspect_nets $net_name]} {
        set excluded_cell([lindex $buffer 0]) 1
      }
    }
  }
  array unset resized_cell
  foreach cell $resized {
    set resized_cell([lindex $cell 0]) 1
  }
  pnr_trial_end 0

  dict for {net_name flag} $suspect_nets {
    foreach inst [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -quiet $net_name]]] {
      set name [get_full_name $inst]
      if {[info exists resized_cell($name)]} {
        set excluded_cell($name) 1
      }
    }
  }
  puts "recover: [expr {[array size excluded_cell] - $count}] cells more excluded"
}
check_placement
global_connect

save_stage recovered

# Reports
set worst [worst_by_corner]
report_stage_timing recover
report_clock_skew -digits 1 > $build_dir/recover_skew.rpt
report_design_area > $build_dir/recover_area.rpt
pnr_check_routes $build_dir/recover_check_drc.rpt
set reader [open $build_dir/recover_check_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $reader]]
close $reader
set faults [pnr_wiring_faults]

set report [open $build_dir/recover.rpt w]
puts $report [format "cell area %.2f um2 routed, %.2f um2 recovered" $routed_area [cell_area]]
foreach corner {slow fast} {
  foreach check {setup hold} {
    puts $report [format "%s %s worst %.1f ps routed, %.1f ps recovered" $corner $check \
      [dict get $routed_worst $corner $check] [dict get $worst $corner $check]]
  }
}
puts $report "limit violations $routed_limits routed, [limit_violations] recovered"
puts $report "router violations $markers"
puts $report "wiring faults $faults"
puts $report "resized [llength $resized]"
foreach cell [lsort -index 0 $resized] {
  puts $report "  [join $cell { }]"
}
puts $report "buffers removed [llength $removed]"
foreach buffer [lsort -index 0 $removed] {
  puts $report "  [lindex $buffer 0] [dict get $routed_masters [lindex $buffer 0]]"
}
close $report

# Checks
# Worst slack at each corner stays at or above zero, and within the wire
# tolerance of the margin, or of the routed figure where that was under the
# margin already.
set failures {}
foreach corner {slow fast} {
  foreach check {setup hold} margin [list $setup_margin $hold_margin] {
    set before [dict get $routed_worst $corner $check]
    set after [dict get $worst $corner $check]
    if {$after < 0 || $after <= min($before, $margin) - $wire_tolerance} {
      lappend failures [format "%s %s %.2f ps against %.2f ps routed" $corner $check $after $before]
    }
  }
}
set limits [limit_violations]
if {$limits > $routed_limits} {
  lappend failures "$limits slew, load and fanout limit violations against $routed_limits routed"
}
if {$markers != 0} {
  lappend failures "$markers router violations"
}
if {$faults != 0} {
  lappend failures "$faults wiring faults"
}
if {$failures ne {}} {
  error "recover: [join $failures {, }]"
}
