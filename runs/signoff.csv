name,figure,value
smb_slice,bench_cycles_per_row,32
smb_slice,cell_area_um2,2460.52
smb_slice,core_area_um2,13280.9
smb_slice,die_area_um2,13797.7
smb_slice,excepted_endpoints,0
smb_slice,exceptions,2
smb_slice,hold_slack_ns,0.00413
smb_slice,period_ns,1.25
smb_slice,power_mw,26.9454
smb_slice,setup_slack_ns,0.06257
smb_slice,synth_cells,15085
smb_slice,timed_endpoints,10340
smb_slice,wire_length_um,91100.8
smb_slice_eco,bench_cycles_per_row,32
smb_slice_eco,cell_area_um2,2462.02
smb_slice_eco,core_area_um2,13280.9
smb_slice_eco,die_area_um2,13797.7
smb_slice_eco,excepted_endpoints,0
smb_slice_eco,exceptions,2
smb_slice_eco,hold_slack_ns,0.005994
smb_slice_eco,period_ns,1.25
smb_slice_eco,power_mw,26.9468
smb_slice_eco,setup_slack_ns,0.06257
smb_slice_eco,synth_cells,15093
smb_slice_eco,timed_endpoints,10346
smb_slice_eco,wire_length_um,91202.8
smb_stats,bench_cycles_per_row,32
smb_stats,cell_area_um2,4122.1
smb_stats,core_area_um2,12677
smb_stats,die_area_um2,13181.2
smb_stats,excepted_endpoints,0
smb_stats,exceptions,2
smb_stats,hold_slack_ns,0.002115
smb_stats,period_ns,1.25
smb_stats,power_mw,16.3047
smb_stats,setup_slack_ns,0.067125
smb_stats,synth_cells,29620
smb_stats,timed_endpoints,13134
smb_stats,wire_length_um,139507
smb_stats_eco,bench_cycles_per_row,32
smb_stats_eco,cell_area_um2,4124.3
smb_stats_eco,core_area_um2,12677
smb_stats_eco,die_area_um2,13181.2
smb_stats_eco,excepted_endpoints,0
smb_stats_eco,exceptions,2
smb_stats_eco,hold_slack_ns,0.005446
smb_stats_eco,period_ns,1.25
smb_stats_eco,power_mw,16.3051
smb_stats_eco,setup_slack_ns,0.027287
smb_stats_eco,synth_cells,29924
smb_stats_eco,timed_endpoints,13134
smb_stats_eco,wire_length_um,139706
smb_top,bench_cycles_per_row,32
smb_top,cell_area_um2,1813.99
smb_top,core_area_um2,98789.9
smb_top,die_area_um2,100280
smb_top,excepted_endpoints,96
smb_top,exceptions,18
smb_top,hold_slack_ns,0.014865
smb_top,max_delays_ns,1.25
smb_top,period_ns,1.25
smb_top,power_mw,128.432
smb_top,setup_slack_ns,0.129733
smb_top,synth_cells,5438
smb_top,timed_endpoints,10459
smb_top,wire_length_um,187272
smb_top_eco,bench_cycles_per_row,32
smb_top_eco,cell_area_um2,1823
smb_top_eco,core_area_um2,98789.9
smb_top_eco,die_area_um2,100280
smb_top_eco,excepted_endpoints,120
smb_top_eco,exceptions,22
smb_top_eco,hold_slack_ns,0.014831
smb_top_eco,max_delays_ns,1.25
smb_top_eco,period_ns,1.25
smb_top_eco,power_mw,128.448
smb_top_eco,setup_slack_ns,0.128102
smb_top_eco,synth_cells,5473
smb_top_eco,timed_endpoints,10495
smb_top_eco,wire_length_um,188982
