name,figure,value
ringlet_port,bench_frame_errors,0
ringlet_port,bench_isolation_cycles,12
ringlet_port,bench_restart_cycles,52
ringlet_port,bench_throughput_gbps,10
ringlet_port,cell_area_um2,620942
ringlet_port,core_area_um2,1.81379e+06
ringlet_port,die_area_um2,1.8414e+06
ringlet_port,excepted_endpoints,170
ringlet_port,exceptions,20
ringlet_port,hold_slack_ns,0.095159
ringlet_port,max_delays_ns,12
ringlet_port,period_ns,8
ringlet_port,power_mw,42.0708
ringlet_port,setup_slack_ns,0.788615
ringlet_port,synth_cells,26757
ringlet_port,timed_endpoints,24580
ringlet_port,wire_length_um,2.25087e+06
tonopah_mrb,bench_frame_errors,0
tonopah_mrb,bench_isolation_cycles,12
tonopah_mrb,bench_restart_cycles,52
tonopah_mrb,bench_throughput_gbps,10
tonopah_mrb,cell_area_um2,1.10054e+06
tonopah_mrb,core_area_um2,9.50251e+06
tonopah_mrb,die_area_um2,9.56108e+06
tonopah_mrb,excepted_endpoints,210
tonopah_mrb,exceptions,17
tonopah_mrb,hold_slack_ns,0.091259
tonopah_mrb,max_delays_ns,8
tonopah_mrb,period_ns,8
tonopah_mrb,power_mw,236.244
tonopah_mrb,setup_slack_ns,0.27477
tonopah_mrb,synth_cells,29219
tonopah_mrb,timed_endpoints,56955
tonopah_mrb,wire_length_um,4.61307e+06
