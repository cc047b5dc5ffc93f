# Root delay stage sized to the tile's insertion budget on the extracted tile

source flow/scripts/load.tcl
source flow/clock_budget.tcl
read_views {slow fast}
read_db $build_dir/recovered.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use
pnr_extraction_rules $platform_dir/rcx_patterns.rules
pnr_extract

# The constraints are read without a driver on the clock port (the make
# rule sets SDC_NO_DRIVERS), as the views are written.
if {!([info exists ::env(SDC_NO_DRIVERS)] && $::env(SDC_NO_DRIVERS))} {
  error "clock_stage: the insertion must be measured with no driver on core_clk"
}
set block [ord::get_db_block]
set stage [$block findInst clock_stage_0]
if {$stage eq "NULL"} {
  error "clock_stage: no root delay stage clock_stage_0"
}

proc insertion_error {} {
  global tile_insertion_budget
  set worst 0.0
  foreach corner {slow fast} {
    set gap [expr {[mean_clock_arrival core_clk $corner] - [dict get $tile_insertion_budget $corner]}]
    if {abs($gap) > abs($worst)} {
      set worst $gap
    }
  }
  return $worst
}

proc insertion_line {label} {
  global tile_insertion_budget stage
  set line [format "%-28s %-22s" $label [[$stage getMaster] getName]]
  foreach corner {slow fast} {
    append line [format "  %s %.1f ps (budget %.1f)" $corner [mean_clock_arrival core_clk $corner] \
      [dict get $tile_insertion_budget $corner]]
  }
  return $line
}

set report [open $build_dir/clock_stage.rpt w]
puts $report [insertion_line "as routed"]

# Size
# Every size and flavour is tried on the extracted wires. The one whose
# mean lands nearest the budget at its worse corner is kept.
$stage setDoNotTouch 0
set original [[$stage getMaster] getName]
set best $original
set best_error [insertion_error]
foreach size $clock_stage_sizes {
  foreach flavour $vt_flavours {
    set master ${size}_ASAP7_75t_$flavour
    replace_cell [$stage getName] $master
    set error [insertion_error]
    puts $report [insertion_line "trial"]
    if {abs($error) < abs($best_error)} {
      set best $master
      set best_error $error
    }
  }
}
replace_cell [$stage getName] $best
puts $report [insertion_line "chosen"]

# Placement and routing
# A new size needs a legal site and new wires on the stage's two nets. Every
# other cell is held where it is.
if {[[[ord::get_db] findMaster $best] getWidth] != [[[ord::get_db] findMaster $original] getWidth]} {
  set held {}
  foreach inst [$block getInsts] {
    if {$inst eq $stage} continue
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
  $stage setPlacementStatus PLACED
  detailed_placement
  foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement
  set_routing_layers -signal $routing_layers -clock $clock_routing_layers
  global_route -start_incremental
  foreach term {A Y} {
    set net [[$stage findITerm $term] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/clock_stage_drc.rpt
  pnr_extract
}
$stage setDoNotTouch 1
global_connect
puts $report [insertion_line "final"]
close $report
puts [exec cat $build_dir/clock_stage.rpt]

if {abs([insertion_error]) > $tile_insertion_tolerance} {
  error [format "clock_stage: insertion %.1f ps off the budget, over the tolerance of %.1f ps" \
    [insertion_error] $tile_insertion_tolerance]
}

save_stage staged
