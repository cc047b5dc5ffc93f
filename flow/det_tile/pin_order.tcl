# Writes the tile's pin order to $build_dir/pin_order.txt, one pin a line:
# name, layer, x and y in um. Run in a session whose block has its die.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set entry_bits 24
set track_pitch 0.048
set track_offset 0.012
if {$pin_edge ne "south"} {
  error "pin_order: the tile's pins face the spine from the south edge"
}

# Ports by group
set lanes 0
set groups {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^hb_data\[(\d+)\]$} $name -> bit]} {
    set group lane[expr {$bit / $entry_bits}]
    set lanes [expr {max($lanes, $bit / $entry_bits + 1)}]
  } elseif {[regexp {^(hb_cmd_|hb_valid$|rst_n$|core_clk$|scan_en$|rb_|rw_)} $name]} {
    set group centre
  } elseif {[regexp {^cfg_} $name]} {
    set group config
  } elseif {[regexp {^xo_} $name]} {
    set group drain
  } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> kind chain]} {
    set group scan$chain
  } else {
    error "pin_order: port $name belongs to no group"
  }
  dict lappend groups $group $name
}

# Wanted centres
# Each lane sits under its own H pins. The pass control, clock, reset and the
# residual words meet the residual unit at the middle, with the configuration
# writes to its west and the result drain to its east.
set wanted [dict create centre [expr {$die_width / 2}] \
  config [expr {$die_width / 2 - $die_width / $lanes}] \
  drain [expr {$die_width / 2 + $die_width / $lanes}]]
for {set lane 0} {$lane < $lanes} {incr lane} {
  dict set wanted lane$lane [expr {($lane + 0.5) * $die_width / $lanes}]
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  dict set wanted scan$chain [expr {($chain + 0.5) * $die_width / $scan_chains}]
}
foreach group [dict keys $groups] {
  if {![dict exists $wanted $group]} {
    error "pin_order: no place for group $group"
  }
}

# Bits in order within each group, by name and then index
proc bit_key {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    return [format "%s %06d" $base $bit]
  }
  return [format "%s %06d" $name 0]
}

# Groups along the edge
# A group keeps its wanted centre where it can. Overlaps push later groups
# east, and an overflow at the east end pushes them back west.
set pitch [expr {$pin_pitch_tracks * $track_pitch}]
set gap [expr {$pin_group_gap_tracks * $track_pitch}]
set order [lsort -real -stride 2 -index 1 [concat {*}[lmap group [dict keys $groups] {
  list $group [dict get $wanted $group]
}]]]
set starts {}
set last_end [expr {$pin_corner_keepout - $gap}]
foreach {group centre} $order {
  set width [expr {([llength [dict get $groups $group]] - 1) * $pitch}]
  set start [expr {max($centre - $width / 2, $last_end + $gap)}]
  dict set starts $group $start
  set last_end [expr {$start + $width}]
}
set next_start [expr {$die_width - $pin_corner_keepout + $gap}]
foreach {centre group} [lreverse $order] {
  set width [expr {([llength [dict get $groups $group]] - 1) * $pitch}]
  set start [expr {min([dict get $starts $group], $next_start - $gap - $width)}]
  dict set starts $group $start
  set next_start $start
}
if {$next_start < $pin_corner_keepout} {
  error "pin_order: [dict size $groups] groups do not fit on a $die_width um edge"
}

set writer [open $build_dir/pin_order.txt w]
puts $writer "# written by flow/det_tile/pin_order.tcl: pin layer x_um y_um"
foreach {centre_group centre} $order {
  set x [dict get $starts $centre_group]
  foreach name [lsort -command {apply {{a b} {string compare [bit_key $a] [bit_key $b]}}} \
      [dict get $groups $centre_group]] {
    set track [expr {round(($x - $track_offset) / $track_pitch)}]
    puts $writer [format "%s %s %.3f %.3f" $name $pin_layer [expr {$track_offset + $track * $track_pitch}] 0.0]
    set x [expr {$x + $pitch}]
  }
}
close $writer
