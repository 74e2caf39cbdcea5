name,figure,value
etu,bench_ack_loop_cycles,4
etu,bench_cycles,86115
etu,bench_inbound_frames_per_cycle,0.8
etu,bench_outbound_frames_per_cycle,0.8
etu,bench_replay_cycles,8
etu,cell_area_um2,11808.3
etu,core_area_um2,56464.7
etu,die_area_um2,58599.7
etu,excepted_endpoints,7350
etu,exceptions,20
etu,hold_slack_ns,0.001897
etu,max_delays_ns,11
etu,period_ns,1
etu,power_mw,149.168
etu,setup_slack_ns,0.010919
etu,synth_cells,76525
etu,timed_endpoints,54742
etu,wire_length_um,750942
etu_eco,bench_ack_loop_cycles,4
etu_eco,bench_cycles,86115
etu_eco,bench_inbound_frames_per_cycle,0.8
etu_eco,bench_outbound_frames_per_cycle,0.8
etu_eco,bench_replay_cycles,8
etu_eco,cell_area_um2,12170.9
etu_eco,core_area_um2,56464.7
etu_eco,die_area_um2,58599.7
etu_eco,excepted_endpoints,7348
etu_eco,exceptions,20
etu_eco,hold_slack_ns,0.006864
etu_eco,max_delays_ns,11
etu_eco,period_ns,1
etu_eco,power_mw,150.98
etu_eco,setup_slack_ns,0.003245
etu_eco,synth_cells,76241
etu_eco,timed_endpoints,54738
etu_eco,wire_length_um,791898
