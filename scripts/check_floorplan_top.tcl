# Floorplan targets of the placed vaasa_det (openroad, from the project root; DEF names the layout)
set ::env(DESIGN) vaasa_det
source flow/scripts/load.tcl
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build_dir/place.def"}]

# The specification's limits
set max_channel 12.0
set top_signal_layer M7
set tile_signal_layer M5

# Plan margins
set min_pin_clearance 5.0
set pin_edge_tolerance 1.0

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

foreach file [list $def_file $tile_views/$tile_master.lef] {
  if {![file exists $file]} {
    puts "FAIL: $file is missing"
    exit 1
  }
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_lef $tile_views/$tile_master.lef
read_def $def_file

set tech [ord::get_db_tech]
set block [ord::get_db_block]
proc um {dbu} {
  ord::dbu_to_microns $dbu
}
proc level {layer} {
  [[ord::get_db_tech] findLayer $layer] getRoutingLevel
}
proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set die_centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

# Signal pins of an instance, as one box
proc pin_box {inst} {
  set box {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    if {![llength [[$iterm getMTerm] getMPins]]} continue
    set pin [$iterm getBBox]
    if {$box eq ""} {
      set box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$pin xMin])}] [expr {min($y0, [$pin yMin])}] \
        [expr {max($x1, [$pin xMax])}] [expr {max($y1, [$pin yMax])}]]
    }
  }
  return $box
}

# Tiles
set tiles {}
set blocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend blocks $inst
  if {[[$inst getMaster] getName] ne $tile_master} continue
  if {![regexp {(?:^|\W)u_tile_(\d+)$} [$inst getName] -> index]} {
    fail "tile [$inst getName] is not named u_tile_N"
    continue
  }
  dict set tiles $index $inst
}
if {[lsort -integer [dict keys $tiles]] ne {0 1 2 3 4 5 6 7}} {
  fail "expected tiles u_tile_0 to u_tile_7, found [lsort -integer [dict keys $tiles]]"
}

set tile_edge_tolerance [ord::microns_to_dbu $pin_edge_tolerance]
set rows {north {} south {}}
dict for {index inst} $tiles {
  set name [$inst getName]
  set box [$inst getBBox]
  set row [expr {$index < 4 ? "north" : "south"}]
  dict lappend rows $row $inst
  if {![$inst isPlaced]} {
    fail "$name is not placed"
  }
  set expected [expr {$row eq "north" ? "R0" : "MX"}]
  if {[$inst getOrient] ne $expected} {
    fail "$name is [$inst getOrient], the $row row must be $expected"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }

  # every signal pin on the edge that faces the spine
  lassign [pin_box $inst] x0 y0 x1 y1
  if {$row eq "north"} {
    set edge_distance [expr {$y1 - [$box yMin]}]
    set inward [expr {[$box yMin] > $die_centre_y}]
  } else {
    set edge_distance [expr {[$box yMax] - $y0}]
    set inward [expr {[$box yMax] < $die_centre_y}]
  }
  if {!$inward} {
    fail "$name is in the wrong row for its index"
  } elseif {$edge_distance > $tile_edge_tolerance} {
    fail "$name has signal pins [format %.2f [um $edge_distance]] um from its spine edge"
  }
}

# Rows, columns and channels
foreach row {north south} {
  set members [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows $row]]
  set bottoms [lsort -unique [lmap inst $members {[$inst getBBox] yMin}]]
  if {[llength $bottoms] > 1} {
    fail "the $row row is not aligned: bottoms at [lmap y $bottoms {um $y}] um"
  }
  foreach west [lrange $members 0 end-1] east [lrange $members 1 end] {
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {$channel <= 0 || $channel > $max_channel} {
      fail [format "channel between %s and %s is %.3f um, limit %.1f um" [$west getName] [$east getName] $channel $max_channel]
    } else {
      puts [format "channel %s to %s: %.3f um" [$west getName] [$east getName] $channel]
    }
  }
}
for {set column 0} {$column < 4} {incr column} {
  if {![dict exists $tiles $column] || ![dict exists $tiles [expr {$column + 4}]]} continue
  set north [dict get $tiles $column]
  set south [dict get $tiles [expr {$column + 4}]]
  if {[[$north getBBox] xMin] != [[$south getBBox] xMin]} {
    fail "[$north getName] and [$south getName] are not in one column"
  }
  set column_centre($column) [expr {([[$north getBBox] xMin] + [[$north getBBox] xMax]) / 2}]
  if {$column > 0 && [info exists column_centre([expr {$column - 1}])] && $column_centre($column) <= $column_centre([expr {$column - 1}])} {
    fail "column $column is not east of column [expr {$column - 1}]"
  }
}
if {[llength [dict get $rows north]] && [llength [dict get $rows south]]} {
  set spine_bottom [[lindex [dict get $rows south] 0] getBBox]
  set spine_top [[lindex [dict get $rows north] 0] getBBox]
  set spine_bottom [$spine_bottom yMax]
  set spine_top [$spine_top yMin]
} else {
  set spine_bottom [$core yMin]
  set spine_top [$core yMax]
}

