name,figure,value
psb,bench_latency_cycles,13
psb,bench_tile_cycles,148.4
psb,cell_area_um2,9191.51
psb,core_area_um2,23542.6
psb,die_area_um2,24914.3
psb,excepted_endpoints,0
psb,exceptions,2
psb,hold_slack_ns,0.010081
psb,period_ns,0.869
psb,power_mw,74.1384
psb,setup_slack_ns,0.00979
psb,synth_cells,49534
psb,timed_endpoints,48170
psb,wire_length_um,778478
psb_compact,bench_latency_cycles,13
psb_compact,bench_tile_cycles,150.9
psb_compact,cell_area_um2,8544.84
psb_compact,core_area_um2,20787
psb_compact,die_area_um2,22077
psb_compact,excepted_endpoints,0
psb_compact,exceptions,2
psb_compact,hold_slack_ns,0.003053
psb_compact,period_ns,0.869
psb_compact,power_mw,72.1608
psb_compact,setup_slack_ns,0.012212
psb_compact,synth_cells,47373
psb_compact,timed_endpoints,46632
psb_compact,wire_length_um,639772
psb_ram128,bench_latency_cycles,13
psb_ram128,bench_tile_cycles,148.4
psb_ram128,cell_area_um2,9183.64
psb_ram128,core_area_um2,23542.6
psb_ram128,die_area_um2,24914.3
psb_ram128,excepted_endpoints,0
psb_ram128,exceptions,2
psb_ram128,hold_slack_ns,0.009681
psb_ram128,period_ns,0.869
psb_ram128,power_mw,62.0574
psb_ram128,setup_slack_ns,0.007365
psb_ram128,synth_cells,50197
psb_ram128,timed_endpoints,47734
psb_ram128,wire_length_um,760333
