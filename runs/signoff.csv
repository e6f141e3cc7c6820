name,figure,value
ringlet_port,bench_frame_errors,0
ringlet_port,bench_isolation_cycles,12
ringlet_port,bench_restart_cycles,52
ringlet_port,bench_throughput_gbps,10
ringlet_port,cell_area_um2,512270
ringlet_port,core_area_um2,1.28707e+06
ringlet_port,die_area_um2,1.31058e+06
ringlet_port,excepted_endpoints,164
ringlet_port,exceptions,21
ringlet_port,hold_slack_ns,0.074737
ringlet_port,max_delays_ns,12
ringlet_port,period_ns,8
ringlet_port,power_mw,28.8036
ringlet_port,setup_slack_ns,0
ringlet_port,synth_cells,19530
ringlet_port,timed_endpoints,23567
ringlet_port,wire_length_um,2.15851e+06
tonopah_mrb,bench_frame_errors,0
tonopah_mrb,bench_isolation_cycles,12
tonopah_mrb,bench_restart_cycles,52
tonopah_mrb,bench_throughput_gbps,10
tonopah_mrb,cell_area_um2,860370
tonopah_mrb,core_area_um2,6.91171e+06
tonopah_mrb,die_area_um2,6.96168e+06
tonopah_mrb,excepted_endpoints,214
tonopah_mrb,exceptions,20
tonopah_mrb,hold_slack_ns,0.103212
tonopah_mrb,max_delays_ns,12
tonopah_mrb,period_ns,8
tonopah_mrb,power_mw,174.476
tonopah_mrb,setup_slack_ns,0
tonopah_mrb,synth_cells,26635
tonopah_mrb,timed_endpoints,44075
tonopah_mrb,wire_length_um,3.81537e+06
