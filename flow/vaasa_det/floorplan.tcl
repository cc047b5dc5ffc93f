# vaasa_det floorplan: outline, tiles, spine macros, keep-outs and ports
source flow/scripts/load.tcl
source flow/vaasa_det/views.tcl
read_views slow
read_block_views slow
read_verilog $netlist
link_design $design
read_constraints

set block [ord::get_db_block]

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

# Instances of one master whose names match a pattern, by the indices it captures
proc find_instances {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set captures [lrange [regexp -inline -- $pattern [$inst getName]] 1 end]
    if {$captures eq ""} continue
    set key [join $captures ,]
    if {[dict exists $found $key]} {
      error "$master instances [$inst getName] and [[dict get $found $key] getName] share index $key"
    }
    dict set found $key $inst
  }
  return $found
}

proc require_count {found count what} {
  if {[dict size $found] != $count} {
    error "expected $count $what, found [dict size $found]: [dict keys $found]"
  }
}

# Outline from the tile
set tile_master_object [[ord::get_db] findMaster $tile_master]
set tile_width [microns [$tile_master_object getWidth]]
set tile_height [microns [$tile_master_object getHeight]]

# Tile origins stay on the pin layer's track pitch, so that mirrored copies
# keep their pins on tracks. Rounding the column pitch down keeps every
# channel at or under its width.
set column_pitch [expr {floor(($tile_width + $tile_channel) / $tile_grid) * $tile_grid}]
set row_start [expr {round($die_margin / $tile_grid) * $tile_grid}]

set die_width [expr {2 * $die_margin + 4 * $tile_width + 3 * $tile_channel}]
set die_height [expr {2 * $die_margin + 2 * $tile_height + $spine_height}]
set row_height 0.27
set site_width 0.054
set core_top [expr {$core_margin + floor(($die_height - 2 * $core_margin) / $row_height) * $row_height}]
set core_right [expr {$core_margin + floor(($die_width - 2 * $core_margin) / $site_width) * $site_width}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height \
  [expr {$core_right - $core_margin}] [expr {$core_top - $core_margin}]]

# Tiles
# Tile t sits in column t mod 4, in the north row for t < 4. The north row
# keeps its pins on its south edge (R0) and the south row is mirrored (MX),
# so both rows face the spine and the pin order along x stays the same.
set tiles [find_instances $tile_master {(?:^|\W)u_tile_(\d+)$}]
require_count $tiles 8 "tiles u_tile_0..7"
set south_row_top [expr {$die_margin + $tile_height}]
set north_row_bottom [expr {$south_row_top + $spine_height}]
dict for {index inst} $tiles {
  set column [expr {$index % 4}]
  set x [expr {$row_start + $column * $column_pitch}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_row_bottom] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $die_margin] -orientation MX
  }
}

# Spine macros
# The kit's SRAMs have every signal pin on their west edge at R0, so MY puts
# them on the east edge. Macros in a group are placed west to east and spaced
# by what faces across each gap: two pin edges share a logic channel, one pin
# edge gets a pin channel, and two back edges only a small gap.
set spine_centre [expr {($south_row_top + $north_row_bottom) / 2.0}]

proc pin_side {orientation} {
  expr {$orientation eq "MY" ? "east" : "west"}
}

