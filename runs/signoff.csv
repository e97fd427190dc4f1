name,figure,value
retimer,bench_blocks,4000
retimer,bench_cycles,37686
retimer,bench_lanes,4
retimer,bench_steady_end_ns,41017.2
retimer,bench_steady_start_ns,5479.3
retimer,block_interval_ratio,1.04683
retimer,cell_area_um2,9209.3
retimer,core_area_um2,49459.1
retimer,die_area_um2,49684.9
retimer,excepted_endpoints,2710
retimer,exceptions,17
retimer,hold_slack_ns,0.010106
retimer,max_delays_ns,10.943
retimer,multicycles,23
retimer,period_ns,0.943
retimer,power_mw,58.1221
retimer,setup_slack_ns,0.041837
retimer,synth_cells,51623
retimer,timed_endpoints,76702
retimer,wire_length_um,645010
