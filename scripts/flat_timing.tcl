# Flat timing of vaasa_det with its eight routed tiles, one mode and corner a session
set ::env(DESIGN) vaasa_det
source flow/scripts/load.tcl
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

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $sdc_file

# Results
set setup [worst_slack -max]
set hold [worst_slack -min]
set writer [open $report_file w]
puts $writer [format "%s %s setup %.1f ps, hold %.1f ps, setup total %.1f ps, hold total %.1f ps" \
  $mode $corner $setup $hold [total_negative_slack -max] [total_negative_slack -min]]

# Clock arrival at the tiles' registers and at the top's own
set sums {tile 0.0 top 0.0}
set counts {tile 0 top 0}
foreach pin [all_registers -clock_pins] {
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
