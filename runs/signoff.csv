name,figure,value
trg_chip,bench_cycles_per_vector,2.9376
trg_chip,bench_stimulus_end_ns,199287
trg_chip,bench_stimulus_start_ns,99312.4
trg_chip,cell_area_um2,788003
trg_chip,core_area_um2,2.77892e+06
trg_chip,die_area_um2,5.7504e+06
trg_chip,excepted_endpoints,11363
trg_chip,exceptions,18
trg_chip,hold_slack_ns,0.113708
trg_chip,max_delays_ns,8
trg_chip,period_ns,8.51
trg_chip,power_mw,34.0065
trg_chip,setup_slack_ns,0.562142
trg_chip,synth_cells,34677
trg_chip,timed_endpoints,70831
trg_chip,wire_length_um,3.01337e+06
trg_chip_1k,bench_cycles_per_vector,2.9376
trg_chip_1k,bench_stimulus_end_ns,199287
trg_chip_1k,bench_stimulus_start_ns,99312.4
trg_chip_1k,cell_area_um2,779236
trg_chip_1k,core_area_um2,3.76038e+06
trg_chip_1k,die_area_um2,7.1289e+06
trg_chip_1k,excepted_endpoints,11315
trg_chip_1k,exceptions,18
trg_chip_1k,hold_slack_ns,0.012566
trg_chip_1k,max_delays_ns,8
trg_chip_1k,period_ns,8.51
trg_chip_1k,power_mw,35.2759
trg_chip_1k,setup_slack_ns,-0.954348
trg_chip_1k,synth_cells,34259
trg_chip_1k,timed_endpoints,70135
trg_chip_1k,wire_length_um,3.9106e+06
