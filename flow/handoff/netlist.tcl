# Routed top netlist for integration
source flow/scripts/load.tcl
read_db $::env(HANDOFF_TOP)/final.odb

# Well taps, fillers and decaps carry no logic and have no timing view, so
# the netlist leaves them out. The flow's own final.v keeps the taps.
set physical {}
foreach instance [[ord::get_db_block] getInsts] {
  set master [$instance getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]
puts "leaving out $physical"
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
