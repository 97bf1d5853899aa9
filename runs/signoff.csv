name,figure,value
dmvr,bench_block_cycles,2530
dmvr,bench_late_block_cycles,2530
dmvr,cell_area_um2,8714.77
dmvr,core_area_um2,38157.5
dmvr,die_area_um2,39874.5
dmvr,excepted_endpoints,0
dmvr,exceptions,2
dmvr,hold_slack_ns,0.012139
dmvr,period_ns,0.943
dmvr,power_mw,66.2602
dmvr,setup_slack_ns,0.081267
dmvr,synth_cells,46295
dmvr,timed_endpoints,46836
dmvr,wire_length_um,482821
dmvr_eco,bench_block_cycles,2530
dmvr_eco,bench_late_block_cycles,2530
dmvr_eco,cell_area_um2,8738
dmvr_eco,core_area_um2,38157.5
dmvr_eco,die_area_um2,39874.5
dmvr_eco,excepted_endpoints,0
dmvr_eco,exceptions,2
dmvr_eco,hold_slack_ns,0.0121
dmvr_eco,period_ns,0.943
dmvr_eco,power_mw,66.4832
dmvr_eco,setup_slack_ns,0.07839
dmvr_eco,synth_cells,46295
dmvr_eco,timed_endpoints,46836
dmvr_eco,wire_length_um,484771