# SRAMs
set macros {}
foreach inst $blocks {
  set master [[$inst getMaster] getName]
  if {$master eq $tile_master} continue
  set name [$inst getName]
  if {$master ni $macro_masters} {
    fail "$name is an unknown macro $master"
    continue
  }
  dict lappend macros $master $inst
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "$name is not placed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fail "$name is [$inst getOrient]; macros stand upright with pins on a vertical edge"
  }
  if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
    fail "$name lies outside the spine"
  }
  set grid [$tech getManufacturingGrid]
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "$name is off the manufacturing grid"
  }

  # a free channel in front of the pin edge
  lassign [pin_box $inst] x0 y0 x1 y1
  set pins_west [expr {$x1 - [$box xMin] < [$box xMax] - $x0}]
  set clearance [expr {$pins_west ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
  foreach other $blocks {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
    if {$pins_west && [$other_box xMax] <= [$box xMin]} {
      set clearance [expr {min($clearance, [$box xMin] - [$other_box xMax])}]
    } elseif {!$pins_west && [$other_box xMin] >= [$box xMax]} {
      set clearance [expr {min($clearance, [$other_box xMin] - [$box xMax])}]
    }
  }
  if {[um $clearance] < $min_pin_clearance} {
    fail [format "%s has %.2f um in front of its pins, at least %.1f needed" $name [um $clearance] $min_pin_clearance]
  }
}
set expected_counts {fakeram7_256x32 6 fakeram_256x64 4 fakeregfile_128x64 8}
dict for {master count} $expected_counts {
  set found [expr {[dict exists $macros $master] ? [llength [dict get $macros $master]] : 0}]
  if {$found != $count} {
    fail "expected $count $master, found $found"
  }
}

# Overlaps between macros and tiles
foreach first $blocks {
  foreach second $blocks {
    if {[$first getId] >= [$second getId]} continue
    if {[overlap [corners [$first getBBox]] [corners [$second getBBox]]]} {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}

# Spine order: residual pairs under their columns, observation sets between
# columns 0 and 1, H sets between columns 1 and 2.
proc span {insts} {
  set xs {}
  foreach inst $insts {
    lappend xs [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}
set residual_pairs {}
foreach inst [expr {[dict exists $macros fakeregfile_128x64] ? [dict get $macros fakeregfile_128x64] : {}}] {
  if {[regexp {(?:^|\W)u_resid_(\d+)\W} [$inst getName] -> index]} {
    dict lappend residual_pairs [expr {$index % 4}] $inst
  }
}
for {set column 0} {$column < 4} {incr column} {
  if {![dict exists $residual_pairs $column] || [llength [dict get $residual_pairs $column]] != 2 || ![info exists column_centre($column)]} {
    fail "column $column has no residual pair"
    continue
  }
  lassign [span [dict get $residual_pairs $column]] west east
  set pair_span($column) [list $west $east]
  if {$column_centre($column) < $west || $column_centre($column) > $east} {
    fail "the residual pair of column $column is not under the column's centre"
  }
}
foreach {master low high} {fakeram_256x64 0 1 fakeram7_256x32 1 2} {
  if {![dict exists $macros $master] || ![info exists pair_span($low)] || ![info exists pair_span($high)]} continue
  lassign [span [dict get $macros $master]] west east
  if {$west < [lindex $pair_span($low) 1] || $east > [lindex $pair_span($high) 0]} {
    fail "$master macros are not between the residual pairs of columns $low and $high"
  }
}

# Keep-outs: no row and no cell within the halo of a macro or tile
set halo [ord::microns_to_dbu $macro_halo]
set keepouts {}
foreach inst $blocks {
  set box [$inst getBBox]
  lappend keepouts [list $inst [list [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
    [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]]
}
set intruders {}
foreach row [$block getRows] {
  set row_box [corners [$row getBBox]]
  foreach keepout $keepouts {
    lassign $keepout inst area
    if {[overlap $row_box $area]} {
      dict lappend intruders [$inst getName] "row [$row getName]"
    }
  }
}
set cell_area 0
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  # Fill and decap cells of a routed layout take no part in utilization.
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
    continue
  }
  incr placed_cells
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
  foreach keepout $keepouts {
    lassign $keepout macro area
    if {[overlap [corners $box] $area]} {
      dict lappend intruders [$macro getName] [$inst getName]
    }
  }
}
dict for {macro names} $intruders {
  fail "[llength $names] rows or cells lie within the halo of $macro, such as [lindex $names 0]"
}

# Utilization of the area left for cells
set free_area [expr {double([$core dx]) * [$core dy]}]
foreach inst $blocks {
  set box [$inst getBBox]
  set free_area [expr {$free_area - double([$box getDX]) * [$box getDY]}]
}
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "utilization: %.1f%% of %.0f um2 free core area, %d cells" $utilization \
  [expr {$free_area / pow([$block getDbUnitsPerMicron], 2)}] $placed_cells]
if {$utilization > $max_utilization_pct} {
  fail [format "utilization %.1f%% is over %.1f%%" $utilization $max_utilization_pct]
}

# Ports on their edges
set edge_tolerance [ord::microns_to_dbu 0.5]
set chan_west 0
set chan_east 0
if {[dict exists $tiles 1] && [dict exists $tiles 2]} {
  set chan_west [[[dict get $tiles 1] getBBox] xMax]
  set chan_east [[[dict get $tiles 2] getBBox] xMin]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {![llength [$bterm getBPins]] || [$box xMax] <= [$box xMin]} {
    fail "port $name is not placed"
    continue
  }
  if {[regexp {^(obs_|core_clk$|rst_n$|scan_en$|scan_in)} $name]} {
    set expected west
  } elseif {[regexp {^chan_} $name]} {
    set expected north
  } elseif {[regexp {^(soft_|scan_out)} $name]} {
    set expected east
  } else {
    fail "port $name has no edge in the floorplan"
    continue
  }
  set side ""
  if {[$box xMin] - [$die xMin] <= $edge_tolerance} {
    set side west
  } elseif {[$die xMax] - [$box xMax] <= $edge_tolerance} {
    set side east
  } elseif {[$die yMax] - [$box yMax] <= $edge_tolerance} {
    set side north
  } elseif {[$box yMin] - [$die yMin] <= $edge_tolerance} {
    set side south
  }
  if {$side ne $expected} {
    fail "port $name is on the [expr {$side eq {} ? {inside} : $side}] edge, expected $expected"
  } elseif {$expected eq "north" && ([$box xMin] < $chan_west || [$box xMax] > $chan_east || [$box xMax] > $die_centre_x)} {
    fail "port $name is not above the channel between columns 1 and 2, west of the centre"
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_shape [$bpin getBoxes] {
      if {[[$pin_shape getTechLayer] getRoutingLevel] > [level $top_signal_layer]} {
        fail "port $name has a pin on [[$pin_shape getTechLayer] getName]"
      }
    }
  }
}

# Layers
# Signals stay at or below M7, and over the tiles on M6 and M7 only, which the
# tile abstract's obstructions on M1 to M5 enforce for the router.
foreach {kind layers} [list signal $routing_layers clock $clock_routing_layers] {
  set top [lindex [split $layers -] end]
  if {[level $top] > [level $top_signal_layer]} {
    fail "$kind routing goes up to $top"
  }
}
set tile_master_object [[ord::get_db] findMaster $tile_master]
set tile_area [expr {double([$tile_master_object getWidth]) * [$tile_master_object getHeight]}]
for {set layer_level 1} {$layer_level <= [level $tile_signal_layer]} {incr layer_level} {
  set covered 0.0
  foreach obstruction [$tile_master_object getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] == $layer_level} {
      set covered [expr {$covered + double([$obstruction getDX]) * [$obstruction getDY]}]
    }
  }
  if {$covered < 0.95 * $tile_area} {
    fail [format "the tile abstract leaves %.0f%% of its area open on routing level %d" \
      [expr {100.0 - 100.0 * $covered / $tile_area}] $layer_level]
  }
}

# Routed signal wires, read from the DEF's NETS section
# A wire may enter a tile as far as its pins reach in from the tile's edge.
set pin_depth 0
set tile_master_object [[ord::get_db] findMaster $tile_master]
foreach mterm [$tile_master_object getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach pin_box [$mpin getGeometry] {
      set depth [expr {min([$pin_box yMax], [$tile_master_object getHeight] - [$pin_box yMin])}]
      set pin_depth [expr {max($pin_depth, $depth)}]
    }
  }
}
set tile_boxes {}
foreach tile [dict values $tiles] {
  lassign [corners [$tile getBBox]] x0 y0 x1 y1
  lappend tile_boxes [list [expr {$x0 + $pin_depth}] [expr {$y0 + $pin_depth}] \
    [expr {$x1 - $pin_depth}] [expr {$y1 - $pin_depth}]]
}
set wire_faults 0
set stream [open $def_file]
set in_nets 0
while {[gets $stream line] >= 0 && $wire_faults < 20} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
    continue
  }
  if {!$in_nets} continue
  if {[regexp {^END NETS} $line]} break
  if {[regexp {^\s*- (\S+)} $line -> net_name]} continue
  if {![regexp {(?:ROUTED|NEW) (M\d+) (?:\d+ )?(.*)$} $line -> layer points]} continue
  set coordinates [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)} $points]
  set xs {}
  set ys {}
  foreach {match x y} $coordinates {
    if {$x ne "*"} {set last_x $x}
    if {$y ne "*"} {set last_y $y}
    lappend xs $last_x
    lappend ys $last_y
  }
  if {![llength $xs]} continue
  if {[level $layer] > [level $top_signal_layer]} {
    fail "net $net_name is routed on $layer"
    incr wire_faults
  } elseif {[level $layer] <= [level $tile_signal_layer]} {
    set segment [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    foreach tile_box $tile_boxes {
      if {[overlap $segment $tile_box]} {
        fail "net $net_name runs on $layer over a tile"
        incr wire_faults
      }
    }
  }
}
close $stream

