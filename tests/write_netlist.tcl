# Verilog netlist of a DEF for the scan shift: DEF, NETLIST and BLOCK_LEFS from the environment

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# macro and tile abstracts, at the top only
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}

read_def $::env(DEF)
write_verilog $::env(NETLIST)
