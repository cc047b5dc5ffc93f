# Top netlist with its hand-off constraints of one mode, in sta: links with
# no unresolved cell, leaves no endpoint unconstrained that can change in
# the mode, and times as the source constraints did on the routed top.

set mode $::env(READBACK_MODE)
set handoff $::env(HANDOFF_DIR)
set label "vaasa_det netlist and $mode constraints"
set tolerance 1.0
set faults {}

proc result {verdict text} {
  global label
  puts "$verdict  $label  $text"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc fail_on_error {step script} {
  if {[catch {uplevel 1 $script} message]} {
    result FAIL "$step: $message"
  }
}

# Views at both corners: the kit's cells, the SRAMs' typical view and the
# tile's own Liberty from the hand-off
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
  foreach vt {LVT SLVT} {
    foreach file [list SEQ_${vt}_${tag}_nldm_220123.lib INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
        SIMPLE_${vt}_${tag}_nldm_211120.lib.gz AO_${vt}_${tag}_nldm_211120.lib.gz OA_${vt}_${tag}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_$file
    }
  }
  foreach master {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64} {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
  fail_on_error "det_tile_$corner.lib" {read_liberty -corner $corner $handoff/det_tile/det_tile_$corner.lib}
}

# Link
fail_on_error "netlist" {read_verilog $handoff/vaasa_det/vaasa_det.v}
fail_on_error "link" {link_design vaasa_det}
set unresolved {}
set masters {}
foreach instance [get_cells *] {
  set cell [get_property $instance ref_name]
  if {[get_property $instance liberty_cell] in {"" NULL}} {
    lappend unresolved "[get_full_name $instance] ($cell)"
  }
  dict incr masters $cell
}
if {[llength $unresolved]} {
  result FAIL "[llength $unresolved] instances without a Liberty cell, such as [lrange $unresolved 0 2]"
}
foreach {master count} {det_tile 8 fakeram7_256x32 6 fakeram_256x64 4 fakeregfile_128x64 8} {
  set found [expr {[dict exists $masters $master] ? [dict get $masters $master] : 0}]
  if {$found != $count} {
    lappend faults "$found instances of $master, wanted $count"
  }
}

foreach corner {slow fast} {
  fail_on_error "vaasa_det_$corner.spef" {read_spef -corner $corner $handoff/vaasa_det/vaasa_det_$corner.spef}
}
fail_on_error "vaasa_det_$mode.sdc" {read_sdc $handoff/vaasa_det/vaasa_det_$mode.sdc}

# Constraint checks
# check_setup also lists an endpoint that only a set_max_delay from an
# unclocked port reaches (the reset synchronizer's first stage), so an
# endpoint counts as unconstrained only where it has no finite slack.
#
# It also lists the endpoints that are static in the mode: the mode's case
# analysis holds the clock pin of the register that captures them, or of
# every register that can launch their data, at a constant, so no path to
# them is ever exercised. They count apart, each found from the netlist and
# the case analysis alone, and the result names how many there are. Any
# other unconstrained endpoint fails. Only the scan pipeline may be static,
# and only in func, where scan_en is held low and closes its clock gates
# (integration notes, section Scan): its registers, the tiles' scan inputs
# that it drives and the scan outputs. A static endpoint anywhere else
# means a functional clock that the constraints stop, and fails.
set static_allowed [dict create func {
  {^scan_out\[\d+\]$}
  {^u_tile_\d+/scan_in\[\d+\]$}
  {^u_scan_(in|out)_pipe\.near_(source|sink)_q\[\d+\]\S*/D$}
} shift {}]
proc held_register {instance} {
  set clocks [get_pins -quiet -of_objects $instance -filter "is_register_clock==1"]
  if {![llength $clocks]} {
    return 0
  }
  foreach clock $clocks {
    if {[sta::pin_sim_logic_value $clock] ni {0 1}} {
      return 0
    }
  }
  return 1
}

proc static_endpoint {endpoint is_port} {
  if {!$is_port && [held_register [get_cells -of_objects $endpoint]]} {
    return 1
  }
  set starts [get_fanin -to $endpoint -startpoints_only -flat]
  if {![llength $starts]} {
    return 0
  }
  foreach start $starts {
    if {[get_property $start is_port] || ![held_register [get_cells -of_objects $start]]} {
      return 0
    }
  }
  return 1
}

sta::with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_clock \
  -multiple_clock -loops -generated_clocks}
set unconstrained {}
set static {}
set misplaced {}
set other {}
set lines [split [string trim $report] \n]
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[string trim $line] eq ""} continue
  if {[regexp {^\s*Warning: There (is|are) \d+ unconstrained endpoints?\.} $line]} {
    for {incr index} {$index < [llength $lines] && [regexp {^\s+(\S+)$} [lindex $lines $index] -> name]} {incr index} {
      # A register's name holds brackets that the pattern must escape; a
      # bus port's or a macro's bus pin is found by its plain name.
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {$pin eq ""} {
        set pin [get_pins -quiet $name]
      }
      set is_port 0
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
        set is_port 1
      }
      if {$pin eq ""} {
        lappend unconstrained "$name (not found)"
        continue
      }
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && abs($slack) < 1e20} continue
      if {[static_endpoint $pin $is_port]} {
        lappend static $name
        puts "static in $mode: $name"
        set allowed 0
        foreach pattern [dict get $static_allowed $mode] {
          if {[regexp $pattern $name]} {
            set allowed 1
          }
        }
        if {!$allowed} {
          lappend misplaced $name
        }
      } else {
        lappend unconstrained $name
      }
    }
    incr index -1
  } else {
    lappend other [string trim $line]
  }
}
if {[llength $unconstrained]} {
  lappend faults "[llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 2]"
}
if {[llength $misplaced]} {
  lappend faults "[llength $misplaced] endpoints static in $mode outside the scan pipeline, such as [lrange $misplaced 0 2]"
}
if {[llength $other]} {
  lappend faults "check_setup: [lrange $other 0 2]"
}
set static_text [expr {[llength $static] ? "[llength $static] static in $mode, such as [lrange $static 0 1]" : "none static"}]

# Slacks against the source constraints on the routed top
set reader [open $::env(SOURCE_SLACKS)]
set source [read $reader]
close $reader
set figures {}
foreach line [split [string trim $source] \n] {
  lassign $line corner setup hold
  set here_setup [worst_slack -max -corner $corner]
  set here_hold [worst_slack -min -corner $corner]
  lappend figures [format "%s setup %.1f hold %.1f ps" $corner $here_setup $here_hold]
  if {abs($here_setup - $setup) > $tolerance || abs($here_hold - $hold) > $tolerance} {
    lappend faults [format "%s: setup %.2f, hold %.2f ps, where the source constraints gave %.2f and %.2f" \
      $corner $here_setup $here_hold $setup $hold]
  }
}

set cells [llength [get_cells *]]
if {[llength $faults]} {
  result FAIL [join $faults {; }]
}
result PASS "$cells instances linked (8 det_tile, 18 SRAMs), no unconstrained endpoint that can change ($static_text), [join $figures {, }] (source within $tolerance ps)"
