name,figure,value
partition,bench_desc_per_cycle,4
partition,bench_latency_max,10
partition,bench_latency_min,10
partition,bench_ntf_frames_per_cycle,0.333
partition,cell_area_um2,5876.59
partition,core_area_um2,15251.8
partition,die_area_um2,15855.6
partition,excepted_endpoints,0
partition,exceptions,1
partition,hold_slack_ns,0.000176
partition,period_ns,0.943
partition,power_mw,51.6668
partition,setup_slack_ns,0.004742
partition,synth_cells,33237
partition,timed_endpoints,36744
partition,wire_length_um,280056
tile,bench_desc_per_cycle,4
tile,bench_latency_max,10
tile,bench_latency_min,10
tile,bench_ntf_frames_per_cycle,0.333
tile,cell_area_um2,3424.87
tile,core_area_um2,84652.6
tile,die_area_um2,85932.9
tile,excepted_endpoints,489
tile,exceptions,6
tile,hold_slack_ns,0.004062
tile,max_delays_ns,0.943
tile,period_ns,0.943
tile,power_mw,225.19
tile,setup_slack_ns,0.000414
tile,synth_cells,13504
tile,timed_endpoints,26451
tile,wire_length_um,279333
