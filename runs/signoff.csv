name,figure,value
omx,bench_in_blocks_per_cycle,1.9868
omx,bench_out_cycles_per_block,12
omx,cell_area_um2,4415.03
omx,core_area_um2,46882.3
omx,die_area_um2,48870.8
omx,excepted_endpoints,22
omx,exceptions,11
omx,hold_slack_ns,0.003137
omx,max_delays_ns,12.145
omx,period_ns,0.941
omx,power_mw,77.4436
omx,setup_slack_ns,0.045265
omx,synth_cells,25891
omx,timed_endpoints,24073
omx,wire_length_um,324783
omx_lane,bench_in_blocks_per_cycle,1.9868
omx_lane,bench_out_cycles_per_block,12
omx_lane,cell_area_um2,1575.85
omx_lane,core_area_um2,2519.42
omx_lane,die_area_um2,2741.51
omx_lane,excepted_endpoints,7760
omx_lane,exceptions,14
omx_lane,hold_slack_ns,0.008064
omx_lane,max_delays_ns,11.674
omx_lane,period_ns,0.941
omx_lane,power_mw,2.43193
omx_lane,setup_slack_ns,0.092189
omx_lane,synth_cells,6090
omx_lane,timed_endpoints,12327
omx_lane,wire_length_um,41443.8
