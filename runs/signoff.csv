name,figure,value
atsugi_pc,bench_restart_cycles,4
atsugi_pc,bench_stop_ack_cycles,3076
atsugi_pc,bench_stride_busy_cycles,2897
atsugi_pc,cell_area_um2,723774
atsugi_pc,core_area_um2,7.25786e+06
atsugi_pc,die_area_um2,7.37835e+06
atsugi_pc,excepted_endpoints,4324
atsugi_pc,exceptions,10
atsugi_pc,hold_slack_ns,-0.715864
atsugi_pc,max_delays_ns,12.5
atsugi_pc,period_ns,12.5
atsugi_pc,power_mw,200.709
atsugi_pc,setup_slack_ns,-2.31398
atsugi_pc,synth_cells,61108
atsugi_pc,timed_endpoints,45966
atsugi_pc,wire_length_um,3.89894e+06
