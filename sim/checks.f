tb/checks/tile_accumulators_checks.sv
tb/checks/tile_denoiser_checks.sv
tb/checks/tile_lane_checks.sv
tb/checks/tile_register_file_checks.sv
tb/checks/tile_residual_checks.sv
tb/checks/tile_sequencer_checks.sv
tb/checks/vaasa_hbcast_checks.sv
tb/checks/vaasa_rfeed_checks.sv
