# vaasa_det static IR drop at the typical corner, fed at the bumps
source flow/scripts/load.tcl
source flow/vaasa_det/views.tcl

set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "place"}]
read_views typical
read_block_views typical
read_db $build_dir/$stage.odb
set ::env(SIGNOFF_MODE) func
read_constraints

# The kit gives M8 and M9 no resistance, so the analysis would stop. These are
# the values that sign-off takes for both layers.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

set block [ord::get_db_block]
set report_file $build_dir/ir_$stage.rpt
set report [open $report_file w]

# Limits from the specification's file
proc limits_value {section key} {
  global limits_file
  set in_section 0
  set stream [open $limits_file]
  while {[gets $stream line] >= 0} {
    set line [string trim [lindex [split $line #] 0]]
    if {[regexp {^\[(.*)\]$} $line -> name]} {
      set in_section [expr {$name eq $section}]
    } elseif {$in_section && [regexp {^(\S+)\s*=\s*(\S+)$} $line -> name value] && $name eq $key} {
      close $stream
      return $value
    }
  }
  close $stream
  error "$limits_file has no $key under \[$section\]"
}
set limit_pct [limits_value limits ir_drop_pct]

# Tile power
# The tile's own sign-off run gives its workload power. Until that exists,
# the tile's planning estimate stands in, and the report says which was used.
set tile_power_mw ""
if {[file exists $tile_power_report]} {
  set stream [open $tile_power_report]
  set text [read $stream]
  close $stream
  if {[regexp {"power_mw"\s*:\s*([0-9.eE+-]+)} $text -> figure]} {
    set tile_power_mw $figure
    set tile_power_source "measured in $tile_power_report"
  }
}
if {$tile_power_mw eq ""} {
  set tile_settings [interp create -safe]
  $tile_settings eval [list set ::env(FLOW_HOME) $::env(FLOW_HOME)]
  set stream [open flow/$tile_master/settings.tcl]
  $tile_settings eval [read $stream]
  close $stream
  if {[$tile_settings eval {info exists tile_power_mw}]} {
    set tile_power_mw [$tile_settings eval {set tile_power_mw}]
    set tile_power_source "estimate from flow/$tile_master/settings.tcl"
  }
  interp delete $tile_settings
}

# Instance powers
set tile_count 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $tile_master} {
    if {$tile_power_mw eq ""} {
      error "tile [$inst getName] has no power figure"
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$tile_power_mw * 1e-3}]
    puts $report [format "%-24s %-20s %6.2f mW (%s)" [$inst getName] $master $tile_power_mw $tile_power_source]
    incr tile_count
  } elseif {[[$inst getMaster] isBlock]} {
    set power_mw [limits_value power.macro_mw $master]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power_mw * 1e-3}]
    puts $report [format "%-24s %-20s %6.2f mW" [$inst getName] $master $power_mw]
    incr macro_count
  }
}
if {$tile_count != 8 || $macro_count != 18} {
  error "expected 8 tiles and 18 SRAMs with power, found $tile_count and $macro_count"
}

# Bumps
# Each rail's bumps sit on a bump_pitch grid, the two rails offset by half a
# pitch. Every bump is fed at points along each of its rail's M9 straps that
# lie under the pad, because a single point per bump overstates the drop on
# the thin M9.
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set half_pad [expr {$bump_pad / 2.0}]
set sources_toml [open $build_dir/power_sources.toml w]

foreach net {VDD VSS} first [list [expr {$bump_pitch / 4.0}] [expr {3.0 * $bump_pitch / 4.0}]] {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2}]
    }
  }
  set straps [lsort -integer -unique $straps]

  set points {}
  for {set x $first} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $first} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
      foreach strap $straps {
        set strap_x [ord::dbu_to_microns $strap]
        if {abs($strap_x - $x) > $half_pad} continue
        foreach step {-6 -2 2 6} {
          set point_y [expr {$y + $step}]
          if {$point_y > 0 && $point_y < $die_height} {
            lappend points [list $strap_x $point_y]
          }
        }
      }
    }
  }
  if {![llength $points]} {
    error "no source points for $net"
  }

  set volts [expr {$net eq "VDD" ? $supply_volts : 0.0}]
  set vsrc_file $build_dir/$net.vsrc
  set stream [open $vsrc_file w]
  foreach point $points {
    puts $stream [format "%.3f, %.3f, %.3f, %.3f" {*}$point $strap_width(M9) $volts]
  }
  close $stream
  puts $sources_toml "sources.$net = \[[join [lmap point $points {format {["M9", %.3f, %.3f]} {*}$point}] {, }]\]"

  set_pdnsim_net_voltage -net $net -voltage $volts
  set voltage_file $build_dir/${net}_voltage_$stage.csv
  analyze_power_grid -net $net -vsrc $vsrc_file -voltage_file $voltage_file

  # worst drop over every instance pin on the net
  set stream [open $voltage_file]
  gets $stream
  set worst 0.0
  set pins 0
  while {[gets $stream line] >= 0} {
    set volt [lindex [split $line ,] end]
    if {![string is double -strict $volt]} continue
    set worst [expr {max($worst, abs($volt - $volts))}]
    incr pins
  }
  close $stream
  if {$pins == 0} {
    error "the analysis of $net wrote no pin voltages"
  }
  set drop_pct [expr {100.0 * $worst / $supply_volts}]
  set line [format "IR %s: worst drop %.2f mV, %.3f%% of %.2f V, limit %.2f%%, %d source points" \
    $net [expr {1e3 * $worst}] $drop_pct $supply_volts $limit_pct [llength $points]]
  puts $line
  puts $report $line
  set result($net) [expr {$drop_pct <= $limit_pct}]
}
close $sources_toml
close $report

foreach net {VDD VSS} {
  if {!$result($net)} {
    error "IR drop on $net is over the limit, see $report_file"
  }
}
