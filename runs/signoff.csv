name,figure,value
wse,bench_cycles,3256
wse,bench_cycles_per_tile,9
wse,bench_slice_tile_cycles,32
wse,cell_area_um2,14706.2
wse,core_area_um2,302960
wse,die_area_um2,304214
wse,excepted_endpoints,536
wse,exceptions,8
wse,hold_slack_ns,0.006387
wse,max_delays_ns,0.74
wse,period_ns,0.74
wse,power_mw,681.183
wse,setup_slack_ns,0.009634
wse,synth_cells,41498
wse,timed_endpoints,87282
wse,wire_length_um,3.15003e+06
wse_round_robin,bench_cycles,3256
wse_round_robin,bench_cycles_per_tile,9
wse_round_robin,bench_slice_tile_cycles,32
wse_round_robin,cell_area_um2,14727.7
wse_round_robin,core_area_um2,302960
wse_round_robin,die_area_um2,304214
wse_round_robin,eco_moved_pct,0
wse_round_robin,excepted_endpoints,536
wse_round_robin,exceptions,8
wse_round_robin,hold_slack_ns,0.004587
wse_round_robin,max_delays_ns,0.74
wse_round_robin,period_ns,0.74
wse_round_robin,power_mw,681.6
wse_round_robin,setup_slack_ns,0.002807
wse_round_robin,synth_cells,39635
wse_round_robin,timed_endpoints,87330
wse_round_robin,wire_length_um,3.15034e+06
wse_slice,bench_cycles,3256
wse_slice,bench_cycles_per_tile,9
wse_slice,bench_slice_tile_cycles,32
wse_slice,cell_area_um2,15214.2
wse_slice,core_area_um2,44770.9
wse_slice,die_area_um2,45241.4
wse_slice,excepted_endpoints,0
wse_slice,exceptions,2
wse_slice,hold_slack_ns,0.008543
wse_slice,period_ns,0.74
wse_slice,power_mw,129.357
wse_slice,setup_slack_ns,0.012263
wse_slice,synth_cells,78444
wse_slice,timed_endpoints,95098
wse_slice,wire_length_um,578537
wse_slice_rne,bench_cycles,3256
wse_slice_rne,bench_cycles_per_tile,9
wse_slice_rne,bench_slice_tile_cycles,32
wse_slice_rne,cell_area_um2,15248.6
wse_slice_rne,core_area_um2,44770.9
wse_slice_rne,die_area_um2,45241.4
wse_slice_rne,eco_moved_pct,0
wse_slice_rne,excepted_endpoints,0
wse_slice_rne,exceptions,2
wse_slice_rne,hold_slack_ns,0.008543
wse_slice_rne,period_ns,0.74
wse_slice_rne,power_mw,129.449
wse_slice_rne,setup_slack_ns,0.012263
wse_slice_rne,synth_cells,76911
wse_slice_rne,timed_endpoints,95110
wse_slice_rne,wire_length_um,580471
