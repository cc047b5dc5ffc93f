# vaasa_det scan stitch: the top's own flops, by location, into chains 32 to 35
source flow/scripts/load.tcl
source flow/vaasa_det/views.tcl
read_views slow
read_block_views slow
read_db $build_dir/global_place.odb

set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net that a scan input drives. The RTL leaves chains 32 to 35 open, so
# these inputs get their port buffer here, beside the pin.
proc port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $port"
  }
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]]} {
    return $net
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set plain [regsub -all {\W+} [string trimright $port \]] _]
  set buffer [odb::dbInst_create $block $master input_$plain]
  [$buffer findITerm A] connect $net
  set buffered [odb::dbNet_create $block ${plain}_buffered]
  [$buffer findITerm Y] connect $buffered
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  $buffer setLocation [expr {[$box xMin] + 2000}] [$box yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return $buffered
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan_qn]
    $iterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Removes a net that nothing reads, with the ties and buffers that drive it
proc sweep {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} return
  set master [[$driver getMaster] getName]
  if {![regexp {^(TIE|BUF)} $master]} {
    error "scan_stitch: the tie of a scan output reaches $master [$driver getName]"
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    sweep $input
  }
}

# Flops by place
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [$inst isPlaced]} {
    lappend flops [list $inst {*}[centre $inst]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  error "scan_stitch: $flop_count placed scan flops for $scan_chains chains"
}

# Chains
# The scan inputs are on the west edge and the outputs on the east edge, so
# each chain runs west to east. The flops are cut by height into as many
# bands as chains, each with the same number of flops to within one, and a
# band is walked in columns 10 um wide, up one column and down the next.
set column_width 10.0
set by_y [lsort -real -index 2 $flops]
set writer [open $build_dir/scan_chains.txt w]
for {set index 0} {$index < $scan_chains} {incr index} {
  set chain [expr {$scan_first_chain + $index}]
  set first [expr {$index * $flop_count / $scan_chains}]
  set last [expr {($index + 1) * $flop_count / $scan_chains - 1}]

  set keyed {}
  set group_sum {}
  set group_count {}
  foreach flop [lrange $by_y $first $last] {
    lassign $flop inst x y
    set column [expr {int($x / $column_width)}]
    set along [expr {$column % 2 ? -$y : $y}]
    set group [list $column [[[$inst findITerm CLK] getNet] getName]]
    dict incr group_count $group
    dict set group_sum $group [expr {[dict exists $group_sum $group] ? [dict get $group_sum $group] + $along : $along}]
    lappend keyed [list $inst $column $along $group]
  }

  # Within a column the flops of one clock gate follow each other, so that
  # few hops of a chain cross between branches of the tree, where the skew
  # between them cost hold buffers.
  set order {}
  foreach flop $keyed {
    lassign $flop inst column along group
    set centre [expr {[dict get $group_sum $group] / [dict get $group_count $group]}]
    lappend order [list $inst $column $centre [lindex $group 1] $along]
  }
  set order [lsort -real -index 4 $order]
  set order [lsort -index 3 $order]
  set order [lsort -real -index 2 $order]
  set order [lmap flop [lsort -integer -index 1 $order] {lindex $flop 0}]

  set previous [port_net $block $scan_in_port\[$chain\]]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }

  # scan_out takes the last flop's output. The RTL ties the port low through
  # a buffer, and buffer_ports has put its own buffer in front of the port,
  # so that port buffer is kept and the tie and its buffer are swept away.
  set port_net [[$block findBTerm $scan_out_port\[$chain\]] getNet]
  set port_buffer [driver_of $port_net]
  if {$port_buffer eq "NULL"} {
    [$block findBTerm $scan_out_port\[$chain\]] disconnect
    [$block findBTerm $scan_out_port\[$chain\]] connect $previous
    sweep $port_net
  } else {
    set input [$port_buffer findITerm A]
    set old_net [$input getNet]
    $port_buffer setDoNotTouch 0
    $input disconnect
    $input connect $previous
    $port_buffer setDoNotTouch 1
    sweep $old_net
  }

  puts $writer "chain $chain [llength $order] $scan_in_port\[$chain\] $scan_out_port\[$chain\]"
  foreach inst $order {
    puts $writer "  [$inst getName]"
  }
}
close $writer
puts "scan_stitch: $flop_count flops in $scan_chains chains"

save_stage stitched
