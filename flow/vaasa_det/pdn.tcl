# vaasa_det power grid: M8/M9 mesh under the bumps, M5 to M7 straps, macro grids
source flow/scripts/load.tcl
read_db $build_dir/floorplan.odb
set block [ord::get_db_block]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Mesh pitch
# Each rail's bumps are bump_pitch apart and the two rails are offset by half
# of it. With an odd number of strap pairs per bump pitch, a strap of the
# right rail runs under the centre of every bump of that rail, with more of
# its own straps inside the pad to take the current across the pad's width.
set mesh_pitch [expr {round(1000.0 * $bump_pitch / $mesh_straps_per_bump) / 1000.0}]
set bump_origin [expr {$bump_pitch / 4.0}]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

proc mesh_offset {origin start pitch} {
  set offset [expr {fmod($origin - $start, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  return $offset
}

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width(M5) -pitch $strap_pitch(M5) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap_width(M6) -pitch $strap_pitch(M6) -offset 0.5
add_pdn_stripe -grid core -layer M7 -width $strap_width(M7) -pitch $strap_pitch(M7) -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $strap_width(M8) -pitch $mesh_pitch \
  -offset [mesh_offset $bump_origin $core_y $mesh_pitch] -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $strap_width(M9) -pitch $mesh_pitch \
  -offset [mesh_offset $bump_origin $core_x $mesh_pitch] -starts_with POWER -extend_to_boundary

# pdngen's default cut arrays break the kit's V6 and V8 spacing, so those
# two connects get a cut pitch of their own.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles: their supply pins are M5 straps, reached from the M6 straps above.
define_pdn_grid -name tile -macro -cells $tile_master -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M5 M6}

# SRAMs: supply pins are M4 rails across the macro, so M5 straps cross them.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width $strap_width(M5) -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

save_stage pdn
