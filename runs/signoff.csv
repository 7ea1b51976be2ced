name,figure,value
psb,bench_latency_cycles,13
psb,bench_tile_cycles,150.9
psb,cell_area_um2,8627.35
psb,core_area_um2,23542.6
psb,die_area_um2,24914.3
psb,excepted_endpoints,0
psb,exceptions,2
psb,hold_slack_ns,0.010515
psb,period_ns,0.943
psb,power_mw,67.9421
psb,setup_slack_ns,0.015309
psb,synth_cells,47040
psb,timed_endpoints,46632
psb,wire_length_um,633907
