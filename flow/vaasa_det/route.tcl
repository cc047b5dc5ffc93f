# vaasa_det detailed route
source flow/scripts/load.tcl
source flow/vaasa_det/views.tcl
read_corner_views
read_db $build_dir/groute.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
read_guides $build_dir/groute.guide

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
pnr_extraction_rules $platform_dir/rcx_patterns.rules
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# Clock trim
# Arrivals before routing miss the extracted ones by up to 17 ps, so the
# last buffer of each branch is sized again on the extracted wires. Each
# tile's buffer takes the size and flavour that bring its clock pin nearest
# the block's published insertion less the tile's, and the registers' head
# the one that brings the group furthest from the tiles' registers, or the
# block's mean furthest from its band, nearest, against the balance target
# of each corner. Aimed at the tiles' own mean, the tile buffers slowed the
# early tiles and left the block 9 ps over its band at SS.
source flow/vaasa_det/clock_groups.tcl
source flow/clock_budget.tcl
set block [ord::get_db_block]
set trim_report [open $build_dir/clock_trim.rpt w]
pnr_extract
puts $trim_report "clock offsets after extraction, before the trim"
foreach corner {slow fast} {
  puts $trim_report [clock_offsets $corner]
}

proc pin_mean {corner} {
  set pins [tile_pin_arrivals $corner]
  expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}
}

proc trim_buffer {inst score} {
  global clock_trim_sizes vt_flavours trim_report
  set name [$inst getName]
  set original [[$inst getMaster] getName]
  set best $original
  set best_score [eval $score]
  $inst setDoNotTouch 0
  foreach size $clock_trim_sizes {
    foreach flavour $vt_flavours {
      set master ${size}_ASAP7_75t_$flavour
      replace_cell $name $master
      set trial [eval $score]
      if {$trial < $best_score} {
        set best $master
        set best_score $trial
      }
    }
  }
  replace_cell $name $best
  $inst setDoNotTouch 1
  puts $trim_report [format "trim %s: %s to %s, score %.2f" $name $original $best $best_score]
  expr {$best ne $original}
}

set trimmed {}
set targets {}
foreach corner {slow fast} {
  dict set targets $corner [expr {[dict get $block_insertion_budget $corner] - [dict get $tile_insertion_budget $corner]}]
}
foreach inst [$block getInsts] {
  if {![string match clock_tile_* [$inst getName]]} continue
  set pin [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/Y]] -filter "direction == input"]
  set score [list apply {{pin targets} {
    set worst 0.0
    foreach corner {slow fast} {
      set worst [expr {max($worst, abs([pin_arrival $pin $corner] - [dict get $targets $corner]))}]
    }
    return $worst
  }} $pin $targets]
  if {[trim_buffer $inst $score]} {
    lappend trimmed $inst
  }
}
lassign [clock_groups] group_sinks group_of
source flow/vaasa_det/group_trim.tcl
lappend trimmed {*}[trim_groups $trim_report]

# The head may also take its input from one stage further up, where the
# chain came out a stage too long.
set head [$block findInst clock_match_0]
# The block's mean counts against its published band as a group does
# against its limit, since the head moves both.
set score {apply {{} {
  global tile_insertion_budget group_of clock_balance_limit block_insertion_budget block_insertion_tolerance
  set worst 0.0
  foreach corner {slow fast} {
    set tiles [expr {[pin_mean $corner] + [dict get $tile_insertion_budget $corner]}]
    set sums {}
    set counts {}
    set all_sum 0.0
    set all_count 0
    dict for {name time} [corner_arrivals $corner] {
      if {![dict exists $group_of $name]} continue
      set group [dict get $group_of $name]
      dict set sums $group [expr {([dict exists $sums $group] ? [dict get $sums $group] : 0.0) + $time}]
      dict incr counts $group
      set all_sum [expr {$all_sum + $time}]
      incr all_count
    }
    dict for {group sum} $sums {
      set offset [expr {$sum / [dict get $counts $group] - $tiles}]
      set worst [expr {max($worst, abs($offset) / [dict get $clock_balance_limit $corner])}]
    }
    set block_gap [expr {$all_sum / $all_count - [dict get $block_insertion_budget $corner]}]
    set worst [expr {max($worst, abs($block_gap) / $block_insertion_tolerance)}]
  }
  return $worst
}}}
set head_input [[$head findITerm A] getNet]
set stage ""
foreach iterm [$head_input getITerms] {
  if {[$iterm isOutputSignal] && [string match clock_match_* [[$iterm getInst] getName]]} {
    set stage [$iterm getInst]
  }
}
# The stage is kept or bypassed as the better of the two does with the
# head at its best size, then the stage and the head are sized in turn.
if {$stage ne ""} {
  set original [[$head getMaster] getName]
  trim_buffer $head $score
  set kept_score [eval $score]
  set kept_master [[$head getMaster] getName]
  set upstream [[$stage findITerm A] getNet]
  $head setDoNotTouch 0
  [$head findITerm A] disconnect
  [$head findITerm A] connect $upstream
  trim_buffer $head $score
  if {[eval $score] < $kept_score} {
    puts $trim_report [format "trim: %s bypassed, worst %.2f of its limit against %.2f" [$stage getName] \
      [eval $score] $kept_score]
    $stage setDoNotTouch 0
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $head_input
    lappend trimmed $head
  } else {
    $head setDoNotTouch 0
    [$head findITerm A] disconnect
    [$head findITerm A] connect $head_input
    replace_cell [$head getName] $kept_master
    $head setDoNotTouch 1
    if {[trim_buffer $stage $score]} {
      lappend trimmed $stage
    }
    if {[trim_buffer $head $score] || $kept_master ne $original} {
      lappend trimmed $head
    }
  }
} elseif {[trim_buffer $head $score]} {
  lappend trimmed $head
}

