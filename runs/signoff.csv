name,figure,value
fsc_chip,bench_full_coverage_end_ns,468373
fsc_chip,bench_full_coverage_start_ns,389945
fsc_chip,bench_line_cycles,2239
fsc_chip,bench_release_latency_cycles,5
fsc_chip,cell_area_um2,919854
fsc_chip,core_area_um2,3.68854e+06
fsc_chip,die_area_um2,6.968e+06
fsc_chip,excepted_endpoints,18790
fsc_chip,exceptions,38
fsc_chip,hold_slack_ns,0.049483
fsc_chip,max_delays_ns,8
fsc_chip,multicycles,3
fsc_chip,period_ns,8.51
fsc_chip,power_mw,65.0337
fsc_chip,setup_slack_ns,0.225053
fsc_chip,synth_cells,37379
fsc_chip,timed_endpoints,81646
fsc_chip,wire_length_um,3.2225e+06
