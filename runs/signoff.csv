name,figure,value
dei_chan,bench_block_cycles,247
dei_chan,bench_buffer_busy_pct,37
dei_chan,bench_bypass_pct,39
dei_chan,bench_cycles,32785
dei_chan,bench_passes,8
dei_chan,cell_area_um2,1.72174e+06
dei_chan,core_area_um2,3.28409e+06
dei_chan,die_area_um2,3.30177e+06
dei_chan,excepted_endpoints,5528
dei_chan,exceptions,16
dei_chan,hold_slack_ns,0.037778
dei_chan,max_delays_ns,46.734
dei_chan,period_ns,6.734
dei_chan,power_mw,115.486
dei_chan,setup_slack_ns,0.186193
dei_chan,synth_cells,91231
dei_chan,timed_endpoints,61501
dei_chan,wire_length_um,7.68767e+06
dei_top,bench_block_cycles,247
dei_top,bench_buffer_busy_pct,37
dei_top,bench_bypass_pct,39
dei_top,bench_cycles,32785
dei_top,bench_passes,8
dei_top,cell_area_um2,1.01144e+06
dei_top,core_area_um2,1.65085e+07
dei_top,die_area_um2,1.65815e+07
dei_top,excepted_endpoints,7584
dei_top,exceptions,24
dei_top,hold_slack_ns,0.098898
dei_top,max_delays_ns,60.202
dei_top,period_ns,6.734
dei_top,power_mw,504.805
dei_top,setup_slack_ns,0.174072
dei_top,synth_cells,29880
dei_top,timed_endpoints,55123
dei_top,wire_length_um,4.95974e+06