proc place_group {anchor_x shared_channel members} {
  global macro_pin_channel macro_back_gap spine_centre
  set widths {}
  set gaps {}
  set previous ""
  foreach member $members {
    lassign $member inst orientation
    lappend widths [microns [[$inst getMaster] getWidth]]
    if {$previous ne ""} {
      set pins_west [expr {[pin_side $previous] eq "east"}]
      set pins_east [expr {[pin_side $orientation] eq "west"}]
      if {$pins_west && $pins_east} {
        lappend gaps $shared_channel
      } elseif {$pins_west || $pins_east} {
        lappend gaps $macro_pin_channel
      } else {
        lappend gaps $macro_back_gap
      }
    }
    set previous $orientation
  }
  set total [tcl::mathop::+ {*}$widths {*}$gaps]
  set x [expr {$anchor_x - $total / 2.0}]
  foreach member $members width $widths gap [concat $gaps 0] {
    lassign $member inst orientation
    set height [microns [[$inst getMaster] getHeight]]
    set y [expr {$spine_centre - $height / 2.0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set x [expr {$x + $width + $gap}]
  }
}

proc column_centre {column} {
  global row_start column_pitch tile_width
  expr {$row_start + $column * $column_pitch + $tile_width / 2.0}
}

# Residual macros: a pair under each column's centre, the north tile's on the
# west facing west and the south tile's on the east facing east.
set residuals [find_instances fakeregfile_128x64 {(?:^|\W)u_resid_(\d+)\W+u_mem$}]
require_count $residuals 8 "residual macros u_resid_0..7"
for {set column 0} {$column < 4} {incr column} {
  set north [dict get $residuals $column]
  set south [dict get $residuals [expr {$column + 4}]]
  place_group [column_centre $column] $macro_back_gap [list [list $north R0] [list $south MY]]
}

# Observation sets between the residual pairs of columns 0 and 1. The two
# halves of a set face each other across the logic that fills and reads them.
set observations [find_instances fakeram_256x64 {(?:^|\W)u_obs_(\d)_(\d)\W+u_mem$}]
require_count $observations 4 "observation macros u_obs_<set>_<half>"
set members {}
foreach key [lsort [dict keys $observations]] {
  lassign [split $key ,] set_index half
  lappend members [list [dict get $observations $key] [expr {$half == 0 ? "MY" : "R0"}]]
}
set anchor [expr {([column_centre 0] + [column_centre 1]) / 2.0}]
place_group $anchor $obs_set_channel $members

# H sets at the die centre: set 0 west and set 1 east, both facing the H
# feeder's register bank between them, slice 0 nearest to it.
set h_macros [find_instances fakeram7_256x32 {(?:^|\W)u_hset_(\d)_(\d)\W+u_mem$}]
require_count $h_macros 6 "H macros u_hset_<set>_<slice>"
set members {}
foreach slice {2 1 0} {
  lappend members [list [dict get $h_macros 0,$slice] MY]
}
foreach slice {0 1 2} {
  lappend members [list [dict get $h_macros 1,$slice] R0]
}
place_group [expr {$die_width / 2.0}] $h_bank_channel $members

# Every macro must have been placed by a rule above.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    error "macro [$inst getName] ([[$inst getMaster] getName]) has no place in the floorplan"
  }
}

# Keep-outs
# Rows are cut a halo away from every macro, so no cell sits against one.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Ports
# Every pin has a fixed place, computed here from the floorplan, so that the
# block's pins stay put from release to release. Buses lie in bit order on
# consecutive tracks of one layer. The rules are derived in the floorplan
# document, section Ports.
proc tracks {layer} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set direction [[[ord::get_db_tech] findLayer $layer] getDirection]
  if {$direction eq "HORIZONTAL"} {
    set coordinates [$grid getGridY]
  } else {
    set coordinates [$grid getGridX]
  }
  lmap coordinate $coordinates {ord::dbu_to_microns $coordinate}
}

# Index of the track nearest to a coordinate
proc nearest_track {coordinates target} {
  set best 0
  set index 0
  foreach coordinate $coordinates {
    if {abs($coordinate - $target) < abs([lindex $coordinates $best] - $target)} {
      set best $index
    }
    incr index
  }
  return $best
}

proc bus_ports {pattern {first ""} {last ""}} {
  set ports {}
  if {$first ne ""} {
    lappend ports $first
  }
  set width [llength [get_ports $pattern]]
  set base [string range $pattern 0 end-3]
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend ports "$base\[$bit\]"
  }
  if {$last ne ""} {
    lappend ports $last
  }
  return $ports
}

proc bits {base first last} {
  set ports {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend ports "$base\[$bit\]"
  }
  return $ports
}

