name,figure,value
luffing_pmi,bench_cqi_period_1,8
luffing_pmi,bench_cqi_period_2,10
luffing_pmi,bench_cycles,96347
luffing_pmi,bench_cycles_per_sample,160
luffing_pmi,bench_lanes,6
luffing_pmi,bench_mean_cycles_per_sample,159.34
luffing_pmi,bench_report_cycles,31867
luffing_pmi,bench_report_growth_1,155
luffing_pmi,bench_report_growth_2,157
luffing_pmi,bench_search_period_1,147
luffing_pmi,bench_search_period_2,147
luffing_pmi,bench_steady_from_ns,29300
luffing_pmi,bench_steady_to_ns,86916
luffing_pmi,cell_area_um2,32010.7
luffing_pmi,core_area_um2,88488.2
luffing_pmi,die_area_um2,89804.4
luffing_pmi,excepted_endpoints,340
luffing_pmi,exceptions,20
luffing_pmi,hold_slack_ns,0.00166
luffing_pmi,lane_cycles_per_sample,960
luffing_pmi,max_delays_ns,14.9732
luffing_pmi,period_ns,0.9042
luffing_pmi,power_mw,192.585
luffing_pmi,setup_slack_ns,0.004004
luffing_pmi,synth_cells,205894
luffing_pmi,timed_endpoints,116377
luffing_pmi,wire_length_um,1.38138e+06
