name,figure,value
lamphun,bench_fail_response_cycles,3
lamphun,bench_fail_response_cycles_parity,3
lamphun,bench_record_mbps,40.16
lamphun,cell_area_um2,1.0415e+06
lamphun,core_area_um2,4.60978e+06
lamphun,die_area_um2,8.41e+06
lamphun,excepted_endpoints,45642
lamphun,exceptions,41
lamphun,hold_slack_ns,-1.98081
lamphun,max_delays_ns,113
lamphun,period_ns,8.474
lamphun,power_mw,146.56
lamphun,setup_slack_ns,-6.28271
lamphun,synth_cells,98594
lamphun,timed_endpoints,52979
lamphun,wire_length_um,9.07947e+06