# Places ports on an east or west edge, the first port on track index
# first_track and each next one a track further south.
set placed_ports {}
proc place_edge_ports {edge ports first_track} {
  global die_width pin_hor_layer placed_ports
  set coordinates [tracks $pin_hor_layer]
  set x [expr {$edge eq "west" ? 0 : $die_width}]
  set index $first_track
  foreach port $ports {
    if {$index < 0 || $index >= [llength $coordinates]} {
      error "floorplan: no $pin_hor_layer track left for $port"
    }
    place_pin -pin_name $port -layer $pin_hor_layer -location [list $x [lindex $coordinates $index]] \
      -force_to_die_boundary
    lappend placed_ports $port
    incr index -1
  }
}

# West and east edges
# On both edges the bits run from north to south, inside the spine's height.
# core_clk sits on the spine's centre line, where the clock trunk runs east,
# with free tracks on either side. The observation bus lies just north of it
# and rst_n and scan_en just south, beside the registers that they feed. The
# scan pins of the north row's tiles (chains 0 to 15) are at the spine's
# north end, and those of the south row and the top's own chains (16 to 35)
# at its south end, each group nearest to the tiles that its chains enter.
set edge_tracks [tracks $pin_hor_layer]
set clock_track [nearest_track $edge_tracks $spine_centre]
set clear [expr {round($clock_pin_clearance / ([lindex $edge_tracks 1] - [lindex $edge_tracks 0]))}]
set north_track [expr {[nearest_track $edge_tracks [expr {$north_row_bottom - $scan_pin_inset}]]}]
set south_track [expr {[nearest_track $edge_tracks [expr {$south_row_top + $scan_pin_inset}]]}]
set scan_chains_north 16
set scan_port_count [llength [get_ports {scan_in[*]}]]

set obs_ports [bus_ports {obs_data[*]} obs_valid obs_ready]
place_edge_ports west [list core_clk] $clock_track
place_edge_ports west $obs_ports [expr {$clock_track + $clear + [llength $obs_ports]}]
place_edge_ports west {rst_n scan_en} [expr {$clock_track - $clear - 1}]
place_edge_ports west [bits scan_in 0 [expr {$scan_chains_north - 1}]] $north_track
place_edge_ports west [bits scan_in $scan_chains_north [expr {$scan_port_count - 1}]] \
  [expr {$south_track + $scan_port_count - $scan_chains_north - 1}]

# The soft output bus is centred on the spine's centre line, where the
# collector's output registers are placed.
set soft_ports [bus_ports {soft_data[*]} soft_valid soft_ready]
place_edge_ports east $soft_ports [expr {$clock_track + [llength $soft_ports] / 2}]
place_edge_ports east [bits scan_out 0 [expr {$scan_chains_north - 1}]] $north_track
place_edge_ports east [bits scan_out $scan_chains_north [expr {$scan_port_count - 1}]] \
  [expr {$south_track + $scan_port_count - $scan_chains_north - 1}]

# North edge
# chan_* go in bus order on consecutive tracks just west of the die centre,
# above the channel between columns 1 and 2, so the H write path runs
# straight down that channel to the H sets.
set chan_ports [bus_ports {chan_data[*]} chan_valid chan_ready]
set channel_centre [expr {$row_start + $column_pitch + $tile_width + $tile_channel / 2.0}]
set track_pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $pin_ver_layer] getPitch]]
set pin_pitch [expr {max(1, int($chan_pin_span / ([llength $chan_ports] * $track_pitch))) * $track_pitch}]
set x [expr {$channel_centre - [llength $chan_ports] * $pin_pitch}]
foreach port $chan_ports {
  place_pin -pin_name $port -layer $pin_ver_layer -location [list $x $die_height] -force_to_die_boundary
  lappend placed_ports $port
  set x [expr {$x + $pin_pitch}]
}

# Every signal port must have been placed by a rule above, and only once.
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend signal_ports [$bterm getName]
}
set placed_names [lmap port $placed_ports {string map {\\ ""} $port}]
if {[lsort $placed_names] ne [lsort $signal_ports]} {
  error "floorplan: ports placed and ports of the design differ"
}

save_stage floorplan
