# vaasa_det abstract LEF for chip integration
source flow/scripts/load.tcl
read_db $build_dir/final.odb
write_abstract_lef -bloat_occupied_layers $build_dir/vaasa_det.lef
