name,figure,value
fsc_chip,bench_full_coverage_end_ns,468373
fsc_chip,bench_full_coverage_start_ns,389945
fsc_chip,bench_line_cycles,2239
fsc_chip,bench_release_latency_cycles,5
fsc_chip,cell_area_um2,974177
fsc_chip,core_area_um2,3.68854e+06
fsc_chip,die_area_um2,6.968e+06
fsc_chip,excepted_endpoints,19370
fsc_chip,exceptions,36
fsc_chip,hold_slack_ns,0.001098
fsc_chip,max_delays_ns,8
fsc_chip,period_ns,8.51
fsc_chip,power_mw,58.7317
fsc_chip,setup_slack_ns,0.035762
fsc_chip,synth_cells,37112
fsc_chip,timed_endpoints,82784
fsc_chip,wire_length_um,3.15679e+06
