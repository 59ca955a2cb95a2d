name,figure,value
dei_chan,bench_block_cycles,247
dei_chan,bench_buffer_busy_pct,46
dei_chan,bench_bypass_pct,38
dei_chan,bench_cycles,39601
dei_chan,bench_passes,8
dei_chan,cell_area_um2,1.79833e+06
dei_chan,core_area_um2,3.39611e+06
dei_chan,die_area_um2,3.41396e+06
dei_chan,excepted_endpoints,3352
dei_chan,exceptions,16
dei_chan,hold_slack_ns,0.045067
dei_chan,max_delays_ns,46.734
dei_chan,period_ns,6.734
dei_chan,power_mw,134.001
dei_chan,setup_slack_ns,0.167186
dei_chan,synth_cells,90553
dei_chan,timed_endpoints,67948
dei_chan,wire_length_um,7.05505e+06
dei_top,bench_block_cycles,247
dei_top,bench_buffer_busy_pct,46
dei_top,bench_bypass_pct,38
dei_top,bench_cycles,39601
dei_top,bench_passes,8
dei_top,cell_area_um2,1.10832e+06
dei_top,core_area_um2,1.83292e+07
dei_top,die_area_um2,1.84079e+07
dei_top,excepted_endpoints,7730
dei_top,exceptions,24
dei_top,hold_slack_ns,0.080841
dei_top,max_delays_ns,60.202
dei_top,period_ns,6.734
dei_top,power_mw,619.041
dei_top,setup_slack_ns,0.171807
dei_top,synth_cells,31885
dei_top,timed_endpoints,56934
dei_top,wire_length_um,5.90743e+06
dei_top_eco,bench_block_cycles,250
dei_top_eco,bench_buffer_busy_pct,37
dei_top_eco,bench_bypass_pct,39
dei_top_eco,bench_cycles,33011
dei_top_eco,bench_passes,8
dei_top_eco,cell_area_um2,897589
dei_top_eco,core_area_um2,1.45652e+07
dei_top_eco,die_area_um2,1.46332e+07
dei_top_eco,excepted_endpoints,7054
dei_top_eco,exceptions,24
dei_top_eco,hold_slack_ns,0.085113
dei_top_eco,max_delays_ns,60.202
dei_top_eco,period_ns,6.734
dei_top_eco,power_mw,467.84
dei_top_eco,setup_slack_ns,0.143632
dei_top_eco,synth_cells,27343
dei_top_eco,timed_endpoints,48539
dei_top_eco,wire_length_um,4.76861e+06
