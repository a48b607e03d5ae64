name,figure,value
cfa,bench_cycles,18021
cfa,bench_drain_cycles,668
cfa,bench_points_per_kcycle,4000
cfa,cell_area_um2,7471.86
cfa,core_area_um2,60093.5
cfa,die_area_um2,60093.5
cfa,excepted_endpoints,0
cfa,exceptions,2
cfa,hold_slack_ns,0.003625
cfa,period_ns,0.937
cfa,power_mw,115.762
cfa,setup_slack_ns,0.014121
cfa,synth_cells,49160
cfa,timed_endpoints,33760
cfa,wire_length_um,559578
cfa_eco1,bench_cycles,18021
cfa_eco1,bench_drain_cycles,668
cfa_eco1,bench_points_per_kcycle,4000
cfa_eco1,cell_area_um2,7472.99
cfa_eco1,core_area_um2,60093.5
cfa_eco1,die_area_um2,60093.5
cfa_eco1,excepted_endpoints,0
cfa_eco1,exceptions,2
cfa_eco1,hold_slack_ns,0.003624
cfa_eco1,period_ns,0.937
cfa_eco1,power_mw,115.763
cfa_eco1,setup_slack_ns,0.014107
cfa_eco1,synth_cells,48578
cfa_eco1,timed_endpoints,33760
cfa_eco1,wire_length_um,559938
cfa_eco2,bench_cycles,18021
cfa_eco2,bench_drain_cycles,668
cfa_eco2,bench_points_per_kcycle,4000
cfa_eco2,cell_area_um2,7549.33
cfa_eco2,core_area_um2,60093.5
cfa_eco2,die_area_um2,60093.5
cfa_eco2,excepted_endpoints,0
cfa_eco2,exceptions,2
cfa_eco2,hold_slack_ns,0.003681
cfa_eco2,period_ns,0.937
cfa_eco2,power_mw,115.768
cfa_eco2,setup_slack_ns,0.014316
cfa_eco2,synth_cells,48578
cfa_eco2,timed_endpoints,33760
cfa_eco2,wire_length_um,560465
cfa_slice,bench_cycles,18021
cfa_slice,bench_drain_cycles,668
cfa_slice,bench_points_per_kcycle,4000
cfa_slice,cell_area_um2,2245.7
cfa_slice,core_area_um2,9433.61
cfa_slice,die_area_um2,10411.5
cfa_slice,excepted_endpoints,0
cfa_slice,exceptions,2
cfa_slice,hold_slack_ns,0.00454
cfa_slice,period_ns,0.937
cfa_slice,power_mw,23.0157
cfa_slice,setup_slack_ns,0.008557
cfa_slice,synth_cells,14486
cfa_slice,timed_endpoints,10766
cfa_slice,wire_length_um,159332
cfa_slice_eco2,bench_cycles,18021
cfa_slice_eco2,bench_drain_cycles,668
cfa_slice_eco2,bench_points_per_kcycle,4000
cfa_slice_eco2,cell_area_um2,2275.19
cfa_slice_eco2,core_area_um2,9433.61
cfa_slice_eco2,die_area_um2,10411.5
cfa_slice_eco2,excepted_endpoints,0
cfa_slice_eco2,exceptions,2
cfa_slice_eco2,hold_slack_ns,0.004576
cfa_slice_eco2,period_ns,0.937
cfa_slice_eco2,power_mw,23.0165
cfa_slice_eco2,setup_slack_ns,0.008349
cfa_slice_eco2,synth_cells,14486
cfa_slice_eco2,timed_endpoints,10766
cfa_slice_eco2,wire_length_um,159540
cfa_slice_1g2,bench_cycles,18021
cfa_slice_1g2,bench_drain_cycles,668
cfa_slice_1g2,bench_points_per_kcycle,4000
cfa_slice_1g2,cell_area_um2,2309.89
cfa_slice_1g2,core_area_um2,9433.61
cfa_slice_1g2,die_area_um2,10411.5
cfa_slice_1g2,excepted_endpoints,0
cfa_slice_1g2,exceptions,2
cfa_slice_1g2,hold_slack_ns,0.002323
cfa_slice_1g2,period_ns,0.833
cfa_slice_1g2,power_mw,23.8228
cfa_slice_1g2,setup_slack_ns,0.007845
cfa_slice_1g2,synth_cells,14486
cfa_slice_1g2,timed_endpoints,10750
cfa_slice_1g2,wire_length_um,158347
