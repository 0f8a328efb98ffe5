name,figure,value
fitter,bench_cycles,173770
fitter,bench_lanes,2
fitter,bench_latency_cycles,18500
fitter,bench_pixel_cycles,3910.08
fitter,cell_area_um2,779880
fitter,core_area_um2,4.42118e+06
fitter,die_area_um2,4.61849e+06
fitter,excepted_endpoints,0
fitter,exceptions,4
fitter,hold_slack_ns,0.10015
fitter,lane_cycles_per_pixel,7820.16
fitter,period_ns,6.451
fitter,power_mw,148.116
fitter,setup_slack_ns,0.222181
fitter,synth_cells,30645
fitter,timed_endpoints,31054
fitter,wire_length_um,2.51394e+06
fitter_lane,bench_cycles,173770
fitter_lane,bench_lanes,2
fitter_lane,bench_latency_cycles,18500
fitter_lane,bench_pixel_cycles,3910.08
fitter_lane,cell_area_um2,684201
fitter_lane,core_area_um2,1.49891e+06
fitter_lane,die_area_um2,1.52032e+06
fitter_lane,excepted_endpoints,12
fitter_lane,exceptions,6
fitter_lane,hold_slack_ns,0.098336
fitter_lane,max_delays_ns,2
fitter_lane,period_ns,6.451
fitter_lane,power_mw,53.9779
fitter_lane,setup_slack_ns,0.026957
fitter_lane,synth_cells,44944
fitter_lane,timed_endpoints,14166
fitter_lane,wire_length_um,2.57104e+06
