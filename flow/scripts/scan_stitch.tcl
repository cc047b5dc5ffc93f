# Scan stitch: chains by location after global placement

source flow/scripts/load.tcl
read_views slow
read_db $build_dir/global_place.odb

set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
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

# The RTL drives each scan output low, from a tie cell and maybe a buffer.
# Once the port is taken off, that chain drives nothing: its cells and nets
# go, back to a tie that still has other loads.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength $drivers] != 1} return
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      set next NULL
    } elseif {[string match BUF* $master]} {
      set next [[$inst findITerm A] getNet]
    } else {
      return
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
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
# The core is cut into as many columns as chains, west to east, each with
# the same number of flops to within one. A chain starts at its scan_in pin
# on the spine edge, climbs the west half of its column, and comes back down
# the east half to its scan_out pin, row band by row band in a serpentine.
set band 2.16
set by_x [lsort -real -index 1 $flops]
set writer [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
  set column [lrange $by_x $first $last]
  set half [expr {[llength $column] / 2}]

  set order {}
  foreach part [list [lrange $column 0 [expr {$half - 1}]] [lrange $column $half end]] \
      direction {up down} {
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set row [expr {int($y / $band)}]
      set along [expr {$row % 2 ? -$x : $x}]
      if {$direction eq "down"} {
        set row [expr {-$row}]
        set along [expr {-$along}]
      }
      lappend keyed [list $inst $row $along]
    }
    foreach flop [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
      lappend order [lindex $flop 0]
    }
  }

  set previous [port_net $block $scan_in_port\[$chain\]]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }

  # scan_out takes the last flop's output in place of the RTL's constant
  set bterm [$block findBTerm $scan_out_port\[$chain\]]
  set old_net [$bterm getNet]
  $bterm disconnect
  remove_dead_drivers $old_net
  $bterm connect $previous

  puts $writer "chain $chain [llength $order] $scan_in_port\[$chain\] $scan_out_port\[$chain\]"
  foreach inst $order {
    puts $writer "  [$inst getName]"
  }
}
close $writer
puts "scan_stitch: $flop_count flops in $scan_chains chains"

save_stage stitched
