name,figure,value
eco1,bench_fail_response_cycles,3
eco1,bench_fail_response_cycles_parity,3
eco1,bench_record_mbps,40.16
eco1,cell_area_um2,1.0964e+06
eco1,core_area_um2,4.60978e+06
eco1,die_area_um2,8.41e+06
eco1,excepted_endpoints,30493
eco1,exceptions,38
eco1,hold_slack_ns,0.042785
eco1,max_delays_ns,73
eco1,period_ns,8.474
eco1,power_mw,134.557
eco1,setup_slack_ns,0.490044
eco1,synth_cells,97963
eco1,timed_endpoints,37985
eco1,wire_length_um,5.65623e+06
lamphun,bench_fail_response_cycles,3
lamphun,bench_fail_response_cycles_parity,3
lamphun,bench_record_mbps,40.16
lamphun,cell_area_um2,1.12596e+06
lamphun,core_area_um2,4.60978e+06
lamphun,die_area_um2,8.41e+06
lamphun,excepted_endpoints,30600
lamphun,exceptions,38
lamphun,hold_slack_ns,0.049759
lamphun,max_delays_ns,89.42
lamphun,period_ns,8.474
lamphun,power_mw,134.883
lamphun,setup_slack_ns,-0.307395
lamphun,synth_cells,103862
lamphun,timed_endpoints,38046
lamphun,wire_length_um,5.96704e+06
