name,figure,value
ringlet_port,bench_frame_errors,0
ringlet_port,bench_isolation_cycles,12
ringlet_port,bench_restart_cycles,52
ringlet_port,bench_throughput_gbps,10
ringlet_port,cell_area_um2,628147
ringlet_port,core_area_um2,1.81379e+06
ringlet_port,die_area_um2,1.8414e+06
ringlet_port,excepted_endpoints,170
ringlet_port,exceptions,20
ringlet_port,hold_slack_ns,0.049111
ringlet_port,max_delays_ns,12
ringlet_port,period_ns,8
ringlet_port,power_mw,43.5894
ringlet_port,setup_slack_ns,-0.267509
ringlet_port,synth_cells,26757
ringlet_port,timed_endpoints,24580
ringlet_port,wire_length_um,2.24766e+06
