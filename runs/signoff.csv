name,figure,value
osuna_pme,bench_cycles,31642
osuna_pme,bench_cycles_per_line,4
osuna_pme,bench_first_pass_cycles,256
osuna_pme,bench_hold_cycles_max,451
osuna_pme,bench_hold_cycles_mean,342
osuna_pme,bench_hot_page_rounds_max,4
osuna_pme,bench_interleaved_beats,3674
osuna_pme,bench_snoop_hold_rate,0.5
osuna_pme,cell_area_um2,9489.04
osuna_pme,core_area_um2,29796.1
osuna_pme,die_area_um2,31336.9
osuna_pme,excepted_endpoints,8
osuna_pme,exceptions,6
osuna_pme,hold_slack_ns,0.00566
osuna_pme,max_delays_ns,0.6
osuna_pme,period_ns,0.909
osuna_pme,power_mw,90.8327
osuna_pme,setup_slack_ns,0.031357
osuna_pme,synth_cells,43645
osuna_pme,timed_endpoints,61050
osuna_pme,wire_length_um,548080
