name,figure,value
luffing_pmi,bench_cycles,97505
luffing_pmi,bench_cycles_per_sample,162
luffing_pmi,bench_lanes,6
luffing_pmi,bench_report_cycles,32253
luffing_pmi,bench_steady_from_ns,29649
luffing_pmi,bench_steady_to_ns,87963
luffing_pmi,cell_area_um2,31663.3
luffing_pmi,core_area_um2,85130.3
luffing_pmi,die_area_um2,86421.5
luffing_pmi,excepted_endpoints,332
luffing_pmi,exceptions,20
luffing_pmi,hold_slack_ns,-0.003485
luffing_pmi,lane_cycles_per_sample,972
luffing_pmi,max_delays_ns,14.9732
luffing_pmi,period_ns,0.9042
luffing_pmi,power_mw,181.437
luffing_pmi,setup_slack_ns,-0.023579
luffing_pmi,synth_cells,202768
luffing_pmi,timed_endpoints,116291
luffing_pmi,wire_length_um,1.39121e+06
