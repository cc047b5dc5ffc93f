# Power recovery on the routed tile: smaller cells in parts, and the buffers that pay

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

# Ends that fell under their margin, or under their routed slack where that
# was under the margin already, by the tolerance or more
proc broken_ends {before after margin tolerance} {
  set broken {}
  dict for {pin slack} $after {
    set floor [expr {[dict exists $before $pin] ? min([dict get $before $pin], $margin) : $margin}]
    if {$floor - $slack > $tolerance} {
      lappend broken $pin
    }
  }
  return $broken
}

proc end_slacks {before after pin} {
  set old [expr {[dict exists $before $pin] ? [format %.3f [dict get $before $pin]] : "above"}]
  return "$old -> [expr {[dict exists $after $pin] ? [format %.3f [dict get $after $pin]] : "above"}]"
}

proc limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}
}

# Setup and hold ends broken against the routed tile, and whether a limit broke
proc timing_broken {tolerance} {
  global setup_margin hold_margin setup_before hold_before routed_limits
  set setup_after [ends_below max $setup_margin]
  set hold_after [ends_below min $hold_margin]
  dict set result setup [broken_ends $setup_before $setup_after $setup_margin $tolerance]
  dict set result hold [broken_ends $hold_before $hold_after $hold_margin $tolerance]
  dict set result setup_after $setup_after
  dict set result hold_after $hold_after
  dict set result limits [expr {[limit_violations] > $routed_limits}]
  return $result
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
# which a pin got worse than the margins allow, a limit broke, or the setup
# spent is worth more than the buffer's power. The setup spent is how far
# the worst pin of the buffer's nets falls under the routed tile's worst
# setup, or under its own slack where that was less. Returns each removed
# buffer with its two nets, its power and the setup it spent.
proc remove_buffer_rounds {names} {
  global setup_margin hold_margin buffer_power recover_uw_per_ps tile_setup priced_out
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
    set spent {}
    foreach name $names {
      set worst_before inf
      set worst_after inf
      foreach {pin setup hold} [dict get $pins $name] {
        set load [get_pins -quiet $pin]
        if {$load eq ""} continue
        set slack [get_property $load slack_max]
        if {$slack < min($setup, $setup_margin) || [get_property $load slack_min] < min($hold, $hold_margin)} {
          lappend broken $name
          break
        }
        set worst_before [expr {min($worst_before, $setup)}]
        set worst_after [expr {min($worst_after, $slack)}]
      }
      set cost [expr {$worst_after eq "inf" ? 0.0 : max(0.0, min($worst_before, $tile_setup) - $worst_after)}]
      dict set spent $name $cost
      if {[dict get $buffer_power $name] < $recover_uw_per_ps * $cost} {
        lappend broken $name
        lappend priced_out $name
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
          lappend removed [list $name {*}[dict get $nets $name] \
            [dict get $buffer_power $name] [dict get $spent $name]]
        }
      }
      break
    }
    pnr_trial_end 0
    set names [lmap name $names {if {$name in $broken} continue; set name}]
  }
  return $removed
}

proc cell_nets {names} {
  set block [ord::get_db_block]
  set net_names {}
  foreach name $names {
    foreach iterm [[$block findInst [database_name $name]] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend net_names [timer_name [$net getName]]
      }
    }
  }
  return $net_names
}

proc quarter_of {name} {
  global core part_width part_height columns rows
  set box [[[ord::get_db_block] findInst [database_name $name]] getBBox]
  set column [expr {min(2 * $columns - 1, int(2.0 * ([$box xCenter] - [$core xMin]) / $part_width))}]
  set row [expr {min(2 * $rows - 1, int(2.0 * ([$box yCenter] - [$core yMin]) / $part_height))}]
  expr {$row * 2 * $columns + $column}
}

# Quarters around the given ones, with them
proc neighbour_quarters {quarters} {
  global columns rows
  set around {}
  foreach group $quarters {
    set column [expr {$group % (2 * $columns)}]
    set row [expr {$group / (2 * $columns)}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set x [expr {$column + $dx}]
        set y [expr {$row + $dy}]
        if {$x >= 0 && $x < 2 * $columns && $y >= 0 && $y < 2 * $rows} {
          lappend around [expr {$y * 2 * $columns + $x}]
        }
      }
    }
  }
  lsort -unique -integer $around
}

