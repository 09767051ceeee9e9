name,figure,value
smb_slice,bench_cycles_per_row,32
smb_slice,cell_area_um2,3208.24
smb_slice,core_area_um2,13280.9
smb_slice,die_area_um2,13797.7
smb_slice,excepted_endpoints,0
smb_slice,exceptions,2
smb_slice,hold_slack_ns,0.002964
smb_slice,period_ns,1.25
smb_slice,power_mw,27.179
smb_slice,setup_slack_ns,0.042782
smb_slice,synth_cells,18979
smb_slice,timed_endpoints,11022
smb_slice,wire_length_um,98813.5
smb_slice_eco,bench_cycles_per_row,32
smb_slice_eco,cell_area_um2,3209.74
smb_slice_eco,core_area_um2,13280.9
smb_slice_eco,die_area_um2,13797.7
smb_slice_eco,excepted_endpoints,0
smb_slice_eco,exceptions,2
smb_slice_eco,hold_slack_ns,0.005271
smb_slice_eco,period_ns,1.25
smb_slice_eco,power_mw,27.1807
smb_slice_eco,setup_slack_ns,0.04278
smb_slice_eco,synth_cells,18983
smb_slice_eco,timed_endpoints,11028
smb_slice_eco,wire_length_um,98932.7
smb_stats,bench_cycles_per_row,32
smb_stats,cell_area_um2,5773.68
smb_stats,core_area_um2,12677
smb_stats,die_area_um2,13181.2
smb_stats,excepted_endpoints,0
smb_stats,exceptions,2
smb_stats,hold_slack_ns,0.000966
smb_stats,period_ns,1.25
smb_stats,power_mw,16.7251
smb_stats,setup_slack_ns,0.022067
smb_stats,synth_cells,39029
smb_stats,timed_endpoints,13356
smb_stats,wire_length_um,158553
smb_stats_eco,bench_cycles_per_row,32
smb_stats_eco,cell_area_um2,5776.1
smb_stats_eco,core_area_um2,12677
smb_stats_eco,die_area_um2,13181.2
smb_stats_eco,excepted_endpoints,0
smb_stats_eco,exceptions,2
smb_stats_eco,hold_slack_ns,0.005364
smb_stats_eco,period_ns,1.25
smb_stats_eco,power_mw,16.7253
smb_stats_eco,setup_slack_ns,0.022055
smb_stats_eco,synth_cells,39132
smb_stats_eco,timed_endpoints,13356
smb_stats_eco,wire_length_um,158734
smb_top,bench_cycles_per_row,32
smb_top,cell_area_um2,1588.16
smb_top,core_area_um2,98789.9
smb_top,die_area_um2,100280
smb_top,excepted_endpoints,96
smb_top,exceptions,16
smb_top,hold_slack_ns,0.012446
smb_top,max_delays_ns,1.25
smb_top,period_ns,1.25
smb_top,power_mw,129.982
smb_top,setup_slack_ns,0.16365
smb_top,synth_cells,5438
smb_top,timed_endpoints,10469
smb_top,wire_length_um,186006
smb_top_eco,bench_cycles_per_row,32
smb_top_eco,cell_area_um2,1597.53
smb_top_eco,core_area_um2,98789.9
smb_top_eco,die_area_um2,100280
smb_top_eco,excepted_endpoints,120
smb_top_eco,exceptions,20
smb_top_eco,hold_slack_ns,0.013415
smb_top_eco,max_delays_ns,1.25
smb_top_eco,period_ns,1.25
smb_top_eco,power_mw,130.001
smb_top_eco,setup_slack_ns,0.162869
smb_top_eco,synth_cells,5473
smb_top_eco,timed_endpoints,10505
smb_top_eco,wire_length_um,187847
