name,figure,value
vxu,bench_cycles,11932
vxu,bench_cycles_per_op,16
vxu,cell_area_um2,825423
vxu,core_area_um2,5.39875e+06
vxu,die_area_um2,5.57578e+06
vxu,excepted_endpoints,2124
vxu,exceptions,14
vxu,hold_slack_ns,0.042895
vxu,max_delays_ns,7.299
vxu,period_ns,7.299
vxu,power_mw,131.411
vxu,setup_slack_ns,0.087016
vxu,synth_cells,28756
vxu,timed_endpoints,23428
vxu,wire_length_um,3.6981e+06
