{
  "top": "det_tile",
  "files": [
    "rtl/common/vaasa_pkg.sv",
    "rtl/tile/tile_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/tile/tile_config.sv",
    "rtl/tile/tile_lane.sv",
    "rtl/tile/tile_accumulators.sv",
    "rtl/tile/tile_register_file.sv",
    "rtl/tile/tile_residual.sv",
    "rtl/tile/tile_slicer.sv",
    "rtl/tile/tile_denoiser.sv",
    "rtl/tile/tile_sequencer.sv",
    "rtl/tile/det_tile.sv"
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
    "sync": true
  },
  "bench": {
    "top": "vaasa_det_tb",
    "files": [
      "rtl/common/reset_sync.sv",
      "rtl/common/h_sram.sv",
      "rtl/common/obs_sram.sv",
      "rtl/common/resid_sram.sv",
      "rtl/top/vaasa_reset.sv",
      "rtl/top/vaasa_parser.sv",
      "rtl/top/vaasa_chan_in.sv",
      "rtl/top/vaasa_hfeed.sv",
      "rtl/top/vaasa_hbcast.sv",
      "rtl/top/vaasa_scheduler.sv",
      "rtl/top/vaasa_rfeed.sv",
      "rtl/top/vaasa_collect.sv",
      "rtl/top/vaasa_scan_pipe.sv",
      "rtl/top/vaasa_det.sv",
      "sim/models/fakeram7_256x32.sv",
      "sim/models/fakeram_256x64.sv",
      "sim/models/fakeregfile_128x64.sv",
      "tb/vaasa_det_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile_0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/det_tile/settings.tcl",
    "sdc": [
      "constraints/det_tile.sdc"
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