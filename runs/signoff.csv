name,figure,value
jd_top,bench_slot_cycles,51152
jd_top,cell_area_um2,1.32084e+06
jd_top,core_area_um2,3.6778e+06
jd_top,die_area_um2,3.76316e+06
jd_top,die_aspect,1.50017
jd_top,excepted_endpoints,8
jd_top,exceptions,7
jd_top,hold_slack_ns,0.046281
jd_top,max_delays_ns,2
jd_top,period_ns,8.333
jd_top,power_mw,61.0063
jd_top,setup_slack_ns,0.102464
jd_top,synth_cells,143523
jd_top,timed_endpoints,36843
jd_top,wire_length_um,4.12502e+06
