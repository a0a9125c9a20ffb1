name,figure,value
fujisawa_hub,bench_handover_microframes,2
fujisawa_hub,bench_idle_end_ns,934592
fujisawa_hub,bench_idle_start_ns,673712
fujisawa_hub,bench_port_mbps,480
fujisawa_hub,bench_repeat_latency_ns,170.5
fujisawa_hub,bench_workload_end_ns,622472
fujisawa_hub,bench_workload_repeat_latency_ns,173.1
fujisawa_hub,bench_workload_start_ns,409740
fujisawa_hub,cell_area_um2,1.04133e+06
fujisawa_hub,core_area_um2,3.22301e+06
fujisawa_hub,die_area_um2,6.37842e+06
fujisawa_hub,excepted_endpoints,22288
fujisawa_hub,exceptions,16
fujisawa_hub,hold_slack_ns,0.050312
fujisawa_hub,max_delays_ns,125.167
fujisawa_hub,period_ns,8.696
fujisawa_hub,power_mw,52.1903
fujisawa_hub,setup_slack_ns,0.071236
fujisawa_hub,synth_cells,60335
fujisawa_hub,timed_endpoints,51394
fujisawa_hub,wire_length_um,4.35362e+06
