name,figure,value
prc_chip,bench_edges_per_cycle,1
prc_chip,bench_latency_cycles,1053
prc_chip,bench_line_rate_hz,48780
prc_chip,bench_mbist_cycles,20585
prc_chip,bench_pixels_per_cycle,1
prc_chip,cell_area_um2,819630
prc_chip,core_area_um2,3.85615e+06
prc_chip,die_area_um2,7.21245e+06
prc_chip,excepted_endpoints,1672
prc_chip,exceptions,20
prc_chip,hold_slack_ns,0.005345
prc_chip,max_delays_ns,8
prc_chip,period_ns,8.333
prc_chip,power_mw,84.4027
prc_chip,setup_slack_ns,0.358469
prc_chip,synth_cells,35875
prc_chip,timed_endpoints,70742
prc_chip,wire_length_um,2.90241e+06
prc_chip_eco1,bench_edges_per_cycle,1
prc_chip_eco1,bench_latency_cycles,1053
prc_chip_eco1,bench_line_rate_hz,48780
prc_chip_eco1,bench_mbist_cycles,20585
prc_chip_eco1,bench_pixels_per_cycle,1
prc_chip_eco1,cell_area_um2,823545
prc_chip_eco1,core_area_um2,3.85615e+06
prc_chip_eco1,die_area_um2,7.21245e+06
prc_chip_eco1,excepted_endpoints,1660
prc_chip_eco1,exceptions,23
prc_chip_eco1,hold_slack_ns,0.019515
prc_chip_eco1,max_delays_ns,8
prc_chip_eco1,period_ns,8.333
prc_chip_eco1,power_mw,105.011
prc_chip_eco1,setup_slack_ns,0.351228
prc_chip_eco1,synth_cells,34843
prc_chip_eco1,timed_endpoints,62419
prc_chip_eco1,wire_length_um,2.79307e+06
