name,figure,value
ijssel_hlr,bench_bisection_steps,6
ijssel_hlr,bench_cycles,61971
ijssel_hlr,bench_frames_end_ns,515875
ijssel_hlr,bench_frames_start_ns,120618
ijssel_hlr,bench_latency_cycles,22
ijssel_hlr,bench_pixels_per_cycle,1
ijssel_hlr,cell_area_um2,768128
ijssel_hlr,core_area_um2,1.9864e+06
ijssel_hlr,die_area_um2,2.03472e+06
ijssel_hlr,excepted_endpoints,10
ijssel_hlr,exceptions,10
ijssel_hlr,hold_slack_ns,0.050262
ijssel_hlr,latency_margin_cycles,6
ijssel_hlr,max_delays_ns,24.999
ijssel_hlr,period_ns,8.333
ijssel_hlr,power_mw,79.034
ijssel_hlr,setup_slack_ns,0.414293
ijssel_hlr,synth_cells,45446
ijssel_hlr,timed_endpoints,26038
ijssel_hlr,wire_length_um,2.2683e+06
ijssel_hlr_133,bench_bisection_steps,6
ijssel_hlr_133,bench_cycles,61971
ijssel_hlr_133,bench_frames_end_ns,464306
ijssel_hlr_133,bench_frames_start_ns,108561
ijssel_hlr_133,bench_latency_cycles,22
ijssel_hlr_133,bench_pixels_per_cycle,1
ijssel_hlr_133,cell_area_um2,815027
ijssel_hlr_133,core_area_um2,1.9864e+06
ijssel_hlr_133,die_area_um2,2.03472e+06
ijssel_hlr_133,excepted_endpoints,8
ijssel_hlr_133,exceptions,10
ijssel_hlr_133,hold_slack_ns,0.042222
ijssel_hlr_133,latency_margin_cycles,6
ijssel_hlr_133,max_delays_ns,22.5
ijssel_hlr_133,period_ns,7.5
ijssel_hlr_133,power_mw,94.2849
ijssel_hlr_133,setup_slack_ns,0.2439
ijssel_hlr_133,synth_cells,46944
ijssel_hlr_133,timed_endpoints,27719
ijssel_hlr_133,wire_length_um,2.45965e+06
ijssel_hlr_eco1,bench_bisection_steps,6
ijssel_hlr_eco1,bench_cycles,61971
ijssel_hlr_eco1,bench_frames_end_ns,515875
ijssel_hlr_eco1,bench_frames_start_ns,120618
ijssel_hlr_eco1,bench_latency_cycles,22
ijssel_hlr_eco1,bench_pixels_per_cycle,1
ijssel_hlr_eco1,cell_area_um2,768143
ijssel_hlr_eco1,core_area_um2,1.9864e+06
ijssel_hlr_eco1,die_area_um2,2.03472e+06
ijssel_hlr_eco1,excepted_endpoints,10
ijssel_hlr_eco1,exceptions,10
ijssel_hlr_eco1,hold_slack_ns,0.050256
ijssel_hlr_eco1,latency_margin_cycles,6
ijssel_hlr_eco1,max_delays_ns,24.999
ijssel_hlr_eco1,period_ns,8.333
ijssel_hlr_eco1,power_mw,79.0357
ijssel_hlr_eco1,setup_slack_ns,0.414293
ijssel_hlr_eco1,synth_cells,45583
ijssel_hlr_eco1,timed_endpoints,26038
ijssel_hlr_eco1,wire_length_um,2.2686e+06
ijssel_hlr_lp,bench_bisection_steps,6
ijssel_hlr_lp,bench_cycles,61971
ijssel_hlr_lp,bench_frames_end_ns,515875
ijssel_hlr_lp,bench_frames_start_ns,120618
ijssel_hlr_lp,bench_latency_cycles,22
ijssel_hlr_lp,bench_pixels_per_cycle,1
ijssel_hlr_lp,cell_area_um2,732533
ijssel_hlr_lp,core_area_um2,1.9864e+06
ijssel_hlr_lp,die_area_um2,2.03472e+06
ijssel_hlr_lp,excepted_endpoints,10
ijssel_hlr_lp,exceptions,10
ijssel_hlr_lp,hold_slack_ns,0.066644
ijssel_hlr_lp,latency_margin_cycles,6
ijssel_hlr_lp,max_delays_ns,24.999
ijssel_hlr_lp,period_ns,8.333
ijssel_hlr_lp,power_mw,48.2099
ijssel_hlr_lp,setup_slack_ns,0.446603
ijssel_hlr_lp,synth_cells,45602
ijssel_hlr_lp,timed_endpoints,26055
ijssel_hlr_lp,wire_length_um,2.30907e+06
