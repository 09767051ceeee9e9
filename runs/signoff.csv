name,figure,value
smb_slice,bench_cycles_per_row,32
smb_slice,cell_area_um2,3260.48
smb_slice,core_area_um2,13280.9
smb_slice,die_area_um2,13797.7
smb_slice,excepted_endpoints,0
smb_slice,exceptions,2
smb_slice,hold_slack_ns,0.001009
smb_slice,period_ns,1.25
smb_slice,power_mw,27.1742
smb_slice,setup_slack_ns,0.045556
smb_slice,synth_cells,18979
smb_slice,timed_endpoints,11022
smb_slice,wire_length_um,96238.6
smb_stats,bench_cycles_per_row,32
smb_stats,cell_area_um2,5846.29
smb_stats,core_area_um2,12677
smb_stats,die_area_um2,13181.2
smb_stats,excepted_endpoints,0
smb_stats,exceptions,2
smb_stats,hold_slack_ns,0.004185
smb_stats,period_ns,1.25
smb_stats,power_mw,16.6758
smb_stats,setup_slack_ns,0.033797
smb_stats,synth_cells,39029
smb_stats,timed_endpoints,13356
smb_stats,wire_length_um,157304
smb_top,bench_cycles_per_row,32
smb_top,cell_area_um2,1694.92
smb_top,core_area_um2,99957.6
smb_top,die_area_um2,101412
smb_top,excepted_endpoints,96
smb_top,exceptions,16
smb_top,hold_slack_ns,-0.004396
smb_top,max_delays_ns,1.25
smb_top,period_ns,1.25
smb_top,power_mw,130.022
smb_top,setup_slack_ns,0.164776
smb_top,synth_cells,5438
smb_top,timed_endpoints,10441
smb_top,wire_length_um,193091
