# Power grid: followpin rails, M4 and M5 straps, supply pins on M5

source flow/scripts/load.tcl
read_views slow
read_db $build_dir/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
set row_height [ord::dbu_to_microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]

# Grid
# Rails on every rail layer, joined along their length. They reach M5 by via
# stacks where they cross, and M4 joins M5 only.
define_pdn_grid -name core -voltage_domains CORE -pins M5 -starts_with POWER
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width $rail_width -followpins
}
foreach lower [lrange $rail_layers 0 end-1] upper [lrange $rail_layers 1 end] {
  add_pdn_connect -grid core -layers [list $lower $upper]
}
add_pdn_stripe -grid core -layer M4 -width $strap_width(M4) \
  -spacing [expr {$row_height - $strap_width(M4)}] -pitch $strap_pitch(M4) -offset $strap_offset(M4)
add_pdn_stripe -grid core -layer M5 -width $strap_width(M5) -spacing $strap_spacing \
  -pitch $strap_pitch(M5) -offset $strap_offset(M5)
add_pdn_connect -grid core -layers [list [lindex $rail_layers end] M5]
add_pdn_connect -grid core -layers {M4 M5}
pnr_pdngen

# Drop estimate
# With no cells placed yet the drop is estimated by hand: the rails of one
# net between two M5 straps form a line fed at both ends under a uniform
# load, which drops j R L^2 / 8. The straps are pins, fed by the top along
# their length, and the vias are left out.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set rail_siemens_per_um 0.0
foreach layer $rail_layers {
  set ohm_per_um [expr {[[[ord::get_db_tech] findLayer $layer] getResistance] / $rail_width}]
  set rail_siemens_per_um [expr {$rail_siemens_per_um + 1.0 / $ohm_per_um}]
}
set rail_ohm_per_um [expr {1.0 / $rail_siemens_per_um}]
set current [expr {$tile_power_mw * 1e-3 / $supply_volts}]
set rail_current_per_um [expr {$current / $core_area * $row_height}]
set rail_drop [expr {$rail_current_per_um * $rail_ohm_per_um * $strap_pitch(M5) ** 2 / 8}]
set report [open $build_dir/ir_estimate.rpt w]
puts $report [format "power %.1f mW at %.2f V, core %.0f um2" $tile_power_mw $supply_volts $core_area]
puts $report [format "rails %s %.1f ohm/um, %.3g A/um, straps %.2f um apart" \
  $rail_layers $rail_ohm_per_um $rail_current_per_um $strap_pitch(M5)]
puts $report [format "rail drop %.2f mV, %.3f%% of supply, limit %.1f%%" \
  [expr {$rail_drop * 1e3}] [expr {100 * $rail_drop / $supply_volts}] $ir_limit_pct]
close $report

save_stage pdn
