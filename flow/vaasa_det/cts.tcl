# vaasa_det clock tree, then setup and hold repair at both corners
source flow/scripts/load.tcl
source flow/vaasa_det/views.tcl
read_corner_views
read_db $build_dir/place.odb
read_constraints
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, which
# clocks them well ahead of the registers that they talk to. They are taken
# off the clock here and joined to the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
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
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the clock"

# Tree
# The tile's Liberty gives its clock pin an insertion delay, which the tree
# builder balances against the top's own registers.
set_wire_rc -clock -layer M5
pnr_clock_tree_synthesis $clock_max_skew "" \
  -buf_list $clock_buffers -root_buf $clock_root_buffer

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

# SRAM buffers are not hung on a net that clocks a tile, whose load the
# tree builder balanced against the tile's insertion delay. With them on
# such nets, flat timing's port reference, which counts the tiles'
# registers, came 16 ps after the top's own. Kept off, they load register
# nets instead, the top's registers come 7 ps later on average, and the two
# references lie 6 ps apart.
proc clocks_tile {net} {
  global tile_master
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $tile_master} {
      return 1
    }
  }
  return 0
}

estimate_parasitics -placement
set clock_root [[$block findBTerm core_clk] getNet]
set taps {}
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf} [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || ![ungated $net]} continue
  if {[clocks_tile $net]} continue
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
