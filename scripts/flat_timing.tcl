# Flat timing of vaasa_det with its eight routed tiles, one mode and corner a session
set ::env(DESIGN) vaasa_det
source flow/scripts/load.tcl

proc shift_only {name} {
  global shift_only_registers
  foreach pattern $shift_only_registers {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
set report_file $::env(FLAT_REPORT)

# Every input must be there, or the run fails.
foreach file [list $top_netlist $top_spef $tile_netlist $tile_spef] {
  if {![file exists $file]} {
    error "flat_timing: $file is missing"
  }
}

# Views: cells and SRAMs, and the tile as its netlist rather than its model
read_views $corner
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
read_verilog $tile_netlist
read_verilog $top_netlist
link_design -hier vaasa_det

# Parasitics: the top's own nets, then each tile's from the one routed tile
read_spef $top_spef
# The hierarchical link gives each tile a module of its own (det_tile_u_tile_1
# and so on), so the tile's master name is matched as a prefix.
set tiles {}
for {set index 0} {$index < 8} {incr index} {
  set instance [get_cells -quiet u_tile_$index]
  if {[llength $instance] == 1 && [string match ${tile_master}* [get_property $instance ref_name]]} {
    lappend tiles u_tile_$index
  }
}
if {[llength $tiles] != 8} {
  error "flat_timing: [llength $tiles] tile instances in $top_netlist, not 8"
}
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}

# Port reference
# The port budgets count from the mean arrival at the top's own registers,
# as in the top's sign-off and in the hand-off constraints. Read as they
# stand, the constraints would take a mean over every register, nine tenths
# of them in the tiles. A first reading without a reference pin gives the
# arrivals; the second names the top register nearest the top's mean.
# FLAT_REFERENCE=all keeps the mean over every register, for comparison.
set reference_kind [expr {[info exists ::env(FLAT_REFERENCE)] ? $::env(FLAT_REFERENCE) : "top"}]
if {$reference_kind ni {top all}} {
  error "flat_timing: FLAT_REFERENCE is $reference_kind, not top or all"
}
set reader [open $sdc_file]
set sdc_lines [split [read $reader] \n]
close $reader
set reference_line {set outside [at_mean_arrival core_clk]}
set found [lsearch -all -exact $sdc_lines $reference_line]
if {[llength $found] != 1} {
  error "flat_timing: '$reference_line' is in $sdc_file [llength $found] times, not once"
}
set reference_at [lindex $found 0]

proc read_flat_sdc {lines file} {
  set writer [open $file w]
  puts $writer [join $lines \n]
  close $writer
  read_sdc $file
}

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
set sdc_copy [file rootname $report_file]_reference.sdc
if {$reference_kind eq "all"} {
  read_sdc $sdc_file
} else {
  read_flat_sdc [lreplace $sdc_lines $reference_at $reference_at {set outside [list -clock core_clk]}] $sdc_copy
  set_propagated_clock [all_clocks]

  # Midway between early and late at each rising-edge register, as the
  # sign-off helper measures; clock gates, SRAMs and the shift-only
  # registers, which get no clock in func, are no sinks.
  set sums {tile 0.0 top 0.0}
  set counts {tile 0 top 0}
  set top_pins {}
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [shift_only [get_full_name $cell]]} continue
    set gate 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $out is_clock]} {
        set gate 1
      }
    }
    if {$gate} continue
    set time [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    set side [expr {[string match u_tile_* [get_full_name $pin]] ? "tile" : "top"}]
    dict set sums $side [expr {[dict get $sums $side] + $time}]
    dict incr counts $side
    if {$side eq "top"} {
      lappend top_pins [list [get_full_name $pin] $time]
    }
  }
  if {[dict get $counts top] == 0 || [dict get $counts tile] == 0} {
    error "flat_timing: no top or no tile registers on core_clk"
  }
  set top_mean [expr {[dict get $sums top] / [dict get $counts top]}]
  set all_mean [expr {([dict get $sums top] + [dict get $sums tile]) / ([dict get $counts top] + [dict get $counts tile])}]

  # Own mean over all registers against the helper's, as a check that the
  # two measure alike
  set helper_mean [mean_clock_arrival core_clk]
  if {abs($helper_mean - $all_mean) > 0.5} {
    error [format "flat_timing: mean over all registers %.2f ps here against %.2f ps from the constraints' helper" $all_mean $helper_mean]
  }
  set nearest ""
  set gap inf
  foreach entry [lsort -index 0 $top_pins] {
    lassign $entry name time
    if {abs($time - $top_mean) < $gap} {
      set gap [expr {abs($time - $top_mean)}]
      set nearest $name
    }
  }
  set escaped [string map {[ \\[ ] \\]} $nearest]
  read_flat_sdc [lreplace $sdc_lines $reference_at $reference_at \
    "set outside \[list -clock core_clk -reference_pin \[get_pins {$escaped}\]\]"] $sdc_copy
  puts [format "flat_timing: reference %s at %.1f ps, top mean %.1f ps (%d registers), mean over all %.1f ps" \
    $nearest [expr {$top_mean + $gap}] $top_mean [dict get $counts top] $all_mean]
}

# Results
set setup [worst_slack -max]
set hold [worst_slack -min]
set writer [open $report_file w]
puts $writer [format "%s %s setup %.1f ps, hold %.1f ps, setup total %.1f ps, hold total %.1f ps, reference %s" \
  $mode $corner $setup $hold [total_negative_slack -max] [total_negative_slack -min] $reference_kind]

# Clock arrival at the tiles' registers and at the top's own
set sums {tile 0.0 top 0.0}
set counts {tile 0 top 0}
foreach pin [all_registers -clock_pins] {
  if {[shift_only [get_full_name [get_cells -of_objects $pin]]]} continue
  set side [expr {[string match u_tile_* [get_full_name $pin]] ? "tile" : "top"}]
  dict set sums $side [expr {[dict get $sums $side] + [get_property $pin arrival_max_rise]}]
  dict incr counts $side
}
foreach side {tile top} {
  if {[dict get $counts $side] == 0} {
    error "flat_timing: no $side registers"
  }
  set mean($side) [expr {[dict get $sums $side] / [dict get $counts $side]}]
}
puts $writer [format "%s %s clock arrival: tiles %.1f ps (%d registers), top %.1f ps (%d), tile-to-top offset %.1f ps" \
  $mode $corner $mean(tile) [dict get $counts tile] $mean(top) [dict get $counts top] [expr {$mean(tile) - $mean(top)}]]
close $writer
report_checks -path_delay max -digits 1 > [file rootname $report_file]_setup.rpt
report_checks -path_delay min -digits 1 > [file rootname $report_file]_hold.rpt
puts "flat_timing: [exec cat $report_file]"

# Hold from named ports, for the run records
if {[info exists ::env(FLAT_PATHS_FROM)]} {
  report_checks -path_delay min -digits 1 -from [get_ports $::env(FLAT_PATHS_FROM)] > [file rootname $report_file]_ports.rpt
}
