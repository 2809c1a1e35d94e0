name,figure,value
irwell_opc,bench_ipc_permille,828
irwell_opc,bench_latency_cycles,7
irwell_opc,cell_area_um2,10564.8
irwell_opc,core_area_um2,68976.3
irwell_opc,die_area_um2,71327.1
irwell_opc,excepted_endpoints,3702
irwell_opc,exceptions,10
irwell_opc,hold_slack_ns,0.001435
irwell_opc,max_delays_ns,11
irwell_opc,period_ns,1
irwell_opc,power_mw,125.617
irwell_opc,setup_slack_ns,0.027073
irwell_opc,synth_cells,44874
irwell_opc,timed_endpoints,58072
irwell_opc,wire_length_um,798636
irwell_opc_b0,b0_cells_added_pct,2.38057
irwell_opc_b0,bench_ipc_permille,828
irwell_opc_b0,bench_latency_cycles,7
irwell_opc_b0,cell_area_um2,10697.3
irwell_opc_b0,core_area_um2,68976.3
irwell_opc_b0,die_area_um2,71327.1
irwell_opc_b0,excepted_endpoints,3702
irwell_opc_b0,exceptions,10
irwell_opc_b0,hold_slack_ns,0.00454
irwell_opc_b0,max_delays_ns,11
irwell_opc_b0,period_ns,1
irwell_opc_b0,power_mw,125.812
irwell_opc_b0,setup_slack_ns,0.020949
irwell_opc_b0,synth_cells,44874
irwell_opc_b0,timed_endpoints,58072
irwell_opc_b0,wire_length_um,799582
