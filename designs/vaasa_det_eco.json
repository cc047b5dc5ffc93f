{
  "top": "vaasa_det",
  "files": [
    "build/vaasa_det_eco/src/rtl/common/vaasa_pkg.sv",
    "build/vaasa_det_eco/src/rtl/common/clock_gate.sv",
    "build/vaasa_det_eco/src/rtl/common/reset_sync.sv",
    "build/vaasa_det_eco/src/rtl/common/h_sram.sv",
    "build/vaasa_det_eco/src/rtl/common/obs_sram.sv",
    "build/vaasa_det_eco/src/rtl/common/resid_sram.sv",
    "build/vaasa_det_eco/src/rtl/tile/tile_pkg.sv",
    "build/vaasa_det_eco/src/rtl/tile/tile_config.sv",
    "build/vaasa_det_eco/src/rtl/tile/tile_lane.sv",
    "build/vaasa_det_eco/src/rtl/tile/tile_accumulators.sv",
    "build/vaasa_det_eco/src/rtl/tile/tile_register_file.sv",
    "build/vaasa_det_eco/src/rtl/tile/tile_residual.sv",
    "build/vaasa_det_eco/src/rtl/tile/tile_slicer.sv",
    "build/vaasa_det_eco/src/rtl/tile/tile_denoiser.sv",
    "build/vaasa_det_eco/src/rtl/tile/tile_sequencer.sv",
    "build/vaasa_det_eco/src/rtl/tile/det_tile.sv",
    "build/vaasa_det_eco/src/rtl/top/vaasa_reset.sv",
    "build/vaasa_det_eco/src/rtl/top/vaasa_parser.sv",
    "build/vaasa_det_eco/src/rtl/top/vaasa_chan_in.sv",
    "build/vaasa_det_eco/src/rtl/top/vaasa_hfeed.sv",
    "build/vaasa_det_eco/src/rtl/top/vaasa_hbcast.sv",
    "build/vaasa_det_eco/src/rtl/top/vaasa_scheduler.sv",
    "build/vaasa_det_eco/src/rtl/top/vaasa_rfeed.sv",
    "build/vaasa_det_eco/src/rtl/top/vaasa_collect.sv",
    "build/vaasa_det_eco/src/rtl/top/vaasa_scan_pipe.sv",
    "build/vaasa_det_eco/src/rtl/top/vaasa_det.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vaasa_det_tb",
    "files": [
      "tb/vaasa_det_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/vaasa_det_eco/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload +case_dir=build/vaasa_det_eco/cases",
      "+test=backpressure +case=workload +seed=1 +case_dir=build/vaasa_det_eco/cases",
      "+test=gaps +case=workload +seed=1 +case_dir=build/vaasa_det_eco/cases",
      "+test=collision +case=midreset +case_dir=build/vaasa_det_eco/cases",
      "+test=config +case=config +case_dir=build/vaasa_det_eco/cases",
      "+test=fullscale +case=fullscale +case_dir=build/vaasa_det_eco/cases",
      "+test=malformed +case=malformed +case_dir=build/vaasa_det_eco/cases",
      "+test=reset_mid +case=midreset +seed=1 +case_dir=build/vaasa_det_eco/cases",
      "+test=reset_start +case=midreset +seed=1 +case_dir=build/vaasa_det_eco/cases",
      "+test=reset_start +case=midreset +seed=2 +case_dir=build/vaasa_det_eco/cases",
      "+test=reset_start +case=midreset +seed=3 +case_dir=build/vaasa_det_eco/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/vaasa_det_eco/src/model/vaasa_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "det_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vaasa_det/settings.tcl",
    "sdc": [
      "constraints/vaasa_det.sdc"
    ]
  },
  "goal": {
    "figure": "bench_group_cycles",
    "claimed": 4128
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
