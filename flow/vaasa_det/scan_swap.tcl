# vaasa_det scan swap: the top's own DFFHQN become SDFH, outside the exclusions
source flow/scripts/load.tcl
read_views slow
read_db $build_dir/pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [$block findNet $scan_enable]
if {$enable_net eq "NULL"} {
  error "scan_swap: no net on port $scan_enable"
}

proc excluded {name} {
  global scan_exclude
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# SDFH has the flop's D, CLK and QN and two more pins, so each flop is made
# again under its own name. SE joins scan_en, and SI stays open until the
# chains are stitched after global placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size flavour]} continue
  set inst_name [$inst getName]
  if {[excluded $inst_name]} {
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

# Any other standard-cell flop would be left out of the chains. The tiles
# and SRAMs are macros and carry chains of their own or none.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[regexp {^(SDFH|ICG)} [$master getName]] || [$inst getName] in $kept} continue
  error "scan_swap: [$inst getName] ([$master getName]) has no scan twin"
}

# The exclusions must name exactly the scan pipelines and the synchronizer.
set pipe_flops [llength [lsearch -all -glob $kept u_scan_*_pipe.*]]
set sync_flops [llength [lsearch -all -glob $kept u_reset.u_sync.*]]
if {$pipe_flops != 128 || $sync_flops != 2 || [llength $kept] != 130} {
  error "scan_swap: kept $pipe_flops pipeline and $sync_flops synchronizer flops of [llength $kept]"
}
global_connect
puts "scan_swap: $swapped flops swapped, [llength $kept] kept out of the chains"

save_stage scan
