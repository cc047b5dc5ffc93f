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
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew

# SRAM clock pins on the register tree
# Each SRAM gets a buffer of its own, fed from the net that drives the leaf
# buffer of its nearest register, so it is clocked about as early as that
# register. Straight on the leaf net, its load and wire clocked it up to
# 100 ps late, and its 50 ps of hold at every input doubled the hold
# buffers. Only registers whose clock comes through tree buffers alone, with
# no clock gate, qualify, because the SRAMs run on the free clock.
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

set clock_root [[$block findBTerm core_clk] getNet]
set registers {}
set leaf_state {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(SDFH|DFFHQN)} [$master getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  if {![dict exists $leaf_state $net]} {
    dict set leaf_state $net [ungated $net]
  }
  if {![dict get $leaf_state $net]} continue
  set box [$inst getBBox]
  lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] $net]
}
if {![llength $registers]} {
  error "cts: no register on the free clock tree"
}

# Both clock pins of a two-port SRAM share one buffer.
set sram_loads {}
foreach iterm $sram_clocks {
  dict lappend sram_loads [$iterm getInst] $iterm
}
dict for {inst iterms} $sram_loads {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best ""
  set best_distance inf
  foreach register $registers {
    lassign $register rx ry net
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  foreach load [$best getITerms] {
    if {[$load isOutputSignal]} {
      set best [[[$load getInst] findITerm A] getNet]
    }
  }
  set pins {}
  foreach iterm $iterms {
    $iterm connect $best
    lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }
  set name [regsub -all {\W} [$inst getName] _]_clk
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins $pins -buffer_name $name -net_name $name \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  puts [format "cts: %s on %s through %s, %.1f um from its register" [$inst getName] \
    [$best getName] $name [ord::dbu_to_microns $best_distance]]
}
detailed_placement

# Port budgets now count from the tree's mean arrival, so the constraints
# are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set report [open $build_dir/cts.rpt w]
puts $report "after the tree\n[corner_slacks]"

# Repair
# Setup is repaired with scan_en low, as in functional operation, because
# the tiles' scan_en pins need 277 ps of setup that no shift path asks for
# at the functional period.
repair_design
repair_timing -setup
repair_hold_in_modes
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
