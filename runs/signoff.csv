name,figure,value
qru,bench_update_cycles,227
qru,cell_area_um2,1.63374e+06
qru,core_area_um2,5.54591e+06
qru,die_area_um2,5.67167e+06
qru,excepted_endpoints,8
qru,exceptions,6
qru,hold_slack_ns,0.024357
qru,max_delays_ns,8.696
qru,period_ns,8.696
qru,power_mw,65.0517
qru,setup_slack_ns,0.040457
qru,synth_cells,74375
qru,timed_endpoints,43006
qru,wire_length_um,7.48139e+06
