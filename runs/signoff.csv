name,figure,value
lumut_fh,bench_backpressure_cycles,0
lumut_fh,bench_feed_gbps,102.03
lumut_fh,bench_lookup_latency_cycles,6
lumut_fh,cell_area_um2,8550.12
lumut_fh,core_area_um2,141872
lumut_fh,die_area_um2,143505
lumut_fh,excepted_endpoints,3314
lumut_fh,exceptions,16
lumut_fh,hold_slack_ns,0.010588
lumut_fh,max_delays_ns,0.853333
lumut_fh,period_ns,0.853333
lumut_fh,power_mw,157.191
lumut_fh,setup_slack_ns,0.014975
lumut_fh,synth_cells,45235
lumut_fh,timed_endpoints,52595
lumut_fh,wire_length_um,1.1851e+06
