name,figure,value
zrop_slice,bench_blocks_per_kcycle_alternating,1000
zrop_slice,bench_blocks_per_kcycle_colliding,500
zrop_slice,bench_blocks_per_kcycle_idle_gaps,1000
zrop_slice,bench_blocks_per_kcycle_one_location,250
zrop_slice,bench_blocks_per_kcycle_overdraw,506
zrop_slice,bench_blocks_per_kcycle_strip,1000
zrop_slice,bench_cycles,9049
zrop_slice,bench_quad_latency_cycles,15
zrop_slice,cell_area_um2,7708.23
zrop_slice,core_area_um2,33390.8
zrop_slice,die_area_um2,33443
zrop_slice,excepted_endpoints,0
zrop_slice,exceptions,2
zrop_slice,hold_slack_ns,0.004828
zrop_slice,period_ns,1
zrop_slice,power_mw,53.8592
zrop_slice,setup_slack_ns,0.01183
zrop_slice,synth_cells,42580
zrop_slice,timed_endpoints,35038
zrop_slice,wire_length_um,690490
zrop_top,bench_blocks_per_kcycle_alternating,1000
zrop_top,bench_blocks_per_kcycle_colliding,500
zrop_top,bench_blocks_per_kcycle_idle_gaps,1000
zrop_top,bench_blocks_per_kcycle_one_location,250
zrop_top,bench_blocks_per_kcycle_overdraw,506
zrop_top,bench_blocks_per_kcycle_strip,1000
zrop_top,bench_cycles,9049
zrop_top,bench_quad_latency_cycles,15
zrop_top,cell_area_um2,6261.77
zrop_top,core_area_um2,186296
zrop_top,die_area_um2,186803
zrop_top,excepted_endpoints,3148
zrop_top,exceptions,20
zrop_top,hold_slack_ns,0.003058
zrop_top,max_delays_ns,3.5
zrop_top,period_ns,1
zrop_top,power_mw,254.132
zrop_top,setup_slack_ns,0.000188
zrop_top,synth_cells,22651
zrop_top,timed_endpoints,32936
zrop_top,wire_length_um,1.04776e+06
