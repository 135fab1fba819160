name,figure,value
lumut_fh,bench_backpressure_cycles,0
lumut_fh,bench_feed_gbps,102.03
lumut_fh,bench_lookup_latency_cycles,6
lumut_fh,cell_area_um2,8583.36
lumut_fh,core_area_um2,141872
lumut_fh,die_area_um2,143505
lumut_fh,excepted_endpoints,3314
lumut_fh,exceptions,16
lumut_fh,hold_slack_ns,0.0098
lumut_fh,max_delays_ns,0.853333
lumut_fh,period_ns,0.853333
lumut_fh,power_mw,157.604
lumut_fh,setup_slack_ns,0.010413
lumut_fh,synth_cells,45287
lumut_fh,timed_endpoints,52833
lumut_fh,wire_length_um,1.18726e+06