# Nets of the worst path to each broken end, and of each pin over a limit
proc suspect_nets {check} {
  global build_dir
  set suspects {}
  foreach {delay ends} [list max [dict get $check setup] min [dict get $check hold]] {
    foreach end $ends {
      set object [get_pins -quiet $end]
      if {$object eq ""} {
        set object [get_ports $end]
      }
      set path [lindex [find_timing_paths -to $object -path_delay $delay] 0]
      set nets {}
      foreach point [get_property $path points] {
        foreach net [get_nets -quiet -of_objects [get_property $point pin]] {
          lappend nets [get_full_name $net]
        }
      }
      lappend suspects [lsort -unique $nets]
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
    lappend suspects [lmap net [get_nets -quiet -of_objects $object] {get_full_name $net}]
  }
  close $reader
  return $suspects
}

proc net_cells {net_names} {
  set names {}
  foreach net_name $net_names {
    foreach inst [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -quiet $net_name]]] {
      lappend names [get_full_name $inst]
    }
  }
  return $names
}

# Detailed wires of the changed nets go, and the router lays them again.
# Returns how many of the nets are left in the design.
proc reroute {net_names} {
  global build_dir
  set block [ord::get_db_block]
  set count 0
  foreach net_name [lsort -unique $net_names] {
    set net [$block findNet [database_name $net_name]]
    if {$net eq "NULL"} continue
    incr count
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/recover_drc.rpt -verbose 0
  pnr_extract
  return $count
}

proc report_broken {check} {
  global setup_before hold_before
  foreach end [lrange [dict get $check setup] 0 4] {
    puts "recover:   $end setup [end_slacks $setup_before [dict get $check setup_after] $end]"
  }
  foreach end [lrange [dict get $check hold] 0 4] {
    puts "recover:   $end hold [end_slacks $hold_before [dict get $check hold_after] $end]"
  }
}

proc passed {check} {
  expr {[dict get $check setup] eq {} && [dict get $check hold] eq {} && ![dict get $check limits]}
}

# Tolerance on the margins after routing
# New wires change the extracted capacitance of the unchanged wires beside
# them, clock nets among them, by hundredths of a femtofarad. Ends near a
# margin then move by up to 0.15 ps, and no cell can be held to stop that,
# so an end may fall under its margin, or under its routed slack where that
# was under the margin, by less than 0.2 ps.
set wire_tolerance 0.2

# Routed figures
set routed_worst [worst_by_corner]
set routed_limits [limit_violations]
set routed_area [cell_area]
set routed_masters [masters]
set tile_setup [expr {min([dict get $routed_worst slow setup], [dict get $routed_worst fast setup])}]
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

# Parts
# Every other cell falls in one square of a grid over the core, by the
# centre of its box. After routing, cells are left out by the quarter of
# a square.
set block [ord::get_db_block]
set core [$block getCoreArea]
lassign $recover_part_grid columns rows
set part_width [expr {double([$core dx]) / $columns}]
set part_height [expr {double([$core dy]) / $rows}]
set part_cells {}
foreach inst [$block getInsts] {
  set name [timer_name [$inst getName]]
  if {[info exists kept_cell($name)] || [[$inst getMaster] getName] in $physical_cells} continue
  set cell_quarter($name) [quarter_of $name]
  set column [expr {$cell_quarter($name) % (2 * $columns) / 2}]
  set row [expr {$cell_quarter($name) / (2 * $columns) / 2}]
  dict lappend part_cells [expr {$row * $columns + $column}] $name
}
set free_cells [concat {*}[dict values $part_cells]]

# Sizes by part
# The router's power recovery runs on one part at a time, the other cells
# held, and is taken back at once. Its smaller cells are then applied
# without those that grew, which would need new placement, and the part
# stays only where no end or limit broke. A part that the recovery itself
# takes back for a few fs at one end thus costs only its own cells.
set sizing_start [clock milliseconds]
pnr_trial_begin
set_dont_touch [get_cells $free_cells]
set sized {}
set part_report {}
foreach part [lsort -integer [dict keys $part_cells]] {
  set names [dict get $part_cells $part]
  unset_dont_touch [get_cells $names]
  pnr_trial_begin
  pnr_recover_power [expr {$setup_margin + $recover_sizing_aim}] $hold_margin
  set shrinks {}
  set grown 0
  foreach name $names {
    set inst [$block findInst [database_name $name]]
    set new [[$inst getMaster] getName]
    set old [dict get $routed_masters $name]
    if {$new eq $old} continue
    if {[master_area $new] <= [master_area $old]} {
      lappend shrinks [list $name $old $new]
    } else {
      incr grown
    }
  }
  pnr_trial_end 0

  set outcome none
  if {$shrinks ne {}} {
    pnr_trial_begin
    foreach cell $shrinks {
      replace_cell [get_cells [lindex $cell 0]] [lindex $cell 2]
    }
    set check [timing_broken 0]
    if {[passed $check]} {
      pnr_trial_end 1
      set outcome kept
      foreach cell $shrinks {
        dict set sized [lindex $cell 0] [list $cell_quarter([lindex $cell 0]) {*}[lrange $cell 1 2]]
      }
    } else {
      report_broken $check
      pnr_trial_end 0
      set outcome "taken back"
    }
  }
  set_dont_touch [get_cells $names]
  puts "recover: part $part, [llength $names] cells, [llength $shrinks] smaller, $grown grown, $outcome"
  lappend part_report [list $part [llength $names] [llength $shrinks] $grown $outcome]
}
pnr_trial_end 0
puts "recover: sizing by part [expr {([clock milliseconds] - $sizing_start) / 1000}] s,\
  [dict size $sized] cells in kept parts"

# Buffer power
# Each buffer is priced by its own internal and leakage power at the
# workload's mean toggle rate on these nets, which is what its removal
# saves. The wire that it drove stays and switches as before.
set removable_buffers {hold* rebuffer* split* wire*}
set_power_activity -global -activity $recover_buffer_activity
set buffer_power {}
set buffers [lsort [lmap inst [get_cells -quiet $removable_buffers] {get_full_name $inst}]]
report_power -instances [get_cells $buffers] -corner slow -digits 4 > $build_dir/recover_buffers.rpt
set reader [open $build_dir/recover_buffers.rpt]
foreach line [split [read $reader] "\n"] {
  if {[llength $line] == 5 && [string is double [lindex $line 0]]} {
    dict set buffer_power [lindex $line 4] [expr {1e6 * ([lindex $line 0] + [lindex $line 2])}]
  }
}
close $reader
foreach name $buffers {
  if {![dict exists $buffer_power $name]} {
    error "recover: no power for buffer $name"
  }
}

# Sizing attempts
# Each applies the sizes of the kept parts, reroutes the nets of cells
# whose pins moved (a threshold swap keeps them) and extracts. Where an end
# then breaks its margin or a limit breaks, the quarters that hold resized
# cells on the nets of its worst path are left out of the next attempt.
# Where there are none, the quarters that hold any cell of those nets go,
# since a new wire beside an unchanged path can move it too, and where
# those are out already, the quarters around them.
set attempts 6
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  pnr_trial_begin
  global_route -start_incremental
  set resized {}
  set rewire {}
  dict for {name cell} $sized {
    lassign $cell part old new
    if {[info exists excluded_quarter($part)]} continue
    replace_cell [get_cells $name] $new
    lappend resized [list $name $old $new]
    if {[footprint $old] ne [footprint $new]} {
      lappend rewire {*}[cell_nets [list $name]]
    }
  }
  set rewired [reroute $rewire]
  set check [timing_broken $wire_tolerance]
  puts "recover: sizing attempt $attempt resized [llength $resized], rerouted $rewired nets,\
    [llength [dict get $check setup]] setup and [llength [dict get $check hold]] hold ends\
    broken, [limit_violations] limit violations"
  if {[passed $check]} {
    pnr_trial_end 1
    break
  }
  report_broken $check
  if {$attempt == $attempts} {
    error "recover: ends or limits still broken after $attempts sizing attempts"
  }
  set count [array size excluded_quarter]
  set earlier [array get excluded_quarter]
  foreach nets [suspect_nets $check] {
    set cells [net_cells $nets]
    set quarters {}
    foreach name $cells {
      if {[dict exists $sized $name] && ![info exists excluded_quarter([lindex [dict get $sized $name] 0])]} {
        lappend quarters [lindex [dict get $sized $name] 0]
      }
    }
    if {$quarters eq {}} {
      set quarters [lmap name $cells {quarter_of $name}]
      if {[lsearch -exact -all -not [lmap group $quarters {dict exists $earlier $group}] 1] eq {}} {
        set quarters [neighbour_quarters $quarters]
      }
    }
    foreach group $quarters {
      set excluded_quarter($group) 1
    }
  }
  pnr_trial_end 0
  puts "recover: [expr {[array size excluded_quarter] - $count}] quarters more left out"
}
set sized_worst [worst_by_corner]
set sized_area [cell_area]

