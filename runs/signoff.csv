name,figure,value
atsugi_pc,bench_dac_latency_cycles,2
atsugi_pc,bench_ready_hold_cycles,284
atsugi_pc,bench_restart_cycles,4
atsugi_pc,bench_stop_ack_cycles,1528
atsugi_pc,bench_stride_busy_cycles,1475
atsugi_pc,cell_area_um2,675295
atsugi_pc,core_area_um2,7.07817e+06
atsugi_pc,die_area_um2,7.19717e+06
atsugi_pc,excepted_endpoints,4554
atsugi_pc,exceptions,10
atsugi_pc,hold_slack_ns,0.040913
atsugi_pc,max_delays_ns,12.5
atsugi_pc,period_ns,12.5
atsugi_pc,power_mw,191.455
atsugi_pc,setup_slack_ns,0.118442
atsugi_pc,synth_cells,53951
atsugi_pc,timed_endpoints,37689
atsugi_pc,wire_length_um,3.44245e+06
