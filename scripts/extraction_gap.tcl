# Setup and hold slack of the same endpoints under two sets of parasitics:
# the flow's own extraction and sign-off's, one corner a session. Both are
# timed here, so the difference comes from the parasitics alone.
#   GAP_CORNER  slow or fast
#   GAP_SPEFS   two SPEF files, flow's first
#   GAP_REPORT  output table
source flow/scripts/load.tcl
source flow/vaasa_det/views.tcl
set corner $::env(GAP_CORNER)
read_views $corner
read_block_views $corner
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_constraints

# Worst endpoints under the flow's parasitics
set count 200
set slacks {}
foreach spef $::env(GAP_SPEFS) {
  if {![file exists $spef]} {
    error "extraction_gap: $spef is missing"
  }
  read_spef $spef
  foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1] {
      set pin [get_full_name [get_property $path endpoint]]
      dict lappend slacks [list $side $pin] [get_property $path slack]
    }
  }
}

set report [open $::env(GAP_REPORT) w]
puts $report "side endpoint flow signoff difference"
foreach side {max min} {
  set differences {}
  dict for {key values} $slacks {
    if {[lindex $key 0] ne $side || [llength $values] != 2} continue
    lassign $values flow signoff
    lappend differences [expr {$signoff - $flow}]
    puts $report [format "%s %s %.1f %.1f %+.1f" $side [lindex $key 1] $flow $signoff [expr {$signoff - $flow}]]
  }
  if {![llength $differences]} {
    error "extraction_gap: no endpoint was timed under both sets for $side"
  }
  set sorted [lsort -real $differences]
  puts [format "extraction_gap %s %s: %d endpoints, signoff minus flow from %+.1f to %+.1f ps, median %+.1f ps" \
    $corner $side [llength $sorted] [lindex $sorted 0] [lindex $sorted end] \
    [lindex $sorted [expr {[llength $sorted] / 2}]]]
}
close $report
