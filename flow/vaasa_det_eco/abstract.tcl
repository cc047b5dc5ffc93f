# vaasa_det ECO abstract LEF, written as release 1.3's is
source flow/scripts/load.tcl
read_db $::env(ECO_DIR)/final.odb
write_abstract_lef -bloat_occupied_layers $::env(ECO_DIR)/vaasa_det.lef
