name,figure,value
retimer,bench_blocks,4000
retimer,bench_cycles,37686
retimer,bench_lanes,4
retimer,bench_steady_end_ns,41017.2
retimer,bench_steady_start_ns,5479.3
retimer,block_interval_ratio,1.04683
retimer,cell_area_um2,9215.77
retimer,core_area_um2,49459.1
retimer,die_area_um2,49684.9
retimer,excepted_endpoints,2712
retimer,exceptions,17
retimer,hold_slack_ns,0.009941
retimer,max_delays_ns,10.943
retimer,multicycles,23
retimer,period_ns,0.943
retimer,power_mw,57.8644
retimer,setup_slack_ns,0.036532
retimer,synth_cells,52682
retimer,timed_endpoints,76700
retimer,wire_length_um,644449
retimer-1.2,bench_blocks,4000
retimer-1.2,bench_cycles,37686
retimer-1.2,bench_lanes,4
retimer-1.2,bench_steady_end_ns,41017.2
retimer-1.2,bench_steady_start_ns,5479.3
retimer-1.2,block_interval_ratio,1.04683
retimer-1.2,cell_area_um2,9209.3
retimer-1.2,core_area_um2,49459.1
retimer-1.2,die_area_um2,49684.9
retimer-1.2,excepted_endpoints,2710
retimer-1.2,exceptions,17
retimer-1.2,hold_slack_ns,0.010106
retimer-1.2,max_delays_ns,10.943
retimer-1.2,multicycles,23
retimer-1.2,period_ns,0.943
retimer-1.2,power_mw,58.1221
retimer-1.2,setup_slack_ns,0.041837
retimer-1.2,synth_cells,51623
retimer-1.2,timed_endpoints,76702
retimer-1.2,wire_length_um,645010
retimer-1.3,bench_blocks,4000
retimer-1.3,bench_cycles,37686
retimer-1.3,bench_lanes,4
retimer-1.3,bench_steady_end_ns,41017.2
retimer-1.3,bench_steady_start_ns,5479.3
retimer-1.3,block_interval_ratio,1.04683
retimer-1.3,cell_area_um2,9209.3
retimer-1.3,core_area_um2,49459.1
retimer-1.3,die_area_um2,49684.9
retimer-1.3,excepted_endpoints,2710
retimer-1.3,exceptions,17
retimer-1.3,hold_slack_ns,0.010106
retimer-1.3,max_delays_ns,10.943
retimer-1.3,multicycles,23
retimer-1.3,period_ns,0.943
retimer-1.3,power_mw,58.1222
retimer-1.3,setup_slack_ns,0.041837
retimer-1.3,synth_cells,51441
retimer-1.3,timed_endpoints,76702
retimer-1.3,wire_length_um,645066
