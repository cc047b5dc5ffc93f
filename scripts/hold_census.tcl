# Census of the hold buffers of the routed top
#
# Every instance that hold repair inserted (named hold<N>) counts once,
# under the kind of pin at the end of its chain: the chain is followed
# through further buffers of any kind (hold, port and repair buffers) down
# to the first pins that are not a buffer's, or to an output port.
# A buffer whose chain ends on pins of more than one kind counts as mixed.
# Then, for each register D pin at the end of a chain, the worst hold path
# into that pin at the fast corner in func mode (scan_en low, the flow's
# own parasitics) is found, and its startpoint counted as an input port or
# a register.
#   CENSUS_REPORT  output: one line per buffer and the summary
# The summary lines start with "hold_census". The script stops with an
# error if the layout has no hold buffer or if a chain cannot be followed.
source flow/scripts/load.tcl
source flow/vaasa_det/views.tcl
read_views fast
read_block_views fast
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_constraints
set spef $build_dir/final.spef
if {![file exists $spef]} {
  error "hold_census: $spef is missing"
}
read_spef $spef
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc is_hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUFx|HB)} [[$inst getMaster] getName]]
}

# Kind of one sink pin
proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    if {[string match fake* $name]} {
      return sram
    }
    return tile
  }
  if {[string match ICG* $name]} {
    return clock_gate
  }
  if {[string match DFF* $name] || [string match SDF* $name] || [string match DLL* $name]} {
    switch -- $pin {
      D { return register_d }
      SI { return register_si }
      SE { return register_se }
      default { return register_other }
    }
  }
  return logic
}

# Sink pins at the end of the chain that starts at a buffer, as kind and pin
proc chain_ends {inst} {
  set ends {}
  set todo [list $inst]
  set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo buffer]
    if {[dict exists $seen [$buffer getName]]} continue
    dict set seen [$buffer getName] 1
    set net ""
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || $net eq ""} {
      error "hold_census: [$buffer getName] drives no net"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [list output_port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      if {[is_buffer $sink]} {
        lappend todo $sink
      } else {
        lappend ends [list [pin_kind $iterm] [$iterm getName]]
      }
    }
  }
  if {![llength $ends]} {
    error "hold_census: the chain from [$inst getName] ends on no pin"
  }
  return $ends
}

set report [open $::env(CENSUS_REPORT) w]
set counts {}
set d_pins {}
set d_buffers {}
set buffers 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  incr buffers
  set ends [chain_ends $inst]
  set kinds [lsort -unique [lmap e $ends {lindex $e 0}]]
  set kind [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "mixed"}]
  dict incr counts $kind
  if {$kind eq "register_d"} {
    dict set d_buffers [$inst getName] [lmap e $ends {lindex $e 1}]
  }
  foreach e $ends {
    if {[lindex $e 0] eq "register_d"} {
      dict set d_pins [lindex $e 1] 1
    }
  }
  puts $report "[$inst getName] $kind [join [lmap e $ends {lindex $e 1}] ,]"
}
if {$buffers == 0} {
  close $report
  error "hold_census: the layout holds no hold buffer"
}

foreach kind {sram register_d register_si register_se register_other clock_gate tile logic output_port mixed} {
  set n [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
  set line [format "hold_census buffers %-15s %6d" $kind $n]
  puts $line
  puts $report $line
}
set line [format "hold_census buffers %-15s %6d" total $buffers]
puts $line
puts $report $line

# Where the worst hold path into each padded D pin starts, in func mode
set_case_analysis 0 [get_ports $scan_enable]
set from_port 0
set from_register 0
foreach name [dict keys $d_pins] {
  set pin [get_pins $name]
  set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1]
  if {![llength $paths]} {
    close $report
    error "hold_census: no hold path into $name"
  }
  set start [get_property [lindex $paths 0] startpoint]
  # Top-level ports have no instance part in their names
  if {[string first / [get_full_name $start]] < 0} {
    incr from_port
    dict set d_pins $name port
  } else {
    incr from_register
    dict set d_pins $name register
  }
}
# A buffer in front of D pins counts for the ports if the worst hold path
# into any of its pins starts at a port
set port_buffers 0
dict for {name pins} $d_buffers {
  if {"port" in [lmap pin $pins {dict get $d_pins $pin}]} {
    incr port_buffers
  }
}
set line [format "hold_census d_pins %d padded, worst hold path from an input port %d, from a register %d" \
  [dict size $d_pins] $from_port $from_register]
puts $line
puts $report $line
set line [format "hold_census d_buffers %d in front of D pins, %d of them on a pin whose worst hold path starts at an input port" \
  [dict size $d_buffers] $port_buffers]
puts $line
puts $report $line
close $report
