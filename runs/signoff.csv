name,figure,value
btu_slice,bench_cycles,70515
btu_slice,bench_visit_loop_cycles,15
btu_slice,cell_area_um2,17301.8
btu_slice,core_area_um2,53551.5
btu_slice,die_area_um2,55573.3
btu_slice,excepted_endpoints,0
btu_slice,exceptions,1
btu_slice,hold_slack_ns,0.002339
btu_slice,period_ns,0.847
btu_slice,power_mw,99.3787
btu_slice,setup_slack_ns,0.025149
btu_slice,synth_cells,89346
btu_slice,timed_endpoints,80238
btu_slice,wire_length_um,1.05061e+06
