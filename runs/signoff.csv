name,figure,value
cfa_slice,bench_cycles,18020
cfa_slice,bench_drain_cycles,668
cfa_slice,bench_points_per_kcycle,4000
cfa_slice,cell_area_um2,2246.12
cfa_slice,core_area_um2,9283.38
cfa_slice,die_area_um2,10254.3
cfa_slice,excepted_endpoints,0
cfa_slice,exceptions,2
cfa_slice,hold_slack_ns,-0.009266
cfa_slice,period_ns,0.937
cfa_slice,power_mw,80.2912
cfa_slice,setup_slack_ns,0.020266
cfa_slice,synth_cells,14486
cfa_slice,timed_endpoints,10758
cfa_slice,wire_length_um,170522
