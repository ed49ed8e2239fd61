name,figure,value
vox,bench_bist_cycles,5126
vox,bench_cycles_per_point,32.162
vox,cell_area_um2,11191.7
vox,core_area_um2,71850.8
vox,die_area_um2,74325.9
vox,excepted_endpoints,0
vox,exceptions,3
vox,hold_slack_ns,0.005431
vox,period_ns,1
vox,power_mw,99.2508
vox,setup_slack_ns,0.033081
vox,synth_cells,59193
vox,timed_endpoints,112887
vox,wire_length_um,884590
vox-1100,bench_bist_cycles,5126
vox-1100,bench_cycles_per_point,32.162
vox-1100,cell_area_um2,11265.9
vox-1100,core_area_um2,71850.8
vox-1100,die_area_um2,74325.9
vox-1100,excepted_endpoints,0
vox-1100,exceptions,3
vox-1100,hold_slack_ns,0.005943
vox-1100,period_ns,0.909
vox-1100,power_mw,108.635
vox-1100,setup_slack_ns,0.02255
vox-1100,synth_cells,59263
vox-1100,timed_endpoints,112895
vox-1100,wire_length_um,938136
vox-compact,bench_bist_cycles,5126
vox-compact,bench_cycles_per_point,32.162
vox-compact,cell_area_um2,10964.6
vox-compact,core_area_um2,57286.2
vox-compact,die_area_um2,59437.5
vox-compact,excepted_endpoints,0
vox-compact,exceptions,3
vox-compact,hold_slack_ns,0.014073
vox-compact,period_ns,1
vox-compact,power_mw,97.9822
vox-compact,setup_slack_ns,0.037146
vox-compact,synth_cells,59193
vox-compact,timed_endpoints,112831
vox-compact,wire_length_um,847116
vox-eco,bench_bist_cycles,2566
vox-eco,bench_cycles_per_point,32.162
vox-eco,cell_area_um2,10975.2
vox-eco,core_area_um2,71850.8
vox-eco,die_area_um2,74325.9
vox-eco,excepted_endpoints,0
vox-eco,exceptions,3
vox-eco,hold_slack_ns,0.010136
vox-eco,period_ns,1
vox-eco,power_mw,149.048
vox-eco,setup_slack_ns,0.035413
vox-eco,synth_cells,59107
vox-eco,timed_endpoints,112724
vox-eco,wire_length_um,950329
