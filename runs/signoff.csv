name,figure,value
injection_arbiter,bench_grants_per_cycle,1.913
injection_arbiter,bench_request_to_grant_cycles,9
injection_arbiter,bench_steady_end_ns,3361
injection_arbiter,bench_steady_start_ns,538.6
injection_arbiter,cell_area_um2,6511.24
injection_arbiter,core_area_um2,19571
injection_arbiter,die_area_um2,20197.4
injection_arbiter,excepted_endpoints,8
injection_arbiter,exceptions,8
injection_arbiter,hold_slack_ns,0.011797
injection_arbiter,max_delays_ns,1.176
injection_arbiter,period_ns,1.176
injection_arbiter,power_mw,60.7641
injection_arbiter,setup_slack_ns,0.048138
injection_arbiter,synth_cells,38138
injection_arbiter,timed_endpoints,33382
injection_arbiter,wire_length_um,304000
injection_arbiter_1ghz,bench_grants_per_cycle,1.913
injection_arbiter_1ghz,bench_request_to_grant_cycles,9
injection_arbiter_1ghz,bench_steady_end_ns,2858
injection_arbiter_1ghz,bench_steady_start_ns,458
injection_arbiter_1ghz,cell_area_um2,6632.72
injection_arbiter_1ghz,core_area_um2,19571
injection_arbiter_1ghz,die_area_um2,20197.4
injection_arbiter_1ghz,excepted_endpoints,8
injection_arbiter_1ghz,exceptions,8
injection_arbiter_1ghz,hold_slack_ns,0.014874
injection_arbiter_1ghz,max_delays_ns,1
injection_arbiter_1ghz,period_ns,1
injection_arbiter_1ghz,power_mw,72.0511
injection_arbiter_1ghz,setup_slack_ns,0.053743
injection_arbiter_1ghz,synth_cells,39548
injection_arbiter_1ghz,timed_endpoints,33516
injection_arbiter_1ghz,wire_length_um,304477
injection_arbiter_compact,bench_grants_per_cycle,1.913
injection_arbiter_compact,bench_request_to_grant_cycles,9
injection_arbiter_compact,bench_steady_end_ns,3361
injection_arbiter_compact,bench_steady_start_ns,538.6
injection_arbiter_compact,cell_area_um2,6573.01
injection_arbiter_compact,core_area_um2,16522.3
injection_arbiter_compact,die_area_um2,17098.5
injection_arbiter_compact,excepted_endpoints,8
injection_arbiter_compact,exceptions,8
injection_arbiter_compact,hold_slack_ns,0.015047
injection_arbiter_compact,max_delays_ns,1.176
injection_arbiter_compact,period_ns,1.176
injection_arbiter_compact,power_mw,60.7939
injection_arbiter_compact,setup_slack_ns,0.044409
injection_arbiter_compact,synth_cells,38183
injection_arbiter_compact,timed_endpoints,33520
injection_arbiter_compact,wire_length_um,290773
injection_arbiter_eco1,bench_grants_per_cycle,1.913
injection_arbiter_eco1,bench_request_to_grant_cycles,9
injection_arbiter_eco1,bench_steady_end_ns,3361
injection_arbiter_eco1,bench_steady_start_ns,538.6
injection_arbiter_eco1,cell_area_um2,6566.16
injection_arbiter_eco1,core_area_um2,19571
injection_arbiter_eco1,die_area_um2,20197.4
injection_arbiter_eco1,excepted_endpoints,8
injection_arbiter_eco1,exceptions,8
injection_arbiter_eco1,hold_slack_ns,0.014063
injection_arbiter_eco1,max_delays_ns,1.176
injection_arbiter_eco1,period_ns,1.176
injection_arbiter_eco1,power_mw,60.8463
injection_arbiter_eco1,setup_slack_ns,0.044031
injection_arbiter_eco1,synth_cells,38258
injection_arbiter_eco1,timed_endpoints,33516
injection_arbiter_eco1,wire_length_um,307199
injection_arbiter_eco2,bench_grants_per_cycle,1.913
injection_arbiter_eco2,bench_request_to_grant_cycles,9
injection_arbiter_eco2,bench_steady_end_ns,3361
injection_arbiter_eco2,bench_steady_start_ns,538.6
injection_arbiter_eco2,cell_area_um2,6629.47
injection_arbiter_eco2,core_area_um2,19571
injection_arbiter_eco2,die_area_um2,20197.4
injection_arbiter_eco2,excepted_endpoints,8
injection_arbiter_eco2,exceptions,8
injection_arbiter_eco2,hold_slack_ns,0.014071
injection_arbiter_eco2,max_delays_ns,1.176
injection_arbiter_eco2,period_ns,1.176
injection_arbiter_eco2,power_mw,60.849
injection_arbiter_eco2,setup_slack_ns,0.043959
injection_arbiter_eco2,synth_cells,38183
injection_arbiter_eco2,timed_endpoints,33520
injection_arbiter_eco2,wire_length_um,308513
injection_arbiter_repair,bench_grants_per_cycle,1.911
injection_arbiter_repair,bench_request_to_grant_cycles,9
injection_arbiter_repair,bench_steady_end_ns,4186.6
injection_arbiter_repair,bench_steady_start_ns,1364.2
injection_arbiter_repair,cell_area_um2,6685.91
injection_arbiter_repair,core_area_um2,16522.3
injection_arbiter_repair,die_area_um2,17098.5
injection_arbiter_repair,excepted_endpoints,12
injection_arbiter_repair,exceptions,8
injection_arbiter_repair,hold_slack_ns,0.014885
injection_arbiter_repair,max_delays_ns,1.176
injection_arbiter_repair,period_ns,1.176
injection_arbiter_repair,power_mw,62.6915
injection_arbiter_repair,setup_slack_ns,0.045041
injection_arbiter_repair,synth_cells,39660
injection_arbiter_repair,timed_endpoints,34108
injection_arbiter_repair,wire_length_um,291724
injection_arbiter_spares,bench_grants_per_cycle,1.913
injection_arbiter_spares,bench_request_to_grant_cycles,9
injection_arbiter_spares,bench_steady_end_ns,3361
injection_arbiter_spares,bench_steady_start_ns,538.6
injection_arbiter_spares,cell_area_um2,6629.47
injection_arbiter_spares,core_area_um2,19571
injection_arbiter_spares,die_area_um2,20197.4
injection_arbiter_spares,excepted_endpoints,8
injection_arbiter_spares,exceptions,8
injection_arbiter_spares,hold_slack_ns,0.014063
injection_arbiter_spares,max_delays_ns,1.176
injection_arbiter_spares,period_ns,1.176
injection_arbiter_spares,power_mw,60.8475
injection_arbiter_spares,setup_slack_ns,0.044032
injection_arbiter_spares,synth_cells,38258
injection_arbiter_spares,timed_endpoints,33516
injection_arbiter_spares,wire_length_um,307565
