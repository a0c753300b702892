name,figure,value
pwe_prefetch,bench_fill_gbps,60.19
pwe_prefetch,cell_area_um2,2897.47
pwe_prefetch,core_area_um2,8985.95
pwe_prefetch,die_area_um2,8985.95
pwe_prefetch,excepted_endpoints,0
pwe_prefetch,exceptions,2
pwe_prefetch,hold_slack_ns,0.002896
pwe_prefetch,period_ns,1
pwe_prefetch,power_mw,65.1991
pwe_prefetch,setup_slack_ns,0.007541
pwe_prefetch,synth_cells,13792
pwe_prefetch,timed_endpoints,19596
pwe_prefetch,wire_length_um,139325
pwe_slice,bench_fill_gbps,60.19
pwe_slice,cell_area_um2,2405.12
pwe_slice,core_area_um2,28455.5
pwe_slice,die_area_um2,28455.5
pwe_slice,excepted_endpoints,0
pwe_slice,exceptions,2
pwe_slice,hold_slack_ns,0.008111
pwe_slice,period_ns,1
pwe_slice,power_mw,51.8095
pwe_slice,setup_slack_ns,0.031992
pwe_slice,synth_cells,11990
pwe_slice,timed_endpoints,18296
pwe_slice,wire_length_um,396382
pwe_top,bench_fill_gbps,60.19
pwe_top,cell_area_um2,813.462
pwe_top,core_area_um2,150426
pwe_top,die_area_um2,150426
pwe_top,excepted_endpoints,320
pwe_top,exceptions,10
pwe_top,hold_slack_ns,0.008489
pwe_top,max_delays_ns,11
pwe_top,period_ns,1
pwe_top,power_mw,274.309
pwe_top,setup_slack_ns,0.069643
pwe_top,synth_cells,2277
pwe_top,timed_endpoints,14730
pwe_top,wire_length_um,108033
