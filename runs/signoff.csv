name,figure,value
fcb_part,bench_l1_cycles_per_sample,56
fcb_part,bench_l2_cycles_per_sample,72
fcb_part,bench_mbist_cycles,5379
fcb_part,cell_area_um2,8174.87
fcb_part,core_area_um2,26877.6
fcb_part,die_area_um2,28312.7
fcb_part,excepted_endpoints,798
fcb_part,exceptions,10
fcb_part,hold_slack_ns,0.006139
fcb_part,logic_power_mw,8.67211
fcb_part,max_delays_ns,0.992
fcb_part,period_ns,0.992
fcb_part,power_mw,23.662
fcb_part,setup_slack_ns,0.041514
fcb_part,synth_cells,39479
fcb_part,timed_endpoints,80499
fcb_part,wire_length_um,324450
fcb_part_eco,bench_l1_cycles_per_sample,56
fcb_part_eco,bench_l2_cycles_per_sample,72
fcb_part_eco,bench_mbist_cycles,5379
fcb_part_eco,cell_area_um2,8985.06
fcb_part_eco,core_area_um2,26877.6
fcb_part_eco,die_area_um2,28312.7
fcb_part_eco,excepted_endpoints,798
fcb_part_eco,exceptions,10
fcb_part_eco,hold_slack_ns,0.016204
fcb_part_eco,max_delays_ns,0.992
fcb_part_eco,period_ns,0.992
fcb_part_eco,power_mw,40.4139
fcb_part_eco,setup_slack_ns,0.03542
fcb_part_eco,synth_cells,38830
fcb_part_eco,timed_endpoints,80415
fcb_part_eco,wire_length_um,312174
fcb_top,bench_l1_cycles_per_sample,56
fcb_top,bench_l2_cycles_per_sample,72
fcb_top,bench_mbist_cycles,5385
fcb_top,cell_area_um2,3239.98
fcb_top,core_area_um2,311454
fcb_top,die_area_um2,318800
fcb_top,excepted_endpoints,3106
fcb_top,exceptions,22
fcb_top,hold_slack_ns,0.004757
fcb_top,max_delays_ns,10.992
fcb_top,period_ns,0.992
fcb_top,power_mw,194.281
fcb_top,setup_slack_ns,0.016958
fcb_top,synth_cells,7117
fcb_top,timed_endpoints,23820
fcb_top,wire_length_um,713671
fcb_top_eco,bench_l1_cycles_per_sample,56
fcb_top_eco,bench_l2_cycles_per_sample,72
fcb_top_eco,bench_mbist_cycles,5385
fcb_top_eco,cell_area_um2,3275.6
fcb_top_eco,core_area_um2,311454
fcb_top_eco,die_area_um2,318800
fcb_top_eco,excepted_endpoints,3106
fcb_top_eco,exceptions,22
fcb_top_eco,hold_slack_ns,0.003041
fcb_top_eco,max_delays_ns,10.992
fcb_top_eco,period_ns,0.992
fcb_top_eco,power_mw,327.48
fcb_top_eco,setup_slack_ns,0.005584
fcb_top_eco,synth_cells,7141
fcb_top_eco,timed_endpoints,23820
fcb_top_eco,wire_length_um,700642
