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
