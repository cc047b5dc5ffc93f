name,figure,value
det_tile,bench_group_cycles,4128
det_tile,cell_area_um2,5500.83
det_tile,core_area_um2,8734.94
det_tile,die_area_um2,9148.31
det_tile,excepted_endpoints,0
det_tile,exceptions,1
det_tile,hold_slack_ns,0.007613
det_tile,period_ns,0.709
det_tile,power_mw,14.1422
det_tile,setup_slack_ns,0.010048
det_tile,synth_cells,30865
det_tile,timed_endpoints,31470
det_tile,wire_length_um,162696
vaasa_det,bench_group_cycles,4128
vaasa_det,cell_area_um2,2711.91
vaasa_det,core_area_um2,121886
vaasa_det,die_area_um2,123527
vaasa_det,excepted_endpoints,4
vaasa_det,exceptions,3
vaasa_det,hold_slack_ns,0.003397
vaasa_det,max_delays_ns,0.354
vaasa_det,period_ns,0.709
vaasa_det,power_mw,274.124
vaasa_det,setup_slack_ns,0.006349
vaasa_det,synth_cells,8343
vaasa_det,timed_endpoints,25600
vaasa_det,wire_length_um,341889
vaasa_det_eco,bench_group_cycles,4128
vaasa_det_eco,cell_area_um2,2712.51
vaasa_det_eco,core_area_um2,121886
vaasa_det_eco,die_area_um2,123527
vaasa_det_eco,excepted_endpoints,4
vaasa_det_eco,exceptions,3
vaasa_det_eco,hold_slack_ns,0.003397
vaasa_det_eco,max_delays_ns,0.354
vaasa_det_eco,period_ns,0.709
vaasa_det_eco,power_mw,274.124
vaasa_det_eco,setup_slack_ns,0.006349
vaasa_det_eco,synth_cells,8355
vaasa_det_eco,timed_endpoints,25600
vaasa_det_eco,wire_length_um,341949
