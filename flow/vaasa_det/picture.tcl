# Picture of the top level, from its placed or routed DEF
source flow/scripts/load.tcl
source flow/vaasa_det/views.tcl
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "runs/vaasa_det_placed.png"}]

read_views typical
read_block_views typical
read_def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build_dir/place.def"}]

# The supply mesh would hide the floorplan, so cells, macros and pins are
# drawn without it.
save_image -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.25}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $picture
