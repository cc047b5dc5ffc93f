# Route-guide demand per gcell against the tracks it holds, over the die and
# over the gcells that hold a unit's cells
#
# Demand on a layer is the number of nets whose global-route guides cover
# the gcell there. Capacity is the number of the layer's tracks that cross
# the gcell, with nothing taken off for the supply rails and straps, so the
# figures compare layouts with the same grid but are not the router's own.
# Writes a CSV of every gcell (CONGESTION_CSV) and a summary on stdout.
# Environment: DESIGN, DB (a database with guides), UNIT (instance-name
# prefix), CONGESTION_CSV.

source flow/scripts/load.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_db $::env(DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "congestion_map: $::env(DB) has no gcell grid"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
set columns [expr {[llength $xs] - 1}]
set rows [expr {[llength $ys] - 1}]

proc cell_index {edges value} {
  set low 0
  set high [expr {[llength $edges] - 2}]
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    if {[lindex $edges $middle] <= $value} {
      set low $middle
    } else {
      set high [expr {$middle - 1}]
    }
  }
  return $low
}

# Layers and their tracks per gcell
lassign [split $routing_layers -] first_layer last_layer
set layers {}
set in_range 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getName] eq $first_layer} { set in_range 1 }
  if {$in_range} { lappend layers $layer }
  if {[$layer getName] eq $last_layer} break
}
if {[llength $layers] == 0} {
  error "congestion_map: no routing layers in $routing_layers"
}
foreach layer $layers {
  set name [$layer getName]
  set track_grid [$block findTrackGrid $layer]
  if {$track_grid eq "NULL"} {
    error "congestion_map: no tracks on $name"
  }
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$track_grid getGridY] : [$track_grid getGridX]}]
  set edges [expr {$horizontal ? $ys : $xs}]
  set count [expr {$horizontal ? $rows : $columns}]
  for {set i 0} {$i < $count} {incr i} {
    set per($name,$i) 0
  }
  foreach track $tracks {
    if {$track < [lindex $edges 0] || $track >= [lindex $edges end]} continue
    incr per($name,[cell_index $edges $track])
  }
  set direction($name) $horizontal
}

# Demand from the guides, one count per net and gcell on each layer
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  array unset seen
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    if {![info exists direction($name)]} continue
    set box [$guide getBox]
    set column_low [cell_index $xs [$box xMin]]
    set column_high [cell_index $xs [expr {[$box xMax] - 1}]]
    set row_low [cell_index $ys [$box yMin]]
    set row_high [cell_index $ys [expr {[$box yMax] - 1}]]
    for {set column $column_low} {$column <= $column_high} {incr column} {
      for {set row $row_low} {$row <= $row_high} {incr row} {
        set key $name,$column,$row
        if {[info exists seen($key)]} continue
        set seen($key) 1
        if {[info exists demand($key)]} {
          incr demand($key)
        } else {
          set demand($key) 1
        }
      }
    }
  }
}

# Gcells that hold the unit's cells
set unit $::env(UNIT)
set unit_cells 0
foreach inst [$block getInsts] {
  if {![string match "${unit}*" [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set owned([cell_index $xs $x],[cell_index $ys $y]) 1
  incr unit_cells
}
if {$unit_cells == 0} {
  error "congestion_map: no cell matches $unit"
}

# Usage per gcell over all layers, and per layer over the die and the unit
set writer [open $::env(CONGESTION_CSV) w]
puts $writer "column,row,x_um,y_um,unit,demand,capacity"
foreach scope {die unit} {
  foreach layer $layers {
    set name [$layer getName]
    set sum($scope,$name,demand) 0
    set sum($scope,$name,capacity) 0
  }
  set cells($scope) 0
  set over($scope) 0
  set worst($scope) 0.0
}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set in_unit [info exists owned($column,$row)]
    set total_demand 0
    set total_capacity 0
    foreach layer $layers {
      set name [$layer getName]
      set capacity $per($name,[expr {$direction($name) ? $row : $column}])
      set used [expr {[info exists demand($name,$column,$row)] ? $demand($name,$column,$row) : 0}]
      incr total_demand $used
      incr total_capacity $capacity
      foreach scope [expr {$in_unit ? {die unit} : {die}}] {
        incr sum($scope,$name,demand) $used
        incr sum($scope,$name,capacity) $capacity
      }
    }
    set usage [expr {$total_capacity > 0 ? double($total_demand) / $total_capacity : 0.0}]
    foreach scope [expr {$in_unit ? {die unit} : {die}}] {
      incr cells($scope)
      if {$usage > 1.0} { incr over($scope) }
      set worst($scope) [expr {max($worst($scope), $usage)}]
    }
    puts $writer [format "%d,%d,%.3f,%.3f,%d,%d,%d" $column $row \
      [ord::dbu_to_microns [lindex $xs $column]] [ord::dbu_to_microns [lindex $ys $row]] \
      $in_unit $total_demand $total_capacity]
  }
}
close $writer

puts [format "congestion_map: %s, %d x %d gcells, unit %s with %d cells in %d gcells" \
  $::env(DB) $columns $rows $unit $unit_cells $cells(unit)]
foreach scope {die unit} {
  set line [format "congestion_map: %-4s" $scope]
  set all_demand 0
  set all_capacity 0
  foreach layer $layers {
    set name [$layer getName]
    append line [format " %s %.1f%%" $name \
      [expr {100.0 * $sum($scope,$name,demand) / max(1, $sum($scope,$name,capacity))}]]
    incr all_demand $sum($scope,$name,demand)
    incr all_capacity $sum($scope,$name,capacity)
  }
  append line [format ", all %.1f%%, worst gcell %.0f%%, gcells over 100%% %d of %d (%.1f%%)" \
    [expr {100.0 * $all_demand / $all_capacity}] [expr {100.0 * $worst($scope)}] \
    $over($scope) $cells($scope) [expr {100.0 * $over($scope) / $cells($scope)}]]
  puts $line
}
