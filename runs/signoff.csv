name,figure,value
vxu,bench_cycles,11932
vxu,bench_cycles_per_op,16
vxu,cell_area_um2,841450
vxu,core_area_um2,5.39875e+06
vxu,die_area_um2,5.57578e+06
vxu,excepted_endpoints,2150
vxu,exceptions,14
vxu,hold_slack_ns,0.089965
vxu,max_delays_ns,7.299
vxu,period_ns,7.299
vxu,power_mw,131.485
vxu,setup_slack_ns,0.07074
vxu,synth_cells,29741
vxu,timed_endpoints,23456
vxu,wire_length_um,3.70324e+06
