name,figure,value
osuna_pme,bench_cycles,20392
osuna_pme,bench_cycles_per_line,4
osuna_pme,bench_first_pass_cycles,256
osuna_pme,bench_held_pages_max,4
osuna_pme,bench_hold_cycles_max,1779
osuna_pme,bench_hold_cycles_mean,661
osuna_pme,bench_hot_page_rounds_max,4
osuna_pme,bench_interleaved_beats,3487
osuna_pme,bench_snoop_hold_rate,0.5
osuna_pme,cell_area_um2,9349.57
osuna_pme,core_area_um2,29914.2
osuna_pme,die_area_um2,31458.1
osuna_pme,excepted_endpoints,8
osuna_pme,exceptions,6
osuna_pme,hold_slack_ns,0.006717
osuna_pme,max_delays_ns,0.6
osuna_pme,period_ns,0.909
osuna_pme,power_mw,91.8049
osuna_pme,setup_slack_ns,0.031154
osuna_pme,synth_cells,44594
osuna_pme,timed_endpoints,61168
osuna_pme,wire_length_um,571667
osuna_pme_b,bench_cycles,20392
osuna_pme_b,bench_cycles_per_line,4
osuna_pme_b,bench_first_pass_cycles,256
osuna_pme_b,bench_held_pages_max,4
osuna_pme_b,bench_hold_cycles_max,1779
osuna_pme_b,bench_hold_cycles_mean,661
osuna_pme_b,bench_hot_page_rounds_max,4
osuna_pme_b,bench_interleaved_beats,3487
osuna_pme_b,bench_snoop_hold_rate,0.5
osuna_pme_b,cell_area_um2,9585.34
osuna_pme_b,core_area_um2,29914.2
osuna_pme_b,die_area_um2,31458.1
osuna_pme_b,excepted_endpoints,8
osuna_pme_b,exceptions,6
osuna_pme_b,hold_slack_ns,0.006586
osuna_pme_b,max_delays_ns,0.6
osuna_pme_b,period_ns,0.909
osuna_pme_b,power_mw,92.9312
osuna_pme_b,setup_slack_ns,0.048326
osuna_pme_b,synth_cells,46192
osuna_pme_b,timed_endpoints,61220
osuna_pme_b,wire_length_um,590581
osuna_pme_b_metal,bench_cycles,20392
osuna_pme_b_metal,bench_cycles_per_line,4
osuna_pme_b_metal,bench_first_pass_cycles,256
osuna_pme_b_metal,bench_held_pages_max,4
osuna_pme_b_metal,bench_hold_cycles_max,1779
osuna_pme_b_metal,bench_hold_cycles_mean,661
osuna_pme_b_metal,bench_hot_page_rounds_max,4
osuna_pme_b_metal,bench_interleaved_beats,3487
osuna_pme_b_metal,bench_snoop_hold_rate,0.5
osuna_pme_b_metal,cell_area_um2,9585.34
osuna_pme_b_metal,core_area_um2,29914.2
osuna_pme_b_metal,die_area_um2,31458.1
osuna_pme_b_metal,excepted_endpoints,8
osuna_pme_b_metal,exceptions,6
osuna_pme_b_metal,hold_slack_ns,0.006586
osuna_pme_b_metal,max_delays_ns,0.6
osuna_pme_b_metal,period_ns,0.909
osuna_pme_b_metal,power_mw,92.9338
osuna_pme_b_metal,setup_slack_ns,0.048327
osuna_pme_b_metal,synth_cells,45903
osuna_pme_b_metal,timed_endpoints,61226
osuna_pme_b_metal,wire_length_um,591539
osuna_pme_c,bench_cycles,20616
osuna_pme_c,bench_cycles_per_line,4
osuna_pme_c,bench_first_pass_cycles,256
osuna_pme_c,bench_held_pages_max,4
osuna_pme_c,bench_hold_cycles_max,2226
osuna_pme_c,bench_hold_cycles_mean,867
osuna_pme_c,bench_hot_page_rounds_max,3
osuna_pme_c,bench_interleaved_beats,3586
osuna_pme_c,bench_snoop_hold_rate,0.5
osuna_pme_c,cell_area_um2,9796.29
osuna_pme_c,core_area_um2,29914.2
osuna_pme_c,die_area_um2,31458.1
osuna_pme_c,excepted_endpoints,8
osuna_pme_c,exceptions,6
osuna_pme_c,hold_slack_ns,0.007168
osuna_pme_c,max_delays_ns,0.6
osuna_pme_c,period_ns,0.909
osuna_pme_c,power_mw,93.506
osuna_pme_c,setup_slack_ns,0.056673
osuna_pme_c,synth_cells,47574
osuna_pme_c,timed_endpoints,61484
osuna_pme_c,wire_length_um,609220
osuna_pme_d,bench_cycles,20600
osuna_pme_d,bench_cycles_per_line,4
osuna_pme_d,bench_first_pass_cycles,256
osuna_pme_d,bench_held_pages_max,4
osuna_pme_d,bench_hold_cycles_max,2365
osuna_pme_d,bench_hold_cycles_mean,754
osuna_pme_d,bench_hot_page_rounds_max,5
osuna_pme_d,bench_interleaved_beats,3635
osuna_pme_d,bench_snoop_hold_rate,0.5
osuna_pme_d,cell_area_um2,10039.4
osuna_pme_d,core_area_um2,29914.2
osuna_pme_d,die_area_um2,31458.1
osuna_pme_d,excepted_endpoints,8
osuna_pme_d,exceptions,6
osuna_pme_d,hold_slack_ns,0.007194
osuna_pme_d,max_delays_ns,0.6
osuna_pme_d,period_ns,0.909
osuna_pme_d,power_mw,93.5933
osuna_pme_d,setup_slack_ns,0.039552
osuna_pme_d,synth_cells,49739
osuna_pme_d,timed_endpoints,62940
osuna_pme_d,wire_length_um,640701
osuna_pme_e,bench_cycles,20588
osuna_pme_e,bench_cycles_per_line,4
osuna_pme_e,bench_first_pass_cycles,256
osuna_pme_e,bench_held_pages_max,4
osuna_pme_e,bench_hold_cycles_max,1955
osuna_pme_e,bench_hold_cycles_mean,792
osuna_pme_e,bench_hot_page_rounds_max,4
osuna_pme_e,bench_interleaved_beats,3606
osuna_pme_e,bench_snoop_hold_rate,0.5
osuna_pme_e,cell_area_um2,10030.7
osuna_pme_e,core_area_um2,29914.2
osuna_pme_e,die_area_um2,31458.1
osuna_pme_e,excepted_endpoints,8
osuna_pme_e,exceptions,6
osuna_pme_e,hold_slack_ns,0.007091
osuna_pme_e,max_delays_ns,0.6
osuna_pme_e,period_ns,0.909
osuna_pme_e,power_mw,92.8671
osuna_pme_e,setup_slack_ns,0.040092
osuna_pme_e,synth_cells,49240
osuna_pme_e,timed_endpoints,62924
osuna_pme_e,wire_length_um,619001
osuna_pme_eco,bench_cycles,20392
osuna_pme_eco,bench_cycles_per_line,4
osuna_pme_eco,bench_first_pass_cycles,256
osuna_pme_eco,bench_held_pages_max,4
osuna_pme_eco,bench_hold_cycles_max,1779
osuna_pme_eco,bench_hold_cycles_mean,661
osuna_pme_eco,bench_hot_page_rounds_max,4
osuna_pme_eco,bench_interleaved_beats,3487
osuna_pme_eco,bench_snoop_hold_rate,0.5
osuna_pme_eco,cell_area_um2,9535.09
osuna_pme_eco,core_area_um2,29914.2
osuna_pme_eco,die_area_um2,31458.1
osuna_pme_eco,excepted_endpoints,8
osuna_pme_eco,exceptions,6
osuna_pme_eco,hold_slack_ns,0.006925
osuna_pme_eco,max_delays_ns,0.6
osuna_pme_eco,period_ns,0.909
osuna_pme_eco,power_mw,92.4901
osuna_pme_eco,setup_slack_ns,0.040204
osuna_pme_eco,synth_cells,44594
osuna_pme_eco,timed_endpoints,61168
osuna_pme_eco,wire_length_um,573719
osuna_pme_metal,bench_cycles,20392
osuna_pme_metal,bench_cycles_per_line,4
osuna_pme_metal,bench_first_pass_cycles,256
osuna_pme_metal,bench_held_pages_max,4
osuna_pme_metal,bench_hold_cycles_max,1779
osuna_pme_metal,bench_hold_cycles_mean,661
osuna_pme_metal,bench_hot_page_rounds_max,4
osuna_pme_metal,bench_interleaved_beats,3487
osuna_pme_metal,bench_snoop_hold_rate,0.5
osuna_pme_metal,cell_area_um2,9535.09
osuna_pme_metal,core_area_um2,29914.2
osuna_pme_metal,die_area_um2,31458.1
osuna_pme_metal,excepted_endpoints,8
osuna_pme_metal,exceptions,6
osuna_pme_metal,hold_slack_ns,0.006921
osuna_pme_metal,max_delays_ns,0.6
osuna_pme_metal,period_ns,0.909
osuna_pme_metal,power_mw,92.4988
osuna_pme_metal,setup_slack_ns,0.040248
osuna_pme_metal,synth_cells,44783
osuna_pme_metal,timed_endpoints,61170
osuna_pme_metal,wire_length_um,576234
