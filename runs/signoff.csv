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
kiruna_drs-1.1,bench_backlog_accept_rate_mhz,1.002
kiruna_drs-1.1,bench_backlog_idle_waiting_pct_link0,0.03
kiruna_drs-1.1,bench_backlog_idle_waiting_pct_link1,0.02
kiruna_drs-1.1,bench_backlog_link_share_pct,50
kiruna_drs-1.1,bench_event_cycles,12
kiruna_drs-1.1,bench_row_cycles,3
kiruna_drs-1.1,bench_throttle_cycles,4
kiruna_drs-1.1,cell_area_um2,663856
kiruna_drs-1.1,core_area_um2,2.94471e+06
kiruna_drs-1.1,die_area_um2,2.97555e+06
kiruna_drs-1.1,excepted_endpoints,426
kiruna_drs-1.1,exceptions,9
kiruna_drs-1.1,hold_slack_ns,0.096205
kiruna_drs-1.1,max_delays_ns,8.316
kiruna_drs-1.1,period_ns,8.316
kiruna_drs-1.1,power_mw,29.1163
kiruna_drs-1.1,setup_slack_ns,0.633151
kiruna_drs-1.1,synth_cells,25077
kiruna_drs-1.1,timed_endpoints,32809
kiruna_drs-1.1,wire_length_um,2.42226e+06
kiruna_drs-1.2,bench_backlog_accept_rate_mhz,1.002
kiruna_drs-1.2,bench_backlog_idle_waiting_pct_link0,0.03
kiruna_drs-1.2,bench_backlog_idle_waiting_pct_link1,0.02
kiruna_drs-1.2,bench_backlog_link_share_pct,50
kiruna_drs-1.2,bench_event_cycles,12
kiruna_drs-1.2,bench_row_cycles,3
kiruna_drs-1.2,bench_throttle_cycles,4
kiruna_drs-1.2,cell_area_um2,688527
kiruna_drs-1.2,core_area_um2,2.94471e+06
kiruna_drs-1.2,die_area_um2,2.97555e+06
kiruna_drs-1.2,excepted_endpoints,426
kiruna_drs-1.2,exceptions,9
kiruna_drs-1.2,hold_slack_ns,0.096275
kiruna_drs-1.2,max_delays_ns,8.316
kiruna_drs-1.2,period_ns,8.316
kiruna_drs-1.2,power_mw,29.0789
kiruna_drs-1.2,setup_slack_ns,0.633282
kiruna_drs-1.2,synth_cells,25077
kiruna_drs-1.2,timed_endpoints,32809
kiruna_drs-1.2,wire_length_um,2.40856e+06
kiruna_drs-2.0.2,bench_backlog_accept_rate_mhz,1.002
kiruna_drs-2.0.2,bench_backlog_idle_waiting_pct_link0,0.03
kiruna_drs-2.0.2,bench_backlog_idle_waiting_pct_link1,0.02
kiruna_drs-2.0.2,bench_backlog_link_share_pct,50
kiruna_drs-2.0.2,bench_event_cycles,12
kiruna_drs-2.0.2,bench_row_cycles,3
kiruna_drs-2.0.2,bench_throttle_cycles,4
kiruna_drs-2.0.2,cell_area_um2,679516
kiruna_drs-2.0.2,core_area_um2,2.94471e+06
kiruna_drs-2.0.2,die_area_um2,2.97555e+06
kiruna_drs-2.0.2,excepted_endpoints,426
kiruna_drs-2.0.2,exceptions,9
kiruna_drs-2.0.2,hold_slack_ns,0.06732
kiruna_drs-2.0.2,max_delays_ns,8.316
kiruna_drs-2.0.2,period_ns,8.316
kiruna_drs-2.0.2,power_mw,15.8301
kiruna_drs-2.0.2,setup_slack_ns,0.655949
kiruna_drs-2.0.2,synth_cells,23258
kiruna_drs-2.0.2,timed_endpoints,32955
kiruna_drs-2.0.2,wire_length_um,2.27633e+06
kiruna_drs-2.1,bench_backlog_accept_rate_mhz,1.002
kiruna_drs-2.1,bench_backlog_idle_waiting_pct_link0,0.03
kiruna_drs-2.1,bench_backlog_idle_waiting_pct_link1,0.02
kiruna_drs-2.1,bench_backlog_link_share_pct,50
kiruna_drs-2.1,bench_event_cycles,12
kiruna_drs-2.1,bench_row_cycles,3
kiruna_drs-2.1,bench_throttle_cycles,4
kiruna_drs-2.1,cell_area_um2,672743
kiruna_drs-2.1,core_area_um2,2.94471e+06
kiruna_drs-2.1,die_area_um2,2.97555e+06
kiruna_drs-2.1,excepted_endpoints,426
kiruna_drs-2.1,exceptions,9
kiruna_drs-2.1,hold_slack_ns,0.059969
kiruna_drs-2.1,max_delays_ns,8.316
kiruna_drs-2.1,period_ns,8.316
kiruna_drs-2.1,power_mw,16.0408
kiruna_drs-2.1,setup_slack_ns,0.71045
kiruna_drs-2.1,synth_cells,23258
kiruna_drs-2.1,timed_endpoints,32955
kiruna_drs-2.1,wire_length_um,2.28006e+06
kiruna_drs-2.2,bench_backlog_accept_rate_mhz,1.002
kiruna_drs-2.2,bench_backlog_idle_waiting_pct_link0,0.02
kiruna_drs-2.2,bench_backlog_idle_waiting_pct_link1,0.02
kiruna_drs-2.2,bench_backlog_link_share_pct,50
kiruna_drs-2.2,bench_event_cycles,12
kiruna_drs-2.2,bench_row_cycles,3
kiruna_drs-2.2,bench_throttle_cycles,4
kiruna_drs-2.2,cell_area_um2,682153
kiruna_drs-2.2,core_area_um2,2.94471e+06
kiruna_drs-2.2,die_area_um2,2.97555e+06
kiruna_drs-2.2,excepted_endpoints,426
kiruna_drs-2.2,exceptions,9
kiruna_drs-2.2,hold_slack_ns,0.049168
kiruna_drs-2.2,max_delays_ns,8.316
kiruna_drs-2.2,period_ns,8.316
kiruna_drs-2.2,power_mw,16.4092
kiruna_drs-2.2,setup_slack_ns,0.684055
kiruna_drs-2.2,synth_cells,23601
kiruna_drs-2.2,timed_endpoints,33167
kiruna_drs-2.2,wire_length_um,2.30945e+06
kiruna_drs-2.3,bench_backlog_accept_rate_mhz,1.002
kiruna_drs-2.3,bench_backlog_idle_waiting_pct_link0,0.02
kiruna_drs-2.3,bench_backlog_idle_waiting_pct_link1,0.02
kiruna_drs-2.3,bench_backlog_link_share_pct,50
kiruna_drs-2.3,bench_event_cycles,12
kiruna_drs-2.3,bench_row_cycles,3
kiruna_drs-2.3,bench_throttle_cycles,4
kiruna_drs-2.3,cell_area_um2,676762
kiruna_drs-2.3,core_area_um2,2.94471e+06
kiruna_drs-2.3,die_area_um2,2.97555e+06
kiruna_drs-2.3,excepted_endpoints,428
kiruna_drs-2.3,exceptions,9
kiruna_drs-2.3,hold_slack_ns,0.056598
kiruna_drs-2.3,max_delays_ns,8.316
kiruna_drs-2.3,period_ns,8.316
kiruna_drs-2.3,power_mw,16.1577
kiruna_drs-2.3,setup_slack_ns,0.683762
kiruna_drs-2.3,synth_cells,23543
kiruna_drs-2.3,timed_endpoints,33192
kiruna_drs-2.3,wire_length_um,2.30649e+06
kiruna_drs_long-1.0,bench_backlog_accept_rate_mhz,1.002
kiruna_drs_long-1.0,bench_backlog_idle_waiting_pct_link0,0.01
kiruna_drs_long-1.0,bench_backlog_idle_waiting_pct_link1,0.02
kiruna_drs_long-1.0,bench_backlog_link_share_pct,50
kiruna_drs_long-1.0,bench_event_cycles,12
kiruna_drs_long-1.0,bench_row_cycles,3
kiruna_drs_long-1.0,bench_throttle_cycles,4
kiruna_drs_long-1.0,cell_area_um2,675795
kiruna_drs_long-1.0,core_area_um2,3.56998e+06
kiruna_drs_long-1.0,die_area_um2,3.60392e+06
kiruna_drs_long-1.0,excepted_endpoints,426
kiruna_drs_long-1.0,exceptions,9
kiruna_drs_long-1.0,hold_slack_ns,0.021396
kiruna_drs_long-1.0,max_delays_ns,8.316
kiruna_drs_long-1.0,period_ns,8.316
kiruna_drs_long-1.0,power_mw,17.3337
kiruna_drs_long-1.0,setup_slack_ns,0.250495
kiruna_drs_long-1.0,synth_cells,23472
kiruna_drs_long-1.0,timed_endpoints,33138
kiruna_drs_long-1.0,wire_length_um,2.34885e+06
kiruna_drs_long-1.1,bench_backlog_accept_rate_mhz,1.002
kiruna_drs_long-1.1,bench_backlog_idle_waiting_pct_link0,0.02
kiruna_drs_long-1.1,bench_backlog_idle_waiting_pct_link1,0.02
kiruna_drs_long-1.1,bench_backlog_link_share_pct,50
kiruna_drs_long-1.1,bench_event_cycles,12
kiruna_drs_long-1.1,bench_row_cycles,3
kiruna_drs_long-1.1,bench_throttle_cycles,4
kiruna_drs_long-1.1,cell_area_um2,684571
kiruna_drs_long-1.1,core_area_um2,3.56998e+06
kiruna_drs_long-1.1,die_area_um2,3.60392e+06
kiruna_drs_long-1.1,excepted_endpoints,426
kiruna_drs_long-1.1,exceptions,9
kiruna_drs_long-1.1,hold_slack_ns,0.06388
kiruna_drs_long-1.1,max_delays_ns,8.316
kiruna_drs_long-1.1,period_ns,8.316
kiruna_drs_long-1.1,power_mw,17.8193
kiruna_drs_long-1.1,setup_slack_ns,0.117409
kiruna_drs_long-1.1,synth_cells,23704
kiruna_drs_long-1.1,timed_endpoints,33343
kiruna_drs_long-1.1,wire_length_um,2.44825e+06
kiruna_drs_long-1.2,bench_backlog_accept_rate_mhz,1.002
kiruna_drs_long-1.2,bench_backlog_idle_waiting_pct_link0,0.02
kiruna_drs_long-1.2,bench_backlog_idle_waiting_pct_link1,0.02
kiruna_drs_long-1.2,bench_backlog_link_share_pct,50
kiruna_drs_long-1.2,bench_event_cycles,12
kiruna_drs_long-1.2,bench_row_cycles,3
kiruna_drs_long-1.2,bench_throttle_cycles,4
kiruna_drs_long-1.2,cell_area_um2,683713
kiruna_drs_long-1.2,core_area_um2,3.56998e+06
kiruna_drs_long-1.2,die_area_um2,3.60392e+06
kiruna_drs_long-1.2,excepted_endpoints,428
kiruna_drs_long-1.2,exceptions,9
kiruna_drs_long-1.2,hold_slack_ns,0.067751
kiruna_drs_long-1.2,max_delays_ns,8.316
kiruna_drs_long-1.2,period_ns,8.316
kiruna_drs_long-1.2,power_mw,17.7357
kiruna_drs_long-1.2,setup_slack_ns,0.123356
kiruna_drs_long-1.2,synth_cells,23930
kiruna_drs_long-1.2,timed_endpoints,33368
kiruna_drs_long-1.2,wire_length_um,2.43815e+06
