name,figure,value
irwell_opc,bench_ipc_permille,828
irwell_opc,bench_latency_cycles,7
irwell_opc,cell_area_um2,10635.7
irwell_opc,core_area_um2,68976.3
irwell_opc,die_area_um2,71327.1
irwell_opc,excepted_endpoints,3704
irwell_opc,exceptions,10
irwell_opc,hold_slack_ns,0.005031
irwell_opc,max_delays_ns,11
irwell_opc,period_ns,1
irwell_opc,power_mw,128.871
irwell_opc,setup_slack_ns,0.019652
irwell_opc,synth_cells,44840
irwell_opc,timed_endpoints,58073
irwell_opc,wire_length_um,814030
