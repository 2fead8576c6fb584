name,figure,value
ucu,bench_vectors_per_cycle,1
ucu,cell_area_um2,4167.36
ucu,core_area_um2,77986.7
ucu,die_area_um2,79000.4
ucu,excepted_endpoints,186
ucu,exceptions,12
ucu,hold_slack_ns,0.009627
ucu,max_delays_ns,1.176
ucu,period_ns,1.176
ucu,power_mw,309.523
ucu,setup_slack_ns,0.016888
ucu,synth_cells,15525
ucu,timed_endpoints,24611
ucu,wire_length_um,275291
ucu_slice,bench_vectors_per_cycle,1
ucu_slice,cell_area_um2,4326.89
ucu_slice,core_area_um2,11337.4
ucu_slice,die_area_um2,11953.3
ucu_slice,excepted_endpoints,0
ucu_slice,exceptions,3
ucu_slice,hold_slack_ns,0.005208
ucu_slice,period_ns,1.176
ucu_slice,power_mw,70.787
ucu_slice,setup_slack_ns,0.067281
ucu_slice,synth_cells,21858
ucu_slice,timed_endpoints,28426
ucu_slice,wire_length_um,177033
