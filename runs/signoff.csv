name,figure,value
smb_slice,bench_cycles_per_row,32
smb_slice,cell_area_um2,3298.99
smb_slice,core_area_um2,13502.8
smb_slice,die_area_um2,14024.2
smb_slice,excepted_endpoints,0
smb_slice,exceptions,2
smb_slice,hold_slack_ns,0.005364
smb_slice,period_ns,1.25
smb_slice,power_mw,27.2125
smb_slice,setup_slack_ns,0.040875
smb_slice,synth_cells,18979
smb_slice,timed_endpoints,11022
smb_slice,wire_length_um,97346.8
smb_stats,bench_cycles_per_row,32
smb_stats,cell_area_um2,5866.76
smb_stats,core_area_um2,14370
smb_stats,die_area_um2,14906.6
smb_stats,excepted_endpoints,0
smb_stats,exceptions,2
smb_stats,hold_slack_ns,-0.009916
smb_stats,period_ns,1.25
smb_stats,power_mw,16.6124
smb_stats,setup_slack_ns,0.029779
smb_stats,synth_cells,39029
smb_stats,timed_endpoints,13356
smb_stats,wire_length_um,159756
smb_top,bench_cycles_per_row,32
smb_top,cell_area_um2,1541.82
smb_top,core_area_um2,99957.6
smb_top,die_area_um2,101412
smb_top,excepted_endpoints,96
smb_top,exceptions,16
smb_top,hold_slack_ns,-0.015744
smb_top,max_delays_ns,1.25
smb_top,period_ns,1.25
smb_top,power_mw,129.828
smb_top,setup_slack_ns,0.154876
smb_top,synth_cells,5438
smb_top,timed_endpoints,10441
smb_top,wire_length_um,190036
