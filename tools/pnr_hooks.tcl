# Router hooks for laypnr
#
# The layout scripts use OpenROAD's commands, and call these procedures at
# the steps where they need more. The make include passes this file's path
# in PNR_HOOKS, and flow/scripts/load.tcl sources it. A flow on another
# router supplies the same procedures; each comment says what it must do.

# Outline from a whole number of rows and sites, the core set in from the
# die by core_space microns on every side.
proc pnr_initialize_floorplan {site rows sites core_space} {
  initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_space
}

# Routing tracks on the placement grid, after the kit's track script.
proc pnr_align_tracks {} {
  align_tracks
}

# Power grid, with the ends of the rails fed from the nearest strap.
proc pnr_pdngen {} {
  pdngen -feed_rail_ends
}

# Clock tree with a bound on skew, and on slew where one is given; the other
# options are OpenROAD's own.
proc pnr_clock_tree_synthesis {max_skew max_slew args} {
  set bounds [list -max_skew $max_skew]
  if {$max_slew ne ""} {
    lappend bounds -max_slew $max_slew
  }
  clock_tree_synthesis {*}$args {*}$bounds
}

# Extraction rules for the estimates that follow and for pnr_extract.
proc pnr_extraction_rules {file} {
  set_extraction_rules_file $file
}

# Extraction of the routed wires with the rules given before: for the
# timer's own use (timing 1), or for a SPEF that is written (timing 0).
proc pnr_extract {{timing 1}} {
  if {$timing} {
    extract_parasitics -for_timing
  } else {
    extract_parasitics
  }
}

# The router's design-rule markers on the routed wires, written to a report
# with one "violation type" line per marker.
proc pnr_check_routes {report} {
  detailed_route -check_only -output_drc $report
}

# Count of nets whose wires do not join all their pins.
proc pnr_wiring_faults {} {
  return [check_wiring]
}

# Timing repair on the routed database with its own extraction, then
# rerouting of what changed. With missed_only 1, hold repair pads only the
# ends below the margin, and no others for coupling or variation.
proc pnr_repair_routed {setup_margin hold_margin repair_args route_args {missed_only 0}} {
  set hold_args [expr {$missed_only ? "-hold_missed_only" : ""}]
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -repair_args $repair_args -hold_args $hold_args -route_args $route_args
}

# Hold repair to a margin. With missed_only 1, ends that already meet the
# margin get no further padding.
proc pnr_repair_hold {margin buffer_percent missed_only} {
  set only [expr {$missed_only ? "-hold_missed_only" : ""}]
  repair_timing -hold -hold_margin $margin {*}$only -max_buffer_percent $buffer_percent
}

# Power recovery by sizing. Cells that are not dont_touch take smaller sizes
# or a slower threshold flavour wherever their paths keep the given setup
# and hold slack at every loaded corner. It may size a few cells up where
# that lets more go down. It adds no buffers, and it leaves the wires of
# resized cells for the caller to reroute.
proc pnr_recover_power {setup_margin hold_margin} {
  repair_timing -recover_power 100 -setup_margin $setup_margin -hold_margin $hold_margin
}

# Slack for power in timing-driven placement and setup repair: with 1,
# those steps give the slack above their target to area and power; with 0,
# they stop at the target. The setting is kept in the database and holds in
# every later stage that reads it, so each stage that places or repairs
# states it.
proc pnr_spend_slack {enable} {
  set_opt_config -spend_slack $enable
}

# A trial of netlist and wiring edits that can be taken back whole, the
# parasitics included. Trials nest.
proc pnr_trial_begin {} {
  begin_trial
}

proc pnr_trial_end {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}

# Activity of every pin on a test, from a VCD of the block's ports: the
# netlist is simulated from those inputs and each pin keeps the toggle rate
# and duty that it had, for the timer's get_property activity.
proc pnr_workload_activity {vcd report} {
  report_power_profile -input_vcd $vcd > $report
}
