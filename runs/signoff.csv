name,figure,value
smb_slice,bench_cycles_per_row,32
smb_slice,cell_area_um2,2470.87
smb_slice,core_area_um2,13280.9
smb_slice,die_area_um2,13797.7
smb_slice,excepted_endpoints,0
smb_slice,exceptions,2
smb_slice,hold_slack_ns,0.001974
smb_slice,period_ns,1.25
smb_slice,power_mw,26.9553
smb_slice,setup_slack_ns,0.055869
smb_slice,synth_cells,15085
smb_slice,timed_endpoints,10340
smb_slice,wire_length_um,91259.9
smb_slice_eco,bench_cycles_per_row,32
smb_slice_eco,cell_area_um2,2472.3
smb_slice_eco,core_area_um2,13280.9
smb_slice_eco,die_area_um2,13797.7
smb_slice_eco,excepted_endpoints,0
smb_slice_eco,exceptions,2
smb_slice_eco,hold_slack_ns,0.005227
smb_slice_eco,period_ns,1.25
smb_slice_eco,power_mw,26.9567
smb_slice_eco,setup_slack_ns,0.055869
smb_slice_eco,synth_cells,15093
smb_slice_eco,timed_endpoints,10346
smb_slice_eco,wire_length_um,91358.3
smb_stats,bench_cycles_per_row,32
smb_stats,cell_area_um2,4126.71
smb_stats,core_area_um2,12677
smb_stats,die_area_um2,13181.2
smb_stats,excepted_endpoints,0
smb_stats,exceptions,2
smb_stats,hold_slack_ns,0.001645
smb_stats,period_ns,1.25
smb_stats,power_mw,16.3258
smb_stats,setup_slack_ns,0.086329
smb_stats,synth_cells,29620
smb_stats,timed_endpoints,13134
smb_stats,wire_length_um,139501
smb_stats_eco,bench_cycles_per_row,32
smb_stats_eco,cell_area_um2,4128.91
smb_stats_eco,core_area_um2,12677
smb_stats_eco,die_area_um2,13181.2
smb_stats_eco,excepted_endpoints,0
smb_stats_eco,exceptions,2
smb_stats_eco,hold_slack_ns,0.005153
smb_stats_eco,period_ns,1.25
smb_stats_eco,power_mw,16.3263
smb_stats_eco,setup_slack_ns,0.053204
smb_stats_eco,synth_cells,29924
smb_stats_eco,timed_endpoints,13134
smb_stats_eco,wire_length_um,139705
smb_top,bench_cycles_per_row,32
smb_top,cell_area_um2,1799.48
smb_top,core_area_um2,98789.9
smb_top,die_area_um2,100280
smb_top,excepted_endpoints,96
smb_top,exceptions,18
smb_top,hold_slack_ns,0.01482
smb_top,max_delays_ns,1.25
smb_top,period_ns,1.25
smb_top,power_mw,128.611
smb_top,setup_slack_ns,0.146651
smb_top,synth_cells,5413
smb_top,timed_endpoints,10461
smb_top,wire_length_um,186794
smb_top_eco,bench_cycles_per_row,32
smb_top_eco,cell_area_um2,1808.98
smb_top_eco,core_area_um2,98789.9
smb_top_eco,die_area_um2,100280
smb_top_eco,excepted_endpoints,120
smb_top_eco,exceptions,22
smb_top_eco,hold_slack_ns,0.015516
smb_top_eco,max_delays_ns,1.25
smb_top_eco,period_ns,1.25
smb_top_eco,power_mw,128.629
smb_top_eco,setup_slack_ns,0.14679
smb_top_eco,synth_cells,5423
smb_top_eco,timed_endpoints,10497
smb_top_eco,wire_length_um,189000
