name,figure,value
fujisawa_hub,bench_handover_microframes,1
fujisawa_hub,bench_idle_end_ns,808898
fujisawa_hub,bench_idle_start_ns,548018
fujisawa_hub,bench_port_mbps,480
fujisawa_hub,bench_repeat_latency_ns,170.5
fujisawa_hub,bench_workload_end_ns,612024
fujisawa_hub,bench_workload_repeat_latency_ns,171.9
fujisawa_hub,bench_workload_start_ns,404922
fujisawa_hub,cell_area_um2,1.01001e+06
fujisawa_hub,core_area_um2,3.22301e+06
fujisawa_hub,die_area_um2,6.37842e+06
fujisawa_hub,excepted_endpoints,21118
fujisawa_hub,exceptions,16
fujisawa_hub,hold_slack_ns,-0.031665
fujisawa_hub,max_delays_ns,125.167
fujisawa_hub,period_ns,8.696
fujisawa_hub,power_mw,60.7377
fujisawa_hub,setup_slack_ns,-2.92113
fujisawa_hub,synth_cells,55339
fujisawa_hub,timed_endpoints,48603
fujisawa_hub,wire_length_um,3.62285e+06
