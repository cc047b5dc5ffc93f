# SRAM and tile views of the top level

proc read_block_views {corner} {
  global platform_dir macro_masters tile_master tile_views
  set lib_dir $platform_dir/lib/NLDM

  # The SRAMs have a typical view only, which the constraints derate.
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
    read_liberty $lib_dir/$master.lib
  }

  if {![file exists $tile_views/$tile_master.lef]} {
    error "the tile abstract $tile_views/$tile_master.lef is missing"
  }
  read_lef $tile_views/$tile_master.lef
  set tile_lib $tile_views/${tile_master}_$corner.lib
  if {[file exists $tile_lib]} {
    read_liberty $tile_lib
  } else {
    puts "WARNING: $tile_lib is missing, so paths at the tiles' pins are not timed"
  }
}

# Slow and fast corners in one session, for repair after the clock tree
proc read_corner_views {} {
  global platform_dir vt_flavours macro_masters tile_master tile_views
  set lib_dir $platform_dir/lib/NLDM
  define_corners slow fast

  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  if {![file exists $tile_views/$tile_master.lef]} {
    error "the tile abstract $tile_views/$tile_master.lef is missing"
  }
  read_lef $tile_views/$tile_master.lef

  foreach corner {slow fast} tag {SS FF} {
    foreach vt $vt_flavours {
      set flavour ${vt}VT
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $lib_dir/$master.lib
    }
    set tile_lib $tile_views/${tile_master}_$corner.lib
    if {![file exists $tile_lib]} {
      error "the tile view $tile_lib is missing"
    }
    read_liberty -corner $corner $tile_lib
  }
  source $platform_dir/liberty_suppressions.tcl
}

# Worst setup and hold slack of every corner, one line each
proc corner_slacks {} {
  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "%s: setup worst %.1f ps, total %.1f ps, hold worst %.1f ps, total %.1f ps" \
      $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  join $lines \n
}

# Hold repair in both modes. Functional mode holds scan_en low. Shift mode
# leaves it free at the shift period, where the paths from scan_en to the
# scan flops' SE pins are timed. Its setup slack is ample everywhere, so that
# pass mends only the ends that miss hold, with no margin, to keep it off
# the functional paths that are short of setup. The functional constraints
# are read again at the end. Once the tree's repair has padded every end to
# the margin, later stages mend only the ends that fall short of it, because
# the new wire estimates move thousands of ends by a picosecond or two, and
# padding all of them again took 3,884 buffers on global routes.
proc repair_hold_in_modes {{missed_only 0}} {
  global scan_enable hold_margin hold_buffer_percent
  pnr_repair_hold $hold_margin $hold_buffer_percent $missed_only
  unset_case_analysis [get_ports $scan_enable]
  set ::env(SIGNOFF_MODE) shift
  read_constraints
  pnr_repair_hold 0 $hold_buffer_percent 1
  set ::env(SIGNOFF_MODE) func
  read_constraints
}