# Scan chains
# Chains 32 to 35 hold every scan flop of the top once, within one flop of
# each other in length, and run from scan_in to scan_out through SI and QN
# alone. The scan pipelines and both synchronizer stages stay plain flops.
# The next scan flop on a chain, or the scan output port, through the port
# and hold buffers in between
proc chain_step {net} {
  set nets [list $net]
  for {set hop 0} {$hop < 200 && [llength $nets]} {incr hop} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop [$iterm getInst]]
        }
        if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next_nets $output
          }
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          return [list port [$bterm getName]]
        }
      }
    }
    set nets $next_nets
  }
  return {}
}

set chain_lengths {}
set seen {}
for {set chain $scan_first_chain} {$chain < $scan_first_chain + $scan_chains} {incr chain} {
  set bterm [$block findBTerm "$scan_in_port\[$chain\]"]
  set step [chain_step [$bterm getNet]]
  set length 0
  while {[lindex $step 0] eq "flop"} {
    set flop [lindex $step 1]
    if {[dict exists $seen [$flop getName]]} {
      fail "[$flop getName] is in two chains"
      break
    }
    dict set seen [$flop getName] $chain
    incr length
    set step [chain_step [[$flop findITerm QN] getNet]]
  }
  if {$step ne [list port "$scan_out_port\[$chain\]"]} {
    fail "chain $chain from $scan_in_port\[$chain\] ends at [expr {$step eq {} ? {nothing} : $step}]"
  }
  lappend chain_lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {![dict exists $seen $name]} {
      fail "scan flop $name is in no chain"
    }
  }
  foreach pattern $scan_exclude {
    if {[string match $pattern $name] && [string match SDFH* $master]} {
      fail "$name is a scan flop, but must stay a plain flop"
    }
  }
}
if {[llength $chain_lengths]} {
  puts [format "chains: %d scan flops, lengths %s" $scan_flops [join $chain_lengths " "]]
  if {[tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths] > 1} {
    fail "chain lengths $chain_lengths differ by more than one"
  }
}

if {$failures} {
  puts "check_floorplan_top: $failures failures in $def_file"
  exit 1
}
puts "check_floorplan_top: $def_file passes"
