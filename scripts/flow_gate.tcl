# Landing gate on a level's final layout: macros, supplies, routing, slack.
# Port budgets and unmatched constraints are judged by the early sign-off run.

source flow/scripts/load.tcl
if {$design_name eq "vaasa_det"} {
  source flow/vaasa_det/views.tcl
  read_corner_views
} else {
  read_views {slow fast}
}
if {[info exists ::env(GATE_DB)]} {
  read_db $::env(GATE_DB)
} else {
  read_db $build_dir/final.odb
}
set ::clock_tree_built 1
read_constraints

set failures {}

# legal placement, macros included
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# every supply net in one piece
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid $net: $message"
  }
}

# every signal net with two or more pins carries wire
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  lappend failures "routing: $unrouted signal nets without wire"
}

# router markers on the final wires
pnr_check_routes $build_dir/gate_drc.rpt
set stream [open $build_dir/gate_drc.rpt]
set markers [regexp -all -line {^violation type} [read $stream]]
close $stream
if {$markers > 0} {
  lappend failures "routing: $markers router markers, see $build_dir/gate_drc.rpt"
}

# slack with extracted wires at both corners, unless signoff/pending lists it
pnr_extraction_rules $platform_dir/rcx_patterns.rules
pnr_extract
set pending {}
if {[file exists signoff/pending]} {
  set stream [open signoff/pending]
  set pending [read $stream]
  close $stream
}
foreach {kind option} {setup -max hold -min} {
  set slack [sta::worst_slack $option]
  puts [format "flow_gate: worst %s slack %.1f ps" $kind $slack]
  if {$slack < 0 && ![regexp -line "^flow-gate-${design_name}\\s" $pending]} {
    lappend failures [format "slack: %s %.1f ps, not listed in signoff/pending" $kind $slack]
  } elseif {$slack < 0} {
    puts [format "flow_gate: %s slack %.1f ps is an open item of signoff/pending" $kind $slack]
  }
}

foreach failure $failures {
  puts "flow_gate: FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "flow_gate: $design_name passes"
