# vaasa_det clock tree: a trunk to the tiles, the registers' tree behind a
# matched delay, then setup and hold repair at both corners
source flow/scripts/load.tcl
source flow/vaasa_det/views.tcl
source flow/vaasa_det/clock_groups.tcl
source flow/clock_budget.tcl
read_corner_views
read_db $build_dir/place.odb
read_constraints
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
set block [ord::get_db_block]

# SRAM and tile clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, which
# clocks them well ahead of the registers that they talk to, and it would
# balance the tiles against their timing views. Both are taken off the
# clock here: the tree is built for the top's registers alone, the tiles
# hang on a trunk of their own, and the SRAMs join the register tree once
# it stands.
set sram_clocks {}
set tile_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $tile_master} {
    set iterm [$inst findITerm core_clk]
    if {[[$iterm getNet] getName] ne "core_clk"} {
      error "cts: [$inst getName]/core_clk is clocked by [[$iterm getNet] getName], not core_clk"
    }
    lappend tile_clocks $iterm
    $iterm disconnect
    continue
  }
  if {$master ni $macro_masters} continue
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getName] ne "core_clk"} {
      error "cts: [$inst getName]/$pin is clocked by [[$iterm getNet] getName], not core_clk"
    }
    lappend sram_clocks $iterm
    $iterm disconnect
  }
}
if {[llength $tile_clocks] != 8} {
  error "cts: [llength $tile_clocks] tile clock pins, not 8"
}
puts "cts: [llength $sram_clocks] SRAM and [llength $tile_clocks] tile clock pins taken off the clock"

# Geometry
# The centre point lies midway between the halves of an H over the four
# columns of tile clock pins.
set clock_port [$block findBTerm core_clk]
lassign [$clock_port getFirstPinLocation] found port_x port_y
set port_x [ord::dbu_to_microns $port_x]
set port_y [ord::dbu_to_microns $port_y]
set columns {}
foreach iterm $tile_clocks {
  lassign [$iterm getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  dict lappend columns [format %.3f $x] [list $iterm $y]
}
set column_xs [lsort -real [dict keys $columns]]
if {[llength $column_xs] != 4} {
  error "cts: the tile clock pins stand in [llength $column_xs] columns, not 4"
}
set west [expr {([lindex $column_xs 0] + [lindex $column_xs 1]) / 2}]
set east [expr {([lindex $column_xs 2] + [lindex $column_xs 3]) / 2}]
set centre [expr {($west + $east) / 2}]

# Registers' tree
# Its head buffer stands at the centre point before the tree builder runs,
# so that the tree is built from there and not from the clock pin at the
# die's west edge, whose far registers lie 490 um away.
set clock_root [$clock_port getNet]
set head_loads [get_pins -of_objects [get_nets core_clk] -filter "direction == input"]
insert_buffer -buffer_cell $clock_match_buffer -load_pins $head_loads \
  -location [list $centre $clock_trunk_y] -buffer_name clock_match_0 -net_name clock_registers
set head [[lindex [$clock_root getITerms] 0] getInst]
$head rename clock_match_0
[[$head findITerm Y] getNet] rename clock_registers
$head setDoNotTouch 1
set_wire_rc -clock -layer M5
pnr_clock_tree_synthesis $clock_max_skew "" \
  -buf_list $clock_buffers -root_buf $clock_root_buffer

# The tree builder puts buffers of its own between the clock pin and the
# head. The trunk takes their place below.
set builder_chain {}
set net [[$head findITerm A] getNet]
while {$net ne $clock_root} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^clkbuf} [$driver getName]] || [llength [$net getITerms]] != 2} {
    error "cts: the registers' head buffer is not reached from the clock pin through tree buffers alone"
  }
  lappend builder_chain $driver $net
  set net [[$driver findITerm A] getNet]
}

# Trunk
# From the clock pin along the spine, over the SRAMs, to the centre point
# between the columns, then in two halves of an H to each column, and down
# to a buffer beside each tile's clock pin. Every tile pin is reached
# through the same number of stages of the same cells.
# Each buffer's output net is named apart from the buffer: with one name for
# both, the parasitics file reads the net's nodes as pins of the buffer, and
# timing that reads the file back drops the net's wire.
proc clock_buffer {name master x y input} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setDoNotTouch 1
  return $output
}

