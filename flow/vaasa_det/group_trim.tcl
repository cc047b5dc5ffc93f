# Group trim
# The tree builder leaves the groups up to 29 ps apart at SS, wider than the
# balance target allows around any one head size. The tree buffers that
# clock registers of one group alone are the last stage of that group's
# branch. Each group whose mean lies more than group_trim_threshold of its
# limit from the block's mean has all of them sized together to the size
# and flavour that bring it nearest, as long as the slow corner's slew at
# their registers stays within clock_trim_slew. The port groups keep their
# clock. Their input paths were padded for hold against it before routing,
# and with the observation registers trimmed toward the block's mean,
# sign-off's setup margin at their ports fell by 5.9 ps, which the port hold
# trim, a buffer at a time, did not give back.

# Tree buffers whose loads are all clock pins of one group's registers
proc group_buffers {} {
  global group_of
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set groups {}
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set name [string map {\\ ""} [[$iterm getInst] getName]]
      if {![dict exists $group_of $name]} {
        set groups {}
        break
      }
      dict set groups [dict get $group_of $name] 1
      lappend pins "$name/[[$iterm getMTerm] getName]"
    }
    if {[dict size $groups] != 1} continue
    dict lappend found [lindex [dict keys $groups] 0] [list $inst $pins]
  }
  return $found
}

# Each group's mean arrival less the block's, in ps, at one corner
proc group_gaps {corner} {
  global group_of
  set sums {}
  set counts {}
  set all_sum 0.0
  set all_count 0
  dict for {name time} [corner_arrivals $corner] {
    if {![dict exists $group_of $name]} continue
    set group [dict get $group_of $name]
    dict set sums $group [expr {([dict exists $sums $group] ? [dict get $sums $group] : 0.0) + $time}]
    dict incr counts $group
    set all_sum [expr {$all_sum + $time}]
    incr all_count
  }
  set block_mean [expr {$all_sum / $all_count}]
  set gaps {}
  dict for {group sum} $sums {
    dict set gaps $group [expr {$sum / [dict get $counts $group] - $block_mean}]
  }
  return $gaps
}

proc group_score {group} {
  global clock_balance_limit
  set worst 0.0
  foreach corner {slow fast} {
    set gap [dict get [group_gaps $corner] $group]
    set worst [expr {max($worst, abs($gap) / [dict get $clock_balance_limit $corner])}]
  }
  return $worst
}

proc worst_slew {pins} {
  set worst 0.0
  foreach name $pins {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    foreach edge {rise fall} {
      set worst [expr {max($worst, [get_property $pin slew_max_$edge])}]
    }
  }
  return $worst
}

proc trim_groups {report} {
  global clock_trim_sizes vt_flavours group_trim_threshold clock_trim_slew
  set trimmed {}
  dict for {group buffers} [group_buffers] {
    if {$group in {obs chan soft}} continue
    set score [group_score $group]
    if {$score <= $group_trim_threshold} continue
    set pins {}
    set originals {}
    foreach entry $buffers {
      lassign $entry inst loads
      lappend pins {*}$loads
      lappend originals [list $inst [[$inst getMaster] getName]]
      $inst setDoNotTouch 0
    }
    set best ""
    set best_score $score
    foreach size $clock_trim_sizes {
      foreach flavour $vt_flavours {
        foreach entry $buffers {
          replace_cell [[lindex $entry 0] getName] ${size}_ASAP7_75t_$flavour
        }
        set trial [group_score $group]
        if {$trial < $best_score && [worst_slew $pins] <= $clock_trim_slew} {
          set best ${size}_ASAP7_75t_$flavour
          set best_score $trial
        }
      }
    }
    foreach entry $originals {
      lassign $entry inst master
      replace_cell [$inst getName] [expr {$best eq "" ? $master : $best}]
      $inst setDoNotTouch 1
      if {$best ne "" && $best ne $master} {
        lappend trimmed $inst
      }
    }
    puts $report [format "group trim %s: %d buffers to %s, %.2f of its limit from the block's mean against %.2f" \
      $group [llength $buffers] [expr {$best eq "" ? "their own sizes" : $best}] $best_score $score]
  }
  return $trimmed
}
