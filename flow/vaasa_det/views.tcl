# SRAM and tile views of the top level

proc read_block_views {corner} {
  global platform_dir macro_masters tile_master tile_views
  set lib_dir $platform_dir/lib/NLDM

  # The SRAMs have a typical view only, which the constraints derate.
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
    read_liberty $lib_dir/$master.lib
  }

  if {![file exists $tile_views/$tile_master.lef]} {
    error "the tile abstract $tile_views/$tile_master.lef is missing"
  }
  read_lef $tile_views/$tile_master.lef
  set tile_lib $tile_views/${tile_master}_$corner.lib
  if {[file exists $tile_lib]} {
    read_liberty $tile_lib
  } else {
    puts "WARNING: $tile_lib is missing, so paths at the tiles' pins are not timed"
  }
}