set net $clock_root
set reach [expr {$centre - $port_x - $clock_port_gap}]
set stages [expr {int(ceil($reach / $clock_trunk_pitch))}]
set net [clock_buffer clock_trunk_0 $clock_trunk_buffer [expr {$port_x + $clock_port_gap}] $port_y $net]
for {set index 1} {$index <= $stages} {incr index} {
  set net [clock_buffer clock_trunk_$index $clock_trunk_buffer \
    [expr {$port_x + $clock_port_gap + $reach * $index / $stages}] $clock_trunk_y $net]
}
set centre_net $net
foreach half {west east} x [list $west $east] pair [list [lrange $column_xs 0 1] [lrange $column_xs 2 3]] {
  set half_net [clock_buffer clock_arm_$half $clock_trunk_buffer $x $clock_trunk_y $centre_net]
  foreach column_x $pair {
    set column [lsearch -exact $column_xs $column_x]
    set column_net [clock_buffer clock_column_$column $clock_column_buffer $column_x $clock_trunk_y $half_net]
    foreach entry [dict get $columns $column_x] {
      lassign $entry iterm y
      set tile [[$iterm getInst] getName]
      set side [expr {$y > $clock_trunk_y ? -1 : 1}]
      set tile_net [clock_buffer clock_tile_$tile $clock_tile_buffer $column_x \
        [expr {$y + $side * $clock_pin_gap}] $column_net]
      $iterm connect $tile_net
    }
  }
}

# Register branch
# The registers' tree hangs on the trunk's centre through a chain of the
# tile's own buffer kinds, as long as the tile's insertion less what the
# tree itself takes.
$head setDoNotTouch 0
[$head findITerm A] disconnect
[$head findITerm A] connect $centre_net
foreach {driver net} $builder_chain {
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
set matched 1

set match_net $centre_net
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock pins on the register tree
# Every SRAM input has 50 ps of hold, so each SRAM is clocked early: from
# the tree net whose arrival lies about sram_clock_lead ahead of the
# registers that feed its inputs. That also gives its read path the same
# time, and its input setup has several hundred ps to spare. Only nets
# driven through tree buffers alone, with no clock gate, qualify, because
# the SRAMs run on the free clock. Arrivals are the slow corner's, late.
proc ungated {net} {
  global clock_root
  while {$net ne $clock_root} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CLKBUF)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

estimate_parasitics -placement
set taps {}
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf} [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || ![ungated $net]} continue
  set box [$inst getBBox]
  set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
  lappend taps [list [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] $net $arrival]
}
if {![llength $taps]} {
  error "cts: no tree buffer on the free clock"
}

# The SRAM's buffer stands next to the tap's driver and drives the wire to
# the SRAM. A tap is picked from an estimate, and picked again from the
# measured arrival where that misses the target by more than
# sram_clock_tolerance.
proc pick_tap {x y target} {
  global taps sram_tap_reach sram_buffer_delay sram_wire_delay
  set best ""
  set best_score inf
  foreach tap $taps {
    lassign $tap tx ty net arrival
    set distance [ord::dbu_to_microns [expr {abs($tx - $x) + abs($ty - $y)}]]
    if {$distance > $sram_tap_reach} continue
    set estimate [expr {$arrival + $sram_buffer_delay + $sram_wire_delay * $distance}]
    set score [expr {abs($estimate - $target)}]
    if {$score < $best_score} {
      set best_score $score
      set best $tap
    }
  }
  if {$best eq ""} {
    error "cts: no tree net within $sram_tap_reach um of ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
  }
  return $best
}

