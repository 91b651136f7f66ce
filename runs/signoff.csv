name,figure,value
bxtr_link,bench_retire_cycles,6.582
bxtr_link,cell_area_um2,453302
bxtr_link,core_area_um2,1.01374e+06
bxtr_link,die_area_um2,1.04993e+06
bxtr_link,excepted_endpoints,116
bxtr_link,exceptions,12
bxtr_link,hold_slack_ns,-0.090013
bxtr_link,max_delays_ns,16.666
bxtr_link,period_ns,16.666
bxtr_link,power_mw,5.94204
bxtr_link,setup_slack_ns,0.267654
bxtr_link,synth_cells,14133
bxtr_link,timed_endpoints,24164
bxtr_link,wire_length_um,2.04825e+06
