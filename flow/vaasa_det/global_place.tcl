# vaasa_det global placement of the scan netlist, ahead of the stitch
source flow/scripts/load.tcl
source flow/vaasa_det/views.tcl
read_views slow
read_block_views slow
read_db $build_dir/scan.odb
read_constraints
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}

# Port buffers sit in the margin between the die edge and the tiles.
# buffer_ports leaves out inputs under case analysis, scan_en among them,
# so those get theirs by insert_buffer. All are kept out of repair, which
# would otherwise take some away or hang logic straight on the port.
buffer_ports
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
  if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ne "core_clk"} {
    set loads [$net getITerms]
    if {![llength $loads]} continue
    set first_load [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUF* [[$first_load getMaster] getName]]} {
      set plain [regsub -all {\W+} [string trimright [$bterm getName] \]] _]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] \
        -buffer_name port_$plain -net_name port_$plain
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

global_placement -timing_driven -density $place_density

save_stage global_place
