# Picture of the ECO's corner of the soft port registers, with cell names
source flow/scripts/load.tcl
source flow/vaasa_det/views.tcl
read_views typical
read_block_views typical
read_def $::env(DEF)

# Cells and their names only, without any wires
set block [ord::get_db_block]
set box [[$block findInst tau_floor_join] getBBox]
set reach [ord::microns_to_dbu 3.0]
save_image -resolution 0.005 -area [list \
  [ord::dbu_to_microns [expr {[$box xMin] - $reach}]] [ord::dbu_to_microns [expr {[$box yMin] - $reach}]] \
  [ord::dbu_to_microns [expr {[$box xMax] + $reach}]] [ord::dbu_to_microns [expr {[$box yMax] + $reach}]]] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $::env(PICTURE)
