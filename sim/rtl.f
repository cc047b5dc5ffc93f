rtl/common/vaasa_pkg.sv
rtl/common/clock_gate.sv
rtl/common/reset_sync.sv
rtl/common/h_sram.sv
rtl/common/obs_sram.sv
rtl/common/resid_sram.sv
rtl/tile/tile_pkg.sv
rtl/tile/tile_config.sv
rtl/tile/tile_lane.sv
rtl/tile/tile_accumulators.sv
rtl/tile/tile_register_file.sv
rtl/tile/tile_residual.sv
rtl/tile/tile_slicer.sv
rtl/tile/tile_denoiser.sv
rtl/tile/tile_sequencer.sv
rtl/tile/det_tile.sv
rtl/top/vaasa_reset.sv
rtl/top/vaasa_parser.sv
rtl/top/vaasa_chan_in.sv
rtl/top/vaasa_hfeed.sv
rtl/top/vaasa_hbcast.sv
rtl/top/vaasa_scheduler.sv
rtl/top/vaasa_rfeed.sv
rtl/top/vaasa_collect.sv
rtl/top/vaasa_scan_pipe.sv
rtl/top/vaasa_det.sv
