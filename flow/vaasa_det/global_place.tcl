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

# Port registers
# Each port's buffer, and the register straight behind it, is placed beside
# its pin and held there through global placement, so that the port paths
# stay short whatever the placer does with the logic behind them. Cells are
# taken in the order of their pins from north to south, buffers first, and
# each goes to the free site nearest to its pin.
proc port_cells {bterm} {
  set buffers {}
  set registers {}
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    while {$net ne "NULL"} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set load [lindex $loads 0]
      if {[llength $loads] == 1 && [regexp {^BUF} [[[$load getInst] getMaster] getName]]} {
        lappend buffers [$load getInst]
        set net [[[$load getInst] findITerm Y] getNet]
        continue
      }
      foreach iterm $loads {
        if {[[$iterm getMTerm] getName] eq "D" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
          lappend registers [$iterm getInst]
        }
      }
      break
    }
  } else {
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} break
      set master [[$driver getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend buffers $driver
        set net [[$driver findITerm A] getNet]
      } else {
        if {[regexp {^(DFF|SDF)} $master]} {
          lappend registers $driver
        }
        break
      }
    }
  }
  list $buffers $registers
}

set die [$block getDieArea]
set port_targets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK} || [$bterm getName] eq "core_clk"} continue
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  lassign [port_cells $bterm] buffers registers
  set rank 0
  foreach inst [concat $buffers $registers] {
    lappend port_targets [list $inst $pin_x $pin_y [incr rank]]
  }
}

# Spans of each row taken by the cells already placed, taps and end caps
set rows_by_bottom {}
foreach row [$block getRows] {
  dict lappend rows_by_bottom [[$row getBBox] yMin] $row
}
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![dict exists $rows_by_bottom [$box yMin]]} continue
  foreach row [dict get $rows_by_bottom [$box yMin]] {
    set row_box [$row getBBox]
    if {[$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]} continue
    dict lappend taken $row [list [$box xMin] [$box xMax]]
  }
}

# Site nearest to a target x where a cell of this width fits in a row
proc nearest_free {row spans width target} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [$box xMin]
  set best ""
  set low $origin
  foreach span [concat [lsort -integer -index 0 $spans] [list [list [$box xMax] [$box xMax]]]] {
    lassign $span high end
    if {$high - $low >= $width} {
      set x [expr {max($low, min($target - $width / 2, $high - $width))}]
      set x [expr {$origin + (($x - $origin) / $site) * $site}]
      if {$x < $low} {
        set x [expr {$x + $site}]
      }
      set distance [expr {abs($x + $width / 2 - $target)}]
      if {$x + $width <= $high && ($best eq "" || $distance < [lindex $best 1])} {
        set best [list $x $distance]
      }
    }
    set low [expr {max($low, $end)}]
  }
  return $best
}

set reach [ord::microns_to_dbu $port_cell_reach]
set gap [ord::microns_to_dbu $port_cell_gap]
set held {}
foreach target [lsort -integer -index 3 [lsort -integer -decreasing -index 2 $port_targets]] {
  lassign $target inst pin_x pin_y rank
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_cost inf
  dict for {bottom rows} $rows_by_bottom {
    if {abs($bottom - $pin_y) > $reach} continue
    foreach row $rows {
      set box [$row getBBox]
      if {[$box xMin] > $pin_x + $reach || [$box xMax] < $pin_x - $reach} continue
      set spans [expr {[dict exists $taken $row] ? [dict get $taken $row] : {}}]
      set free [nearest_free $row $spans $width $pin_x]
      if {$free eq ""} continue
      set x [lindex $free 0]
      set cost [expr {[lindex $free 1] + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $row $x]
      }
    }
  }
  if {$best eq ""} {
    error "global_place: no free site within $port_cell_reach um of the pin for [$inst getName]"
  }
  lassign $best row x
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  lappend held $inst
  dict lappend taken $row [list [expr {$x - $gap}] [expr {$x + $width + $gap}]]
}
puts "global_place: [llength $held] port buffers and registers placed beside their pins"

global_placement -timing_driven -density $place_density

# The port cells may move again in legalization once repair has resized
# or buffered around them.
foreach inst $held {
  $inst setPlacementStatus PLACED
}

save_stage global_place
