name,figure,value
jember_warp,bench_angle0_fills,700
jember_warp,bench_angle0_px_per_kcycle,954
jember_warp,bench_angle45_fills,684
jember_warp,bench_angle45_px_per_kcycle,944
jember_warp,bench_angle60_fills,679
jember_warp,bench_angle60_px_per_kcycle,939
jember_warp,bench_angle90_fills,700
jember_warp,bench_angle90_px_per_kcycle,906
jember_warp,bench_hit_latency_cycles,11
jember_warp,bench_idle_end_ns,337573
jember_warp,bench_idle_start_ns,297574
jember_warp,bench_sustained_end_ns,586560
jember_warp,bench_sustained_fills,677
jember_warp,bench_sustained_px_per_kcycle,949
jember_warp,bench_sustained_stall_cycles,1278
jember_warp,bench_sustained_stalled_requests,7
jember_warp,bench_sustained_start_ns,294476
jember_warp,bench_wide1920_fills,1648
jember_warp,bench_wide1920_px_per_kcycle,574
jember_warp,bench_wide512_fills,204
jember_warp,bench_wide512_px_per_kcycle,897
jember_warp,cell_area_um2,1.16157e+06
jember_warp,core_area_um2,3.15457e+06
jember_warp,die_area_um2,3.23734e+06
jember_warp,die_aspect,1.60013
jember_warp,excepted_endpoints,20982
jember_warp,exceptions,5
jember_warp,hold_slack_ns,0.05036
jember_warp,max_delays_ns,47.52
jember_warp,period_ns,7.52
jember_warp,power_mw,122.573
jember_warp,setup_slack_ns,0.081377
jember_warp,synth_cells,113799
jember_warp,timed_endpoints,46131
jember_warp,wire_length_um,4.5908e+06
