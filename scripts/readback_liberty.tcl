# Tile Liberty against the routed tile at one corner, in two sta sessions:
# READBACK_ROLE=layout writes the routed tile's figures, and model compares
# the view's. Ports see no input or output delay, so a port's slack is the
# view's constraint or clock-to-output seen from outside.

set role $::env(READBACK_ROLE)
set corner $::env(READBACK_CORNER)
set netlist $::env(TILE_NETLIST)
set table $::env(READBACK_TABLE)
set period 709
set slew 20
set load 2.88
set tolerance 2.0

proc result {verdict text} {
  global corner
  puts "$verdict  det_tile Liberty $corner  $text"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Constraints of both sessions
# The on-chip variation lines are the tile's own. The view was written with
# them, and its setup and hold tables carry them.
proc constrain {} {
  global period slew load
  create_clock -name core_clk -period $period [get_ports core_clk]
  set_propagated_clock [all_clocks]
  set_input_transition $slew [all_inputs]
  set_input_delay 0 -clock core_clk [delete_from_list [all_inputs] [get_ports core_clk]]
  set_output_delay 0 -clock core_clk [all_outputs]
  set_load $load [all_outputs]
  set sdc [open constraints/det_tile.sdc]
  foreach line [split [read $sdc] \n] {
    if {[regexp {^\s*set_timing_derate\s} $line]} {
      eval $line
    }
  }
  close $sdc
}

proc port_slacks {} {
  set slacks {}
  foreach port [delete_from_list [concat [all_inputs] [all_outputs]] [get_ports core_clk]] {
    set values {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend values [get_property $port $property]
    }
    dict set slacks [get_full_name $port] $values
  }
  return $slacks
}

# min and max latency of rise and fall, from report_clock_latency
proc clock_latency {args} {
  sta::with_output_to_variable text [list report_clock_latency -digits 3 {*}$args]
  set found {}
  foreach {- low high} [regexp -all -inline {\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency} $text] {
    lappend found $low $high
  }
  return $found
}

if {$role eq "layout"} {
  set tag [dict get {slow SS fast FF typical TT} $corner]
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT SLVT} {
    foreach file [list SEQ_${vt}_${tag}_nldm_220123.lib INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
        SIMPLE_${vt}_${tag}_nldm_211120.lib.gz AO_${vt}_${tag}_nldm_211120.lib.gz OA_${vt}_${tag}_nldm_211120.lib.gz] {
      read_liberty $lib_dir/asap7sc7p5t_$file
    }
  }
  read_verilog $netlist
  link_design det_tile
  read_spef $::env(TILE_SPEF)
  constrain
  set slacks [port_slacks]

  # The view's clock tree paths carry no derate.
  unset_timing_derate
  set latency [clock_latency]
  set writer [open $table w]
  puts $writer [list $slacks $latency]
  close $writer
  exit 0
}

# Wrapper with the tile's ports, from the routed netlist's declarations
set reader [open $netlist]
set declarations {}
while {[gets $reader line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?([A-Za-z_]\w*)\s*;} $line -> direction range name]} {
    lappend declarations [list $direction $range $name]
  } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $reader
set names [lmap declaration $declarations {lindex $declaration 2}]
set wrapper [file rootname $table].v
set writer [open $wrapper w]
puts $writer "module det_tile_view ([join $names {, }]);"
foreach declaration $declarations {
  puts $writer "  [lindex $declaration 0] [lindex $declaration 1] [lindex $declaration 2];"
}
puts $writer "  det_tile u_tile ([join [lmap name $names {format {.%s(%s)} $name $name}] {, }]);"
puts $writer "endmodule"
close $writer

if {[catch {read_liberty $::env(TILE_LIB)} message]} {
  result FAIL "the view does not read: $message"
}
read_verilog $wrapper
if {![link_design det_tile_view]} {
  result FAIL "the wrapper does not link"
}
if {[get_full_name [get_lib_cells -quiet */det_tile]] eq ""} {
  result FAIL "the view has no cell det_tile"
}

# Every bit of the netlist's ports must meet a pin of the view.
set unmatched {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_pins -quiet u_tile/$name] eq ""} {
    lappend unmatched $name
  }
}
if {[llength $unmatched]} {
  result FAIL "[llength $unmatched] ports have no pin in the view, such as [lrange $unmatched 0 2]"
}

constrain
set model [port_slacks]
set latency [clock_latency -include_internal_latency]

set reader [open $table]
lassign [read $reader] layout layout_latency
close $reader

# Compare
set worst 0.0
set worst_text ""
set faults {}
dict for {port values} $layout {
  if {![dict exists $model $port]} {
    lappend faults "$port is missing from the view"
    continue
  }
  foreach property {max_rise max_fall min_rise min_fall} expected $values actual [dict get $model $port] {
    if {[string is double -strict $expected] != [string is double -strict $actual]} {
      lappend faults "$port $property: layout $expected, view $actual"
      continue
    }
    if {![string is double -strict $expected]} continue
    set gap [expr {abs($expected - $actual)}]
    if {$gap > $worst} {
      set worst $gap
      set worst_text [format "%s %s, layout %.2f and view %.2f ps" $port $property $expected $actual]
    }
    if {$gap > $tolerance} {
      lappend faults [format "%s %s: layout %.2f, view %.2f ps" $port $property $expected $actual]
    }
  }
}
if {[llength $latency] != 4 || [llength $layout_latency] != 4} {
  lappend faults "clock latency not found (layout $layout_latency, view $latency)"
} else {
  foreach label {{rise min} {rise max} {fall min} {fall max}} expected $layout_latency actual $latency {
    set gap [expr {abs($expected - $actual)}]
    if {$gap > $tolerance} {
      lappend faults [format "clock latency %s: layout %.2f, view %.2f ps" $label $expected $actual]
    }
  }
}

set ports [dict size $layout]
if {[llength $faults]} {
  result FAIL "[llength $faults] of [expr {$ports * 4 + 4}] figures off by more than $tolerance ps: [join [lrange $faults 0 2] {; }]"
}
result PASS [format "%d ports, setup, hold and clock-to-output within %.2f ps (worst %s), clock latency %.1f to %.1f ps, tolerance %.1f ps" \
  $ports $worst $worst_text [lindex $latency 0] [lindex $latency 1] $tolerance]
