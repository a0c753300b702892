name,figure,value
pwe_prefetch,bench_fill_gbps,60.19
pwe_prefetch,cell_area_um2,2950.09
pwe_prefetch,core_area_um2,8985.95
pwe_prefetch,die_area_um2,8985.95
pwe_prefetch,excepted_endpoints,0
pwe_prefetch,exceptions,2
pwe_prefetch,hold_slack_ns,0.001038
pwe_prefetch,period_ns,1
pwe_prefetch,power_mw,58.6188
pwe_prefetch,setup_slack_ns,0.006647
pwe_prefetch,synth_cells,14588
pwe_prefetch,timed_endpoints,19628
pwe_prefetch,wire_length_um,143190
pwe_prefetch_1200,bench_fill_gbps,72.34
pwe_prefetch_1200,cell_area_um2,2950.09
pwe_prefetch_1200,core_area_um2,8985.95
pwe_prefetch_1200,die_area_um2,8985.95
pwe_prefetch_1200,excepted_endpoints,0
pwe_prefetch_1200,exceptions,2
pwe_prefetch_1200,hold_slack_ns,0.001038
pwe_prefetch_1200,period_ns,0.833
pwe_prefetch_1200,power_mw,69.7724
pwe_prefetch_1200,setup_slack_ns,0.002507
pwe_prefetch_1200,synth_cells,14588
pwe_prefetch_1200,timed_endpoints,19628
pwe_prefetch_1200,wire_length_um,143190
pwe_slice,bench_fill_gbps,60.19
pwe_slice,cell_area_um2,2453.76
pwe_slice,core_area_um2,28455.5
pwe_slice,die_area_um2,28455.5
pwe_slice,excepted_endpoints,0
pwe_slice,exceptions,2
pwe_slice,hold_slack_ns,0.005775
pwe_slice,period_ns,1
pwe_slice,power_mw,32.6291
pwe_slice,setup_slack_ns,0.010565
pwe_slice,synth_cells,12025
pwe_slice,timed_endpoints,18312
pwe_slice,wire_length_um,392037
pwe_slice_1200,bench_fill_gbps,72.34
pwe_slice_1200,cell_area_um2,2453.76
pwe_slice_1200,core_area_um2,28455.5
pwe_slice_1200,die_area_um2,28455.5
pwe_slice_1200,excepted_endpoints,0
pwe_slice_1200,exceptions,2
pwe_slice_1200,hold_slack_ns,0.005775
pwe_slice_1200,period_ns,0.833
pwe_slice_1200,power_mw,38.9023
pwe_slice_1200,setup_slack_ns,0.008804
pwe_slice_1200,synth_cells,12025
pwe_slice_1200,timed_endpoints,18312
pwe_slice_1200,wire_length_um,392037
pwe_slice_eco1,bench_fill_gbps,60.19
pwe_slice_eco1,cell_area_um2,2478.6
pwe_slice_eco1,core_area_um2,28455.5
pwe_slice_eco1,die_area_um2,28455.5
pwe_slice_eco1,excepted_endpoints,0
pwe_slice_eco1,exceptions,2
pwe_slice_eco1,hold_slack_ns,0.006323
pwe_slice_eco1,period_ns,1
pwe_slice_eco1,power_mw,52.9828
pwe_slice_eco1,setup_slack_ns,0.019526
pwe_slice_eco1,synth_cells,11902
pwe_slice_eco1,timed_endpoints,18296
pwe_slice_eco1,wire_length_um,392125
pwe_top,bench_fill_gbps,60.19
pwe_top,cell_area_um2,869.347
pwe_top,core_area_um2,150426
pwe_top,die_area_um2,150426
pwe_top,excepted_endpoints,320
pwe_top,exceptions,10
pwe_top,hold_slack_ns,0.002538
pwe_top,max_delays_ns,11
pwe_top,period_ns,1
pwe_top,power_mw,191.185
pwe_top,setup_slack_ns,0.210224
pwe_top,synth_cells,2285
pwe_top,timed_endpoints,14730
pwe_top,wire_length_um,112783
pwe_top_1200,bench_fill_gbps,72.34
pwe_top_1200,cell_area_um2,869.347
pwe_top_1200,core_area_um2,150426
pwe_top_1200,die_area_um2,150426
pwe_top_1200,excepted_endpoints,320
pwe_top_1200,exceptions,10
pwe_top_1200,hold_slack_ns,0.002538
pwe_top_1200,max_delays_ns,10.833
pwe_top_1200,period_ns,0.833
pwe_top_1200,power_mw,227.825
pwe_top_1200,setup_slack_ns,0.043224
pwe_top_1200,synth_cells,2285
pwe_top_1200,timed_endpoints,14730
pwe_top_1200,wire_length_um,112783
pwe_top_eco1,bench_fill_gbps,60.19
pwe_top_eco1,cell_area_um2,760.099
pwe_top_eco1,core_area_um2,150426
pwe_top_eco1,die_area_um2,150426
pwe_top_eco1,excepted_endpoints,320
pwe_top_eco1,exceptions,10
pwe_top_eco1,hold_slack_ns,0.005263
pwe_top_eco1,max_delays_ns,11
pwe_top_eco1,period_ns,1
pwe_top_eco1,power_mw,278.498
pwe_top_eco1,setup_slack_ns,0.116207
pwe_top_eco1,synth_cells,2282
pwe_top_eco1,timed_endpoints,14730
pwe_top_eco1,wire_length_um,112420