# Buffer attempts
# A buffer goes only where every pin that its driver then drives keeps the
# margins, or its slack where that was under them already, no limit
# breaks, and its power pays for the setup that those pins lost at the
# exchange rate. They are taken out together and put back together, since
# each undo costs a full timing update: the buffers that broke a pin are
# left out of the next round. A second pass tries those again that head a
# chain of candidates, one chain member at a time. Where an end or limit
# breaks after routing, the buffers removed from the nets of its worst path
# are left out of the next attempt, or where there are none, those that
# stood in the quarters of that path's cells.
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  pnr_trial_begin
  global_route -start_incremental
  set priced_out {}
  set candidates {}
  foreach inst [get_cells -quiet $removable_buffers] {
    set name [get_full_name $inst]
    if {[info exists kept_cell($name)] || [info exists excluded_buffer($name)]
        || ![get_property $inst is_buffer]} continue
    set input [get_pins -of_objects $inst -filter "direction==input"]
    set output [get_pins -of_objects $inst -filter "direction==output"]
    set delay [expr {[get_property $output arrival_min] - [get_property $input arrival_min]}]
    if {[get_property $output slack_min] - $delay < $hold_margin} continue
    lappend candidates $name
  }
  set removed_quarter {}
  foreach name $candidates {
    dict set removed_quarter $name [quarter_of $name]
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
  set rewire {}
  foreach buffer $removed {
    lappend rewire {*}[lrange $buffer 1 2]
  }
  set rewired [reroute $rewire]
  set check [timing_broken $wire_tolerance]
  puts "recover: buffer attempt $attempt removed [llength $removed], rerouted $rewired nets,\
    [llength [dict get $check setup]] setup and [llength [dict get $check hold]] hold ends\
    broken, [limit_violations] limit violations"
  if {[passed $check]} {
    pnr_trial_end 1
    break
  }
  report_broken $check
  if {$attempt == $attempts} {
    error "recover: ends or limits still broken after $attempts buffer attempts"
  }
  set removed_on {}
  foreach buffer $removed {
    foreach net_name [lrange $buffer 1 2] {
      dict lappend removed_on $net_name [lindex $buffer 0]
    }
  }
  set count [array size excluded_buffer]
  foreach nets [suspect_nets $check] {
    set buffers {}
    foreach net_name $nets {
      if {[dict exists $removed_on $net_name]} {
        lappend buffers {*}[dict get $removed_on $net_name]
      }
    }
    if {$buffers eq {}} {
      set quarters [lmap name [net_cells $nets] {quarter_of $name}]
      foreach buffer $removed {
        if {[dict get $removed_quarter [lindex $buffer 0]] in $quarters} {
          lappend buffers [lindex $buffer 0]
        }
      }
    }
    foreach name $buffers {
      set excluded_buffer($name) 1
    }
  }
  pnr_trial_end 0
  puts "recover: [expr {[array size excluded_buffer] - $count}] buffers more left out"
}

