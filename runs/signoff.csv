name,figure,value
bxtr_link,bench_retire_cycles,6.55
bxtr_link,cell_area_um2,429557
bxtr_link,core_area_um2,991566
bxtr_link,die_area_um2,1.02724e+06
bxtr_link,excepted_endpoints,100
bxtr_link,exceptions,8
bxtr_link,hold_slack_ns,0.051117
bxtr_link,max_delays_ns,16.666
bxtr_link,period_ns,16.666
bxtr_link,power_mw,5.31988
bxtr_link,setup_slack_ns,1.16222
bxtr_link,synth_cells,14307
bxtr_link,timed_endpoints,22510
bxtr_link,wire_length_um,1.91921e+06
bxtr_top,bench_retire_cycles,6.55
bxtr_top,cell_area_um2,693885
bxtr_top,core_area_um2,6.75137e+06
bxtr_top,die_area_um2,6.88353e+06
bxtr_top,excepted_endpoints,11299
bxtr_top,exceptions,20
bxtr_top,hold_slack_ns,0.050322
bxtr_top,max_delays_ns,87.156
bxtr_top,period_ns,8.333
bxtr_top,power_mw,57.84
bxtr_top,setup_slack_ns,0.106198
bxtr_top,synth_cells,22037
bxtr_top,timed_endpoints,34875
bxtr_top,wire_length_um,3.72921e+06
