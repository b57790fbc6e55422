name,figure,value
fsc_chip,bench_full_coverage_end_ns,468373
fsc_chip,bench_full_coverage_start_ns,389945
fsc_chip,bench_line_cycles,2239
fsc_chip,cell_area_um2,933953
fsc_chip,core_area_um2,3.83201e+06
fsc_chip,die_area_um2,7.1808e+06
fsc_chip,excepted_endpoints,18800
fsc_chip,exceptions,32
fsc_chip,hold_slack_ns,-0.139071
fsc_chip,max_delays_ns,8
fsc_chip,period_ns,8.51
fsc_chip,power_mw,53.0732
fsc_chip,setup_slack_ns,-2.97469
fsc_chip,synth_cells,32481
fsc_chip,timed_endpoints,80933
fsc_chip,wire_length_um,3.1736e+06