# A new size needs a legal site and new wires on its two nets. Every other
# cell is held where it is.
if {[llength $trimmed]} {
  set held {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $trimmed $inst] >= 0} continue
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  global_route -start_incremental
  foreach inst $trimmed {
    foreach term {A Y} {
      set net [[$inst findITerm $term] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
  pnr_extract
}
puts $trim_report "clock offsets after extraction and the trim"
foreach corner {slow fast} {
  puts $trim_report [clock_offsets $corner]
}
close $trim_report

# Port hold trim
# Hold repair before routing reads the clock of the input port registers
# about 17 ps later at the fast corner than the extracted layout does, so
# their paths leave routing with twice the hold margin, paid for in setup at
# the slow corner. On each path between an input port's buffer and its
# register, every hold buffer from the register back is swapped for the
# buffer of no greater width that gives the most setup, and then removed
# where the path can spare its delay, as long as the path keeps the routed
# hold margin. The changed nets are routed again.
pnr_extract
set block [ord::get_db_block]
set trim_masters {}
foreach name $hold_trim_masters {
  lappend trim_masters [[ord::get_db] findMaster $name]
}

proc port_chain {bterm} {
  set buffers {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      return {}
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
      return [list $buffers $load]
    }
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return {}
    }
    lappend buffers $inst
    set net [[$inst findITerm Y] getNet]
  }
  return {}
}

# An instance name as a pattern that matches only itself
proc literal {name} {
  string map {[ \\[ ] \\] * \\* ? \\?} $name
}

# Slack of the worst path to a pin, empty where no path is timed
proc path_slack {pin min_max corner} {
  set path [find_timing_paths -to $pin -path_delay $min_max -corner $corner]
  if {$path eq ""} {
    return ""
  }
  get_property $path slack
}

set trimmed {}
set removed {}
set slowed_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set chain [port_chain $bterm]
  if {$chain eq ""} continue
  lassign $chain buffers end
  set pin [get_pins [literal [[$end getInst] getName]]/D]
  if {[path_slack $pin min fast] eq "" || [path_slack $pin max slow] eq ""} continue
  foreach inst [lreverse $buffers] {
    if {[$inst isDoNotTouch]} continue
    set original [$inst getMaster]
    set best $original
    set best_setup [path_slack $pin max slow]
    foreach master $trim_masters {
      if {$master eq $original || [$master getWidth] > [$original getWidth]} continue
      replace_cell [literal [$inst getName]] [$master getName]
      set setup [path_slack $pin max slow]
      if {[path_slack $pin min fast] >= $routed_hold_margin && $setup > $best_setup} {
        set best $master
        set best_setup $setup
      }
    }
    replace_cell [literal [$inst getName]] [$best getName]
    if {$best ne $original} {
      lappend trimmed $inst
    }
  }

  # Buffers whose fast-corner delay the path can spare
  set hold [path_slack $pin min fast]
  foreach inst [lreverse $buffers] {
    if {[$inst isDoNotTouch]} continue
    set name [literal [$inst getName]]
    set delay 0
    foreach edge {rise fall} {
      set delay [expr {max($delay, [get_property [get_pins $name/Y] arrival_min_$edge] \
        - [get_property [get_pins $name/A] arrival_min_$edge])}]
    }
    if {$hold - $delay - $hold_trim_guard >= $routed_hold_margin} {
      set hold [expr {$hold - $delay}]
      lappend removed $inst
      continue
    }

    # One more buffer can go where the rest, slowed to the slower flavour of
    # their own size, make up the hold that it took. A buffer costs about
    # twice as much at the slow corner as at the fast one, so the path
    # gains setup.
    set setup_before [path_slack $pin max slow]
    set slow_delay 0
    foreach edge {rise fall} {
      set slow_delay [expr {max($slow_delay, [get_property [get_pins $name/Y] arrival_max_$edge] \
        - [get_property [get_pins $name/A] arrival_max_$edge])}]
    }
    set spare [expr {$hold - $delay - $hold_trim_guard}]
    set slowed {}
    foreach other [lreverse $buffers] {
      if {$other eq $inst || $other in $removed || [$other isDoNotTouch]} continue
      set master [[$other getMaster] getName]
      if {![regexp {^(.*_)SL$} $master -> stem]} continue
      set before [path_slack $pin min fast]
      replace_cell [literal [$other getName]] ${stem}L
      set spare [expr {$spare + [path_slack $pin min fast] - $before}]
      lappend slowed [list $other $master]
      if {$spare >= $routed_hold_margin} break
    }
    if {$spare >= $routed_hold_margin && [path_slack $pin max slow] + $slow_delay > $setup_before} {
      lappend removed $inst
      incr slowed_buffers [llength $slowed]
      set hold [expr {[path_slack $pin min fast] - $delay}]
      continue
    }
    foreach entry $slowed {
      lassign $entry other master
      replace_cell [literal [$other getName]] $master
    }
    break
  }
}

