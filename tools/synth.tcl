# Synthesis with gatesyn: gatesyn tools/synth.tcl TOP SDC OUT_DIR SOURCES [MACRO_LIBS]
# SOURCES is a file with one source a line, and +define+NAME=VALUE lines.

lassign $argv top sdc_file out_dir source_list macro_libs
if {$source_list eq ""} {
  error "usage: gatesyn tools/synth.tcl TOP SDC OUT_DIR SOURCES \[MACRO_LIBS\]"
}
set asap7 $::env(FLOW_HOME)/platforms/asap7
set lib_dir $asap7/lib/NLDM
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# Slow corner, LVT first
# The first library sets the units (ps, fF). SLVT is the fast flavour, held
# under the specification's share by the leakage price further down. Macros
# come last.
foreach vt {LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_lef [list \
  $asap7/lef/asap7_tech_1x_201209.lef \
  $asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# Cells
# Scan swaps every DFFHQN for its SDFH twin after the floorplan, so no other
# register cell may be mapped: DFFHQx4 has Q, the latches and the set/reset
# flop have no scan twin, and the swap takes rising-edge flops only. Clock
# gates come only from the RTL's own wrapper.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* \
  DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* SDF* ICG*]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# At the default price of 0.04 the tile came out 30% SLVT, too near the 32%
# ceiling to leave room for placement repair. At 0.12 it is 20%, for the same
# area and slack.
set_layout_estimate -figures {leak_price 0.12}

# Sources
set sources {}
set defines {}
set reader [open $source_list]
foreach line [split [read $reader] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[regexp {^\+define\+(.+)$} $line -> define]} {
    lappend defines -define $define
  } else {
    lappend sources $line
  }
}
close $reader
read_rtl -top $top {*}$defines $sources

# Registers
# The RTL check pairs registers by name, so every register stays, under its
# own name and polarity, also where it is constant or equal to another.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# Hierarchy
# Units stay apart in the names only, so cells can be counted per unit.
set_keep_hierarchy -all -across
# Sealed modules keep their ports, and no constant passes their borders, so
# that logic which the architecture fixes (such as the register file's
# 32-entry read ports) is built whole even where the addresses around it
# have constant bits.
if {[info exists ::env(SYNTH_SEALED)] && $::env(SYNTH_SEALED) ne ""} {
  set_keep_hierarchy -ports {*}$::env(SYNTH_SEALED)
}

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

# Results
write_netlist -flat -paths $out_dir/synth.v
write_register_record $out_dir/synth_registers.tsv
report_results > $out_dir/synth_results.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt

# Cell counts per unit, from the flat netlist's instance paths
set cell_area {}
foreach cell [get_lib_cells */*] {
  dict set cell_area [get_name $cell] [get_property $cell area]
}
set counts {}
set reader [open $out_dir/synth.v]
foreach line [split [read $reader] \n] {
  if {![regexp {^\s*(\S+)\s+(\\\S+|\S+)\s*\($} $line -> master name]} continue
  if {![dict exists $cell_area $master]} continue
  set name [string trimleft $name \\]
  set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(top)"}]
  set unit [regsub {\[\d+\]$} $unit {[*]}]
  set kind [expr {[regexp {^(DFF|SDF)} $master] ? "flops" : "logic"}]
  if {![dict exists $counts $unit]} {
    dict set counts $unit {cells 0 flops 0 logic 0 area 0.0}
  }
  set row [dict get $counts $unit]
  dict incr row cells
  dict incr row $kind
  dict set row area [expr {[dict get $row area] + [dict get $cell_area $master]}]
  dict set counts $unit $row
}
close $reader
set writer [open $out_dir/cell_counts.txt w]
puts $writer [format "%-28s %8s %8s %8s %10s" unit cells flops logic area_um2]
set total {cells 0 flops 0 logic 0 area 0.0}
foreach unit [lsort [dict keys $counts]] {
  set row [dict get $counts $unit]
  puts $writer [format "%-28s %8d %8d %8d %10.1f" $unit {*}[dict values $row]]
  foreach field {cells flops logic area} {
    dict set total $field [expr {[dict get $total $field] + [dict get $row $field]}]
  }
}
puts $writer [format "%-28s %8d %8d %8d %10.1f" total {*}[dict values $total]]
close $writer
