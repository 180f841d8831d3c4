name,figure,value
kiruna_drs,bench_event_cycles,12
kiruna_drs,bench_row_cycles,3
kiruna_drs,bench_throttle_cycles,4
kiruna_drs,cell_area_um2,664615
kiruna_drs,core_area_um2,2.94471e+06
kiruna_drs,die_area_um2,2.97555e+06
kiruna_drs,excepted_endpoints,426
kiruna_drs,exceptions,9
kiruna_drs,hold_slack_ns,0.09634
kiruna_drs,max_delays_ns,8.316
kiruna_drs,period_ns,8.316
kiruna_drs,power_mw,29.2583
kiruna_drs,setup_slack_ns,0.633366
kiruna_drs,synth_cells,25815
kiruna_drs,timed_endpoints,32984
kiruna_drs,wire_length_um,2.38071e+06
