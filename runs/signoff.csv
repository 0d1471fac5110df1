name,figure,value
atsugi_pc,bench_dac_latency_cycles,2
atsugi_pc,bench_ready_hold_cycles,284
atsugi_pc,bench_restart_cycles,4
atsugi_pc,bench_stop_ack_cycles,2923
atsugi_pc,bench_stride_busy_cycles,1474
atsugi_pc,cell_area_um2,674097
atsugi_pc,core_area_um2,7.09105e+06
atsugi_pc,die_area_um2,7.21014e+06
atsugi_pc,excepted_endpoints,4378
atsugi_pc,exceptions,10
atsugi_pc,hold_slack_ns,0.050647
atsugi_pc,max_delays_ns,12.5
atsugi_pc,period_ns,12.5
atsugi_pc,power_mw,191.334
atsugi_pc,setup_slack_ns,0.503388
atsugi_pc,synth_cells,55763
atsugi_pc,timed_endpoints,37475
atsugi_pc,wire_length_um,3.4299e+06
