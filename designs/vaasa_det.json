{
  "top": "vaasa_det",
  "files": [
    "rtl/common/vaasa_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/h_sram.sv",
    "rtl/common/obs_sram.sv",
    "rtl/common/resid_sram.sv",
    "rtl/tile/tile_pkg.sv",
    "rtl/tile/tile_config.sv",
    "rtl/tile/tile_lane.sv",
    "rtl/tile/tile_accumulators.sv",
    "rtl/tile/tile_register_file.sv",
    "rtl/tile/tile_residual.sv",
    "rtl/tile/tile_slicer.sv",
    "rtl/tile/tile_denoiser.sv",
    "rtl/tile/tile_sequencer.sv",
    "rtl/tile/det_tile.sv",
    "rtl/top/vaasa_reset.sv",
    "rtl/top/vaasa_parser.sv",
    "rtl/top/vaasa_chan_in.sv",
    "rtl/top/vaasa_hfeed.sv",
    "rtl/top/vaasa_hbcast.sv",
    "rtl/top/vaasa_scheduler.sv",
    "rtl/top/vaasa_rfeed.sv",
    "rtl/top/vaasa_collect.sv",
    "rtl/top/vaasa_scan_pipe.sv",
    "rtl/top/vaasa_det.sv"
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
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=backpressure +case=workload +seed=1",
      "+test=gaps +case=workload +seed=1",
      "+test=collision +case=midreset",
      "+test=config +case=config",
      "+test=fullscale +case=fullscale",
      "+test=malformed +case=malformed",
      "+test=reset_mid +case=midreset +seed=1",
      "+test=reset_start +case=midreset +seed=1",
      "+test=reset_start +case=midreset +seed=2",
      "+test=reset_start +case=midreset +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vaasa_model.py",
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