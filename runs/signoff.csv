name,figure,value
rxbb-base,bench_correlation_cycles,1007
rxbb-base,bench_idle_end_ns,37710
rxbb-base,bench_idle_start_ns,13670
rxbb-base,cell_area_um2,2.04053e+06
rxbb-base,core_area_um2,6.25535e+06
rxbb-base,die_area_um2,6.4127e+06
rxbb-base,excepted_endpoints,524
rxbb-base,exceptions,10
rxbb-base,hold_slack_ns,0.09869
rxbb-base,max_delays_ns,99.4471
rxbb-base,period_ns,6.0096
rxbb-base,power_mw,117.543
rxbb-base,setup_slack_ns,0.513606
rxbb-base,synth_cells,83854
rxbb-base,timed_endpoints,88665
rxbb-base,wire_length_um,8.1808e+06
rxbb-eco-base,bench_correlation_cycles,1007
rxbb-eco-base,bench_idle_end_ns,37710
rxbb-eco-base,bench_idle_start_ns,13670
rxbb-eco-base,cell_area_um2,1.89997e+06
rxbb-eco-base,core_area_um2,6.25535e+06
rxbb-eco-base,die_area_um2,6.4127e+06
rxbb-eco-base,excepted_endpoints,513
rxbb-eco-base,exceptions,10
rxbb-eco-base,hold_slack_ns,0.103197
rxbb-eco-base,max_delays_ns,99.4471
rxbb-eco-base,period_ns,6.0096
rxbb-eco-base,power_mw,116.911
rxbb-eco-base,setup_slack_ns,0.305674
rxbb-eco-base,synth_cells,81509
rxbb-eco-base,timed_endpoints,82427
rxbb-eco-base,wire_length_um,7.75879e+06
rxbb-eco-narrow,bench_correlation_cycles,1007
rxbb-eco-narrow,bench_idle_end_ns,37710
rxbb-eco-narrow,bench_idle_start_ns,13670
rxbb-eco-narrow,cell_area_um2,1.90044e+06
rxbb-eco-narrow,core_area_um2,5.62337e+06
rxbb-eco-narrow,die_area_um2,5.77104e+06
rxbb-eco-narrow,excepted_endpoints,513
rxbb-eco-narrow,exceptions,10
rxbb-eco-narrow,hold_slack_ns,0.113038
rxbb-eco-narrow,max_delays_ns,99.4471
rxbb-eco-narrow,period_ns,6.0096
rxbb-eco-narrow,power_mw,117.428
rxbb-eco-narrow,setup_slack_ns,0.23057
rxbb-eco-narrow,synth_cells,81509
rxbb-eco-narrow,timed_endpoints,82427
rxbb-eco-narrow,wire_length_um,7.6659e+06
rxbb-narrow,bench_correlation_cycles,1007
rxbb-narrow,bench_idle_end_ns,37710
rxbb-narrow,bench_idle_start_ns,13670
rxbb-narrow,cell_area_um2,2.0598e+06
rxbb-narrow,core_area_um2,5.62337e+06
rxbb-narrow,die_area_um2,5.77104e+06
rxbb-narrow,excepted_endpoints,524
rxbb-narrow,exceptions,10
rxbb-narrow,hold_slack_ns,0.097141
rxbb-narrow,max_delays_ns,99.4471
rxbb-narrow,period_ns,6.0096
rxbb-narrow,power_mw,121.294
rxbb-narrow,setup_slack_ns,0.291482
rxbb-narrow,synth_cells,83854
rxbb-narrow,timed_endpoints,88665
rxbb-narrow,wire_length_um,8.60801e+06
rxbb-rel,bench_correlation_cycles,1007
rxbb-rel,bench_idle_end_ns,37710
rxbb-rel,bench_idle_start_ns,13670
rxbb-rel,cell_area_um2,1.80841e+06
rxbb-rel,core_area_um2,5.96626e+06
rxbb-rel,die_area_um2,6.11994e+06
rxbb-rel,excepted_endpoints,513
rxbb-rel,exceptions,10
rxbb-rel,hold_slack_ns,0.085057
rxbb-rel,max_delays_ns,99.4471
rxbb-rel,period_ns,6.0096
rxbb-rel,power_mw,113.803
rxbb-rel,setup_slack_ns,0.267309
rxbb-rel,synth_cells,81103
rxbb-rel,timed_endpoints,82397
rxbb-rel,wire_length_um,7.55663e+06
rxbb-snap,bench_correlation_cycles,1007
rxbb-snap,bench_idle_end_ns,36021
rxbb-snap,bench_idle_start_ns,11981
rxbb-snap,cell_area_um2,1.84611e+06
rxbb-snap,core_area_um2,5.99838e+06
rxbb-snap,die_area_um2,6.15249e+06
rxbb-snap,excepted_endpoints,513
rxbb-snap,exceptions,10
rxbb-snap,hold_slack_ns,0.00471
rxbb-snap,max_delays_ns,99.4471
rxbb-snap,period_ns,6.0096
rxbb-snap,power_mw,129.75
rxbb-snap,setup_slack_ns,-0.302642
rxbb-snap,synth_cells,83904
rxbb-snap,timed_endpoints,82423
rxbb-snap,wire_length_um,7.07807e+06
