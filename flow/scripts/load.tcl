# Settings and kit views for a stage script; DESIGN names the level

set design_name $::env(DESIGN)
source flow/$design_name/settings.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc read_views {corner} {
  global platform_dir vt_flavours
  set lib_dir $platform_dir/lib/NLDM
  set tag [dict get {slow SS fast FF typical TT} $corner]

  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }

  foreach vt $vt_flavours {
    set flavour ${vt}VT
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
  }
  source $platform_dir/liberty_suppressions.tcl
}

proc read_constraints {} {
  global sdc_file platform_dir
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

