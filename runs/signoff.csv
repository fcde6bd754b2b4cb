name,figure,value
trg_chip,bench_cycles_per_vector,2.9376
trg_chip,bench_stimulus_end_ns,199287
trg_chip,bench_stimulus_start_ns,99312.4
trg_chip,cell_area_um2,800415
trg_chip,core_area_um2,2.77892e+06
trg_chip,die_area_um2,5.7504e+06
trg_chip,excepted_endpoints,10796
trg_chip,exceptions,16
trg_chip,hold_slack_ns,0.109265
trg_chip,max_delays_ns,8
trg_chip,period_ns,8.51
trg_chip,power_mw,44.3031
trg_chip,setup_slack_ns,0.366202
trg_chip,synth_cells,37599
trg_chip,timed_endpoints,69361
trg_chip,wire_length_um,2.91746e+06
trg_chip-eco,bench_cycles_per_vector,2.9376
trg_chip-eco,bench_stimulus_end_ns,199287
trg_chip-eco,bench_stimulus_start_ns,99312.4
trg_chip-eco,cell_area_um2,800415
trg_chip-eco,core_area_um2,2.77892e+06
trg_chip-eco,die_area_um2,5.7504e+06
trg_chip-eco,excepted_endpoints,10796
trg_chip-eco,exceptions,16
trg_chip-eco,hold_slack_ns,0.109265
trg_chip-eco,max_delays_ns,8
trg_chip-eco,period_ns,8.51
trg_chip-eco,power_mw,44.3033
trg_chip-eco,setup_slack_ns,0.366202
trg_chip-eco,synth_cells,37503
trg_chip-eco,timed_endpoints,69361
trg_chip-eco,wire_length_um,2.91754e+06
