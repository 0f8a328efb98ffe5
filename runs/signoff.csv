name,figure,value
fitter,bench_cycles,173770
fitter,bench_lanes,2
fitter,bench_latency_cycles,18500
fitter,bench_pixel_cycles,4200
fitter,cell_area_um2,769443
fitter,core_area_um2,4.42118e+06
fitter,die_area_um2,4.61849e+06
fitter,excepted_endpoints,0
fitter,exceptions,4
fitter,hold_slack_ns,0.089277
fitter,lane_cycles_per_pixel,8400
fitter,period_ns,6.451
fitter,power_mw,146.99
fitter,setup_slack_ns,0.212289
fitter,synth_cells,30755
fitter,timed_endpoints,31058
fitter,wire_length_um,2.46563e+06
fitter3,bench_cycles,122534
fitter3,bench_lanes,3
fitter3,bench_latency_cycles,18500
fitter3,bench_pixel_cycles,2800
fitter3,cell_area_um2,1.18037e+06
fitter3,core_area_um2,6.70341e+06
fitter3,die_area_um2,6.94579e+06
fitter3,excepted_endpoints,0
fitter3,exceptions,4
fitter3,hold_slack_ns,0.081774
fitter3,lane_cycles_per_pixel,8400
fitter3,period_ns,6.451
fitter3,power_mw,215.561
fitter3,setup_slack_ns,0.106869
fitter3,synth_cells,47844
fitter3,timed_endpoints,45574
fitter3,wire_length_um,4.21784e+06
fitter3_lane,bench_cycles,122534
fitter3_lane,bench_lanes,3
fitter3_lane,bench_latency_cycles,18500
fitter3_lane,bench_pixel_cycles,2800
fitter3_lane,cell_area_um2,682935
fitter3_lane,core_area_um2,1.49878e+06
fitter3_lane,die_area_um2,1.52287e+06
fitter3_lane,excepted_endpoints,12
fitter3_lane,exceptions,6
fitter3_lane,hold_slack_ns,0.085851
fitter3_lane,max_delays_ns,2
fitter3_lane,period_ns,6.451
fitter3_lane,power_mw,54.486
fitter3_lane,setup_slack_ns,0.018299
fitter3_lane,synth_cells,44944
fitter3_lane,timed_endpoints,14174
fitter3_lane,wire_length_um,2.69567e+06
fitter_lane,bench_cycles,173770
fitter_lane,bench_lanes,2
fitter_lane,bench_latency_cycles,18500
fitter_lane,bench_pixel_cycles,4200
fitter_lane,cell_area_um2,684201
fitter_lane,core_area_um2,1.49891e+06
fitter_lane,die_area_um2,1.52032e+06
fitter_lane,excepted_endpoints,12
fitter_lane,exceptions,6
fitter_lane,hold_slack_ns,0.098336
fitter_lane,max_delays_ns,2
fitter_lane,period_ns,6.451
fitter_lane,power_mw,53.9785
fitter_lane,setup_slack_ns,0.026957
fitter_lane,synth_cells,44944
fitter_lane,timed_endpoints,14166
fitter_lane,wire_length_um,2.57104e+06
fitter_lane_respin,bench_cycles,173770
fitter_lane_respin,bench_lanes,2
fitter_lane_respin,bench_latency_cycles,18500
fitter_lane_respin,bench_pixel_cycles,4200
fitter_lane_respin,cell_area_um2,684201
fitter_lane_respin,core_area_um2,1.49891e+06
fitter_lane_respin,die_area_um2,1.52032e+06
fitter_lane_respin,excepted_endpoints,12
fitter_lane_respin,exceptions,6
fitter_lane_respin,hold_slack_ns,0.098316
fitter_lane_respin,max_delays_ns,2
fitter_lane_respin,period_ns,6.451
fitter_lane_respin,power_mw,54.0189
fitter_lane_respin,setup_slack_ns,0.027614
fitter_lane_respin,synth_cells,45114
fitter_lane_respin,timed_endpoints,14166
fitter_lane_respin,wire_length_um,2.57123e+06
fitter_respin,bench_cycles,173770
fitter_respin,bench_lanes,2
fitter_respin,bench_latency_cycles,18500
fitter_respin,bench_pixel_cycles,4200
fitter_respin,cell_area_um2,769443
fitter_respin,core_area_um2,4.42118e+06
fitter_respin,die_area_um2,4.61849e+06
fitter_respin,excepted_endpoints,0
fitter_respin,exceptions,4
fitter_respin,hold_slack_ns,0.089277
fitter_respin,lane_cycles_per_pixel,8400
fitter_respin,period_ns,6.451
fitter_respin,power_mw,147.068
fitter_respin,setup_slack_ns,0.212289
fitter_respin,synth_cells,30753
fitter_respin,timed_endpoints,31060
fitter_respin,wire_length_um,2.46625e+06
