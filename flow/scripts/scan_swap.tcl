# Scan swap: every DFFHQN becomes the SDFH of its size and flavour

source flow/scripts/load.tcl
read_views slow
read_db $build_dir/pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [$block findNet $scan_enable]
if {$enable_net eq "NULL"} {
  error "scan_swap: no net on port $scan_enable"
}

# SDFH has the flop's D, CLK and QN but two more pins, so odb will not swap
# the master in place: each flop is made again under its own name. SE joins
# the scan enable, and SI is left open until the chains are stitched after
# global placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size flavour]} continue
  set inst_name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $inst_name]} { set excluded 1 }
  }
  if {$excluded} {
    lappend kept $inst_name
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan twin for $name"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}

# Any other flop would leave a register out of the chains
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![regexp {^(SDFH|ICG)} [$master getName]] \
      && [$inst getName] ni $kept} {
    error "scan_swap: [$inst getName] ([$master getName]) has no scan twin"
  }
}
global_connect
puts "scan_swap: $swapped flops swapped, [llength $kept] kept out of the chains"

save_stage scan