# Cells changed against the routed tile
set resized {}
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

set saved 0.0
set spent 0.0
foreach buffer $removed {
  set saved [expr {$saved + [lindex $buffer 3]}]
  set spent [expr {$spent + [lindex $buffer 4]}]
}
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
puts $report "parts [dict size $part_cells], [llength [lsearch -all -index 4 $part_report kept]] kept\
  by sizing, quarters left out after routing: [lsort -integer [array names excluded_quarter]]"
foreach part $part_report {
  puts $report "  part [join $part {, }]"
}
foreach corner {slow fast} {
  puts $report [format "%s setup worst %.1f ps, hold worst %.1f ps after sizing" $corner \
    [dict get $sized_worst $corner setup] [dict get $sized_worst $corner hold]]
}
puts $report [format "cell area %.2f um2 after sizing" $sized_area]
puts $report "resized [llength $resized]"
foreach cell [lsort -index 0 $resized] {
  puts $report "  [join $cell { }]"
}
puts $report [format "buffers removed %d, estimated %.2f uW saved, %.2f ps setup spent at their pins" \
  [llength $removed] $saved $spent]
puts $report "buffers refused at the exchange rate [llength [lsort -unique $priced_out]]"
foreach buffer [lsort -index 0 $removed] {
  puts $report [format "  %s %s %.3f uW %.2f ps" [lindex $buffer 0] \
    [dict get $routed_masters [lindex $buffer 0]] [lindex $buffer 3] [lindex $buffer 4]]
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