# Both clock pins of a two-port SRAM share one buffer.
set sram_loads {}
foreach iterm $sram_clocks {
  dict lappend sram_loads [$iterm getInst] $iterm
}
set sram_taps {}
dict for {inst iterms} $sram_loads {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set launch inf
  foreach pin [get_fanin -to [get_pins [$inst getName]/*_in*] -flat -startpoints_only] {
    if {[get_property $pin is_port]} continue
    set launch [expr {min($launch, [get_property $pin arrival_max_rise])}]
  }
  if {$launch == inf} {
    error "cts: no register feeds [$inst getName]"
  }
  set target [expr {$launch - $sram_clock_lead}]
  set tap [pick_tap $x $y $target]
  lassign $tap tx ty net
  set pins {}
  foreach iterm $iterms {
    $iterm connect $net
    lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }
  set name [regsub -all {\W} [$inst getName] _]_clk
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins $pins -buffer_name $name -net_name $name \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  dict set sram_taps $inst [list $launch $target [lindex $pins 0] $name $tap]
}

proc tap_estimate {tap x y} {
  global sram_buffer_delay sram_wire_delay
  lassign $tap tx ty net arrival
  set distance [ord::dbu_to_microns [expr {abs($tx - $x) + abs($ty - $y)}]]
  expr {$arrival + $sram_buffer_delay + $sram_wire_delay * $distance}
}

for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  set moved 0
  dict for {inst state} $sram_taps {
    lassign $state launch target pin name tap
    set iterm [lindex [dict get $sram_loads $inst] 0]
    lassign [$iterm getAvgXY] found x y
    set error [expr {[get_property $pin arrival_max_rise] - [tap_estimate $tap $x $y]}]
    if {abs([get_property $pin arrival_max_rise] - $target) <= $sram_clock_tolerance} continue
    set new [pick_tap $x $y [expr {$target - $error}]]
    if {[lindex $new 2] eq [lindex $tap 2]} continue
    lassign $new tx ty net
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set buffer [$driver getInst]
      }
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    # the buffer stays at the SRAM
    dict set sram_taps $inst [list $launch $target $pin $name $new]
    incr moved
  }
  puts "cts: pass $pass moved $moved SRAM clock buffers"
  if {!$moved} break
}

# Chain length
# Stages are added to the register branch, or taken off, until the
# registers' mean lies within half a stage of the tiles' registers at the
# slow corner. The SRAM buffers, now on the tree, load it too.
proc match_gap {} {
  global tile_insertion_budget
  set pins [tile_pin_arrivals slow]
  set tiles [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins] + [dict get $tile_insertion_budget slow]}]
  expr {[mean_clock_arrival core_clk slow] - $tiles}
}
$head setDoNotTouch 0
while {1} {
  estimate_parasitics -placement
  set gap [match_gap]
  puts [format "cts: %d matched stages, registers %+.1f ps from the tiles at slow" $matched $gap]
  if {$gap < -$clock_match_step / 2 && $matched < $clock_match_limit} {
    [$head findITerm A] disconnect
    set match_net [clock_buffer clock_match_$matched $clock_match_buffer $centre $clock_trunk_y $match_net]
    [$head findITerm A] connect $match_net
    incr matched
  } elseif {$gap > $clock_match_step / 2 && $matched > 1} {
    incr matched -1
    set last [$block findInst clock_match_$matched]
    set input [[$last findITerm A] getNet]
    [$head findITerm A] disconnect
    odb::dbInst_destroy $last
    odb::dbNet_destroy $match_net
    set match_net $input
    [$head findITerm A] connect $match_net
  } else {
    break
  }
}
$head setDoNotTouch 1

detailed_placement

# Port budgets now count from the tree's mean arrival, so the constraints
# are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set report [open $build_dir/cts.rpt w]
dict for {inst state} $sram_taps {
  lassign $state launch target pin name tap
  puts $report [format "sram %s on %s (%.1f ps): launch %.1f ps, clock %.1f ps, lead %.1f ps (slow, late)" \
    [$inst getName] [[lindex $tap 2] getName] [lindex $tap 3] $launch [get_property $pin arrival_max_rise] \
    [expr {$launch - [get_property $pin arrival_max_rise]}]]
}
puts $report "after the tree\n[corner_slacks]"
puts $report "clock offsets after the tree, placement estimates"
foreach corner {slow fast} {
  puts $report [clock_offsets $corner]
}

# Repair
# Setup is repaired with scan_en low, as in functional operation, because
# the tiles' scan_en pins need 277 ps of setup that no shift path asks for
# at the functional period.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold_in_modes
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
puts $report "after repair\n[corner_slacks]"

save_stage cts

# Reports
report_clock_skew > $build_dir/cts_skew.rpt
report_clock_latency > $build_dir/cts_latency.rpt
report_checks -path_delay max -fields {slew cap} -digits 1 > $build_dir/cts_paths.rpt
report_checks -path_delay min -digits 1 > $build_dir/cts_hold.rpt
report_design_area >> $build_dir/cts.rpt
close $report