# The nets that join a removed buffer's driver to its loads are routed
# again with the nets of the swapped buffers.
set reroute {}
foreach inst $trimmed {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend reroute [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
}
set removed_names {}
foreach inst $removed {
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend reroute [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  lappend removed_names [$inst getName]
}
set trimmed [lmap inst $trimmed {expr {$inst in $removed ? [continue] : $inst}}]
puts "route: on input port paths, [llength $trimmed] hold buffers swapped for faster ones\
  and [llength $removed_names] removed, $slowed_buffers slowed to make up the hold"

if {[llength $reroute]} {
  global_route -start_incremental
  if {[llength $removed_names]} {
    remove_buffers {*}$removed_names
  }
  foreach entry $reroute {
    lassign $entry inst pin
    if {[lsearch -exact $removed $inst] >= 0} continue
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
}

# Hold on extracted wires
# Global route's own report read hold into the observation port registers
# at least 13 ps better than the routed layout does, so the ends that
# routing leaves short of the margin are padded here, in both modes.
set route_args [list -output_drc $build_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7]
pnr_repair_routed 0 $routed_hold_margin {-skip_vt_swap} $route_args 1
unset_case_analysis [get_ports $scan_enable]
set ::env(SIGNOFF_MODE) shift
read_constraints
pnr_repair_routed 0 $routed_hold_margin {-skip_vt_swap} $route_args 1
set ::env(SIGNOFF_MODE) func
read_constraints

# Port hold buffers to the faster flavour
# The trim above reads timing before its nets are routed again, and the
# routed repair then pads the ends that it left short with whole buffers,
# so those paths end several ps over the hold margin. Each buffer on an
# input port path takes the flavour of its own size that gives the most
# setup while the path keeps the margin in both modes. The flavours share
# one footprint, so no net is routed again.
set flavour_swaps {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set chain [port_chain $bterm]
  if {$chain eq ""} continue
  lassign $chain buffers end
  set pin [get_pins [literal [[$end getInst] getName]]/D]
  if {[path_slack $pin min fast] eq "" || [path_slack $pin max slow] eq ""} continue
  foreach inst [lreverse $buffers] {
    if {[$inst isDoNotTouch]} continue
    set name [literal [$inst getName]]
    set original [[$inst getMaster] getName]
    if {![regexp {^(.*_)([A-Z]+)$} $original -> stem]} continue
    set best $original
    set best_setup [path_slack $pin max slow]
    foreach flavour $vt_flavours {
      set candidate $stem$flavour
      if {$candidate eq $original || [[ord::get_db] findMaster $candidate] eq "NULL"} continue
      replace_cell $name $candidate
      set setup [path_slack $pin max slow]
      if {[path_slack $pin min fast] >= $routed_hold_margin && $setup > $best_setup} {
        set best $candidate
        set best_setup $setup
      }
    }
    replace_cell $name $best
    if {$best ne $original} {
      lappend flavour_swaps [list $name $original $pin]
    }
  }
}

# Shift mode times the same paths against its own reference, so a swap
# that leaves an end under the margin there is taken back.
unset_case_analysis [get_ports $scan_enable]
set ::env(SIGNOFF_MODE) shift
read_constraints
set taken_back 0
foreach swap [lreverse $flavour_swaps] {
  lassign $swap name original pin
  if {[path_slack $pin min fast] < $routed_hold_margin} {
    replace_cell $name $original
    incr taken_back
  }
}
set ::env(SIGNOFF_MODE) func
read_constraints
puts "route: on input port paths, [llength $flavour_swaps] buffers took a faster flavour,\
  $taken_back of them taken back for shift mode"
check_placement
global_connect
pnr_check_routes $build_dir/route_drc_check.rpt
set stream [open $build_dir/route_drc_check.rpt]
set violations [regexp -all -line {^violation type} [read $stream]]
close $stream
set opens [pnr_wiring_faults]

save_stage route

set report [open $build_dir/route.rpt w]
puts $report "router violations $violations, wiring faults $opens"
close $report
if {$violations != 0 || $opens != 0} {
  error "route: $violations router violations and $opens wiring faults, see $build_dir/route_drc_check.rpt"
}
