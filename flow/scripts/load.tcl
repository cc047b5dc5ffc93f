# Settings and kit views for a stage script; DESIGN names the level

set design_name $::env(DESIGN)
source flow/$design_name/settings.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# The router's hooks: procedures for the steps where the layout scripts need
# more than OpenROAD's common commands (tools/README.rst)
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# One corner, or several for repair; each corner is named slow, fast or typical
proc read_views {corners} {
  global platform_dir vt_flavours
  set lib_dir $platform_dir/lib/NLDM
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }

  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }

  foreach corner $corners {
    set tag [dict get {slow SS fast FF typical TT} $corner]
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt $vt_flavours {
      set flavour ${vt}VT
      read_liberty {*}$scope $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
      read_liberty {*}$scope $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
      read_liberty {*}$scope $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
      read_liberty {*}$scope $lib_dir/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
      read_liberty {*}$scope $lib_dir/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
    }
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


# Timing summary of a stage, in the flow's mode and in func with scan_en low
proc report_stage_timing {stage} {
  global build_dir scan_enable
  set report [open $build_dir/${stage}_timing.rpt w]
  puts $report [format "flow setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
  set_case_analysis 0 [get_ports $scan_enable]
  puts $report [format "func setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
  unset_case_analysis [get_ports $scan_enable]
  close $report
  report_checks -path_delay max -fields {slew cap} -digits 1 > $build_dir/${stage}_setup.rpt
  report_checks -path_delay min -fields {slew cap} -digits 1 > $build_dir/${stage}_hold.rpt
}

# Worst slew at any pin of the clock network: buffers, gates and clock pins
proc report_clock_slew {file} {
  set worst 0.0
  set worst_pin ""
  set pins 0
  foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_clock] || [get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    incr pins
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set report [open $file w]
  puts $report [format "clock slew worst %.1f ps at %s, %d clock pins" $worst $worst_pin $pins]
  close $report
}
