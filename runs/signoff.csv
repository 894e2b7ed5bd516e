name,figure,value
omx,bench_in_blocks_per_cycle,1.9868
omx,bench_out_cycles_per_block,12
omx,cell_area_um2,4309.61
omx,core_area_um2,46882.3
omx,die_area_um2,48870.8
omx,excepted_endpoints,28
omx,exceptions,16
omx,hold_slack_ns,0.01394
omx,max_delays_ns,12.145
omx,period_ns,0.941
omx,power_mw,43.5208
omx,setup_slack_ns,0.046533
omx,synth_cells,23930
omx,timed_endpoints,37869
omx,wire_length_um,357714
omx_eco,bench_in_blocks_per_cycle,1.9868
omx_eco,bench_out_cycles_per_block,12
omx_eco,cell_area_um2,4291.7
omx_eco,core_area_um2,46882.3
omx_eco,die_area_um2,48870.8
omx_eco,excepted_endpoints,30
omx_eco,exceptions,16
omx_eco,hold_slack_ns,0.015169
omx_eco,max_delays_ns,12.145
omx_eco,period_ns,0.941
omx_eco,power_mw,42.8637
omx_eco,setup_slack_ns,0.033701
omx_eco,synth_cells,23737
omx_eco,timed_endpoints,37590
omx_eco,wire_length_um,347779
omx_lane,bench_in_blocks_per_cycle,1.9868
omx_lane,bench_out_cycles_per_block,12
omx_lane,cell_area_um2,1648.25
omx_lane,core_area_um2,2519.42
omx_lane,die_area_um2,2741.51
omx_lane,excepted_endpoints,8022
omx_lane,exceptions,18
omx_lane,hold_slack_ns,0.00968
omx_lane,max_delays_ns,11.674
omx_lane,period_ns,0.941
omx_lane,power_mw,2.44433
omx_lane,setup_slack_ns,0.086856
omx_lane,synth_cells,6047
omx_lane,timed_endpoints,18487
omx_lane,wire_length_um,41001.9
