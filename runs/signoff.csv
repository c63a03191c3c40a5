name,figure,value
vxu,bench_cycles,11932
vxu,bench_cycles_per_op,16
vxu,cell_area_um2,831752
vxu,core_area_um2,5.39875e+06
vxu,die_area_um2,5.57578e+06
vxu,excepted_endpoints,2174
vxu,exceptions,14
vxu,hold_slack_ns,0.05267
vxu,max_delays_ns,7.299
vxu,period_ns,7.299
vxu,power_mw,130.636
vxu,setup_slack_ns,0.059873
vxu,synth_cells,28959
vxu,timed_endpoints,23468
vxu,wire_length_um,3.73099e+06
vxu_eco,bench_cycles,11932
vxu_eco,bench_cycles_per_op,16
vxu_eco,cell_area_um2,836076
vxu_eco,core_area_um2,5.39875e+06
vxu_eco,die_area_um2,5.57578e+06
vxu_eco,excepted_endpoints,2174
vxu_eco,exceptions,14
vxu_eco,hold_slack_ns,0.052727
vxu_eco,max_delays_ns,7.299
vxu_eco,period_ns,7.299
vxu_eco,power_mw,130.931
vxu_eco,setup_slack_ns,0.039337
vxu_eco,synth_cells,28959
vxu_eco,timed_endpoints,23468
vxu_eco,wire_length_um,3.95238e+06
