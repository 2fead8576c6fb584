name,figure,value
ucu,bench_vectors_per_cycle,1
ucu,cell_area_um2,4265.19
ucu,core_area_um2,76151.7
ucu,die_area_um2,77158.4
ucu,excepted_endpoints,186
ucu,exceptions,12
ucu,hold_slack_ns,0.010069
ucu,max_delays_ns,1.176
ucu,period_ns,1.176
ucu,power_mw,309.673
ucu,setup_slack_ns,0.046705
ucu,synth_cells,15965
ucu,timed_endpoints,24611
ucu,wire_length_um,284118
ucu_15,bench_vectors_per_cycle,1
ucu_15,cell_area_um2,4577.22
ucu_15,core_area_um2,76151.7
ucu_15,die_area_um2,77158.4
ucu_15,excepted_endpoints,16626
ucu_15,exceptions,12
ucu_15,hold_slack_ns,0.01063
ucu_15,max_delays_ns,1.176
ucu_15,period_ns,1.176
ucu_15,power_mw,310.985
ucu_15,setup_slack_ns,0.083661
ucu_15,synth_cells,16232
ucu_15,timed_endpoints,30349
ucu_15,wire_length_um,285480
ucu_b,bench_vectors_per_cycle,1
ucu_b,cell_area_um2,4522.83
ucu_b,core_area_um2,70646.7
ucu_b,die_area_um2,71632.5
ucu_b,excepted_endpoints,186
ucu_b,exceptions,12
ucu_b,hold_slack_ns,0.010274
ucu_b,max_delays_ns,1.176
ucu_b,period_ns,1.176
ucu_b,power_mw,310.562
ucu_b,setup_slack_ns,0.060843
ucu_b,synth_cells,15965
ucu_b,timed_endpoints,24611
ucu_b,wire_length_um,309889
ucu_b950,bench_vectors_per_cycle,1
ucu_b950,cell_area_um2,4589.43
ucu_b950,core_area_um2,70646.7
ucu_b950,die_area_um2,71632.5
ucu_b950,excepted_endpoints,188
ucu_b950,exceptions,12
ucu_b950,hold_slack_ns,0.010139
ucu_b950,max_delays_ns,1.052
ucu_b950,period_ns,1.052
ucu_b950,power_mw,348.582
ucu_b950,setup_slack_ns,0.028725
ucu_b950,synth_cells,16785
ucu_b950,timed_endpoints,24871
ucu_b950,wire_length_um,287094
ucu_b950_15,bench_vectors_per_cycle,1
ucu_b950_15,cell_area_um2,4556.72
ucu_b950_15,core_area_um2,70646.7
ucu_b950_15,die_area_um2,71632.5
ucu_b950_15,excepted_endpoints,16631
ucu_b950_15,exceptions,12
ucu_b950_15,hold_slack_ns,0.009942
ucu_b950_15,max_delays_ns,1.052
ucu_b950_15,period_ns,1.052
ucu_b950_15,power_mw,348.738
ucu_b950_15,setup_slack_ns,-0.828601
ucu_b950_15,synth_cells,16722
ucu_b950_15,timed_endpoints,30352
ucu_b950_15,wire_length_um,287585
ucu_b_15,bench_vectors_per_cycle,1
ucu_b_15,cell_area_um2,4752.73
ucu_b_15,core_area_um2,70646.7
ucu_b_15,die_area_um2,71632.5
ucu_b_15,excepted_endpoints,16626
ucu_b_15,exceptions,12
ucu_b_15,hold_slack_ns,0.010627
ucu_b_15,max_delays_ns,1.176
ucu_b_15,period_ns,1.176
ucu_b_15,power_mw,312.189
ucu_b_15,setup_slack_ns,0.06748
ucu_b_15,synth_cells,16232
ucu_b_15,timed_endpoints,30349
ucu_b_15,wire_length_um,310601
ucu_b_eco1,bench_vectors_per_cycle,1
ucu_b_eco1,cell_area_um2,4588.14
ucu_b_eco1,core_area_um2,70646.7
ucu_b_eco1,die_area_um2,71632.5
ucu_b_eco1,excepted_endpoints,186
ucu_b_eco1,exceptions,12
ucu_b_eco1,hold_slack_ns,0.009973
ucu_b_eco1,max_delays_ns,1.176
ucu_b_eco1,period_ns,1.176
ucu_b_eco1,power_mw,310.667
ucu_b_eco1,setup_slack_ns,0.060843
ucu_b_eco1,synth_cells,16288
ucu_b_eco1,timed_endpoints,24867
ucu_b_eco1,wire_length_um,322840
ucu_b_eco2,bench_vectors_per_cycle,1
ucu_b_eco2,cell_area_um2,4777.02
ucu_b_eco2,core_area_um2,70646.7
ucu_b_eco2,die_area_um2,71632.5
ucu_b_eco2,excepted_endpoints,186
ucu_b_eco2,exceptions,12
ucu_b_eco2,hold_slack_ns,0.006788
ucu_b_eco2,max_delays_ns,1.176
ucu_b_eco2,period_ns,1.176
ucu_b_eco2,power_mw,311.306
ucu_b_eco2,setup_slack_ns,0.04718
ucu_b_eco2,synth_cells,16671
ucu_b_eco2,timed_endpoints,24869
ucu_b_eco2,wire_length_um,318141
ucu_b_spare,bench_vectors_per_cycle,1
ucu_b_spare,cell_area_um2,4777.02
ucu_b_spare,core_area_um2,70646.7
ucu_b_spare,die_area_um2,71632.5
ucu_b_spare,excepted_endpoints,186
ucu_b_spare,exceptions,12
ucu_b_spare,hold_slack_ns,0.006789
ucu_b_spare,max_delays_ns,1.176
ucu_b_spare,period_ns,1.176
ucu_b_spare,power_mw,311.306
ucu_b_spare,setup_slack_ns,0.047198
ucu_b_spare,synth_cells,16645
ucu_b_spare,timed_endpoints,24867
ucu_b_spare,wire_length_um,317989
ucu_eco1,bench_vectors_per_cycle,1
ucu_eco1,cell_area_um2,4330.77
ucu_eco1,core_area_um2,76151.7
ucu_eco1,die_area_um2,77158.4
ucu_eco1,excepted_endpoints,186
ucu_eco1,exceptions,12
ucu_eco1,hold_slack_ns,0.010058
ucu_eco1,max_delays_ns,1.176
ucu_eco1,period_ns,1.176
ucu_eco1,power_mw,309.78
ucu_eco1,setup_slack_ns,0.046705
ucu_eco1,synth_cells,16288
ucu_eco1,timed_endpoints,24867
ucu_eco1,wire_length_um,294609
ucu_eco2,bench_vectors_per_cycle,1
ucu_eco2,cell_area_um2,4613.56
ucu_eco2,core_area_um2,76151.7
ucu_eco2,die_area_um2,77158.4
ucu_eco2,excepted_endpoints,186
ucu_eco2,exceptions,12
ucu_eco2,hold_slack_ns,0.006439
ucu_eco2,max_delays_ns,1.176
ucu_eco2,period_ns,1.176
ucu_eco2,power_mw,310.39
ucu_eco2,setup_slack_ns,0.045508
ucu_eco2,synth_cells,16671
ucu_eco2,timed_endpoints,24869
ucu_eco2,wire_length_um,293639
ucu_slice,bench_vectors_per_cycle,1
ucu_slice,cell_area_um2,4310.17
ucu_slice,core_area_um2,11337.4
ucu_slice,die_area_um2,11953.3
ucu_slice,excepted_endpoints,0
ucu_slice,exceptions,3
ucu_slice,hold_slack_ns,0.008813
ucu_slice,period_ns,1.176
ucu_slice,power_mw,70.8102
ucu_slice,setup_slack_ns,0.060567
ucu_slice,synth_cells,21858
ucu_slice,timed_endpoints,28426
ucu_slice,wire_length_um,178291
ucu_slice_15,bench_vectors_per_cycle,1
ucu_slice_15,cell_area_um2,4473.11
ucu_slice_15,core_area_um2,11337.4
ucu_slice_15,die_area_um2,11953.3
ucu_slice_15,excepted_endpoints,0
ucu_slice_15,exceptions,2
ucu_slice_15,hold_slack_ns,0.009026
ucu_slice_15,period_ns,1.176
ucu_slice_15,power_mw,71.0032
ucu_slice_15,setup_slack_ns,0.102657
ucu_slice_15,synth_cells,22197
ucu_slice_15,timed_endpoints,36657
ucu_slice_15,wire_length_um,192972
ucu_slice_b,bench_vectors_per_cycle,1
ucu_slice_b,cell_area_um2,4328.95
ucu_slice_b,core_area_um2,10077.7
ucu_slice_b,die_area_um2,10672.6
ucu_slice_b,excepted_endpoints,0
ucu_slice_b,exceptions,3
ucu_slice_b,hold_slack_ns,0.009474
ucu_slice_b,period_ns,1.176
ucu_slice_b,power_mw,70.9094
ucu_slice_b,setup_slack_ns,0.06034
ucu_slice_b,synth_cells,21858
ucu_slice_b,timed_endpoints,28426
ucu_slice_b,wire_length_um,207405
ucu_slice_b950,bench_vectors_per_cycle,1
ucu_slice_b950,cell_area_um2,4326.43
ucu_slice_b950,core_area_um2,10077.7
ucu_slice_b950,die_area_um2,10672.6
ucu_slice_b950,excepted_endpoints,0
ucu_slice_b950,exceptions,3
ucu_slice_b950,hold_slack_ns,0.008957
ucu_slice_b950,period_ns,1.052
ucu_slice_b950,power_mw,79.5367
ucu_slice_b950,setup_slack_ns,0.075105
ucu_slice_b950,synth_cells,21784
ucu_slice_b950,timed_endpoints,28426
ucu_slice_b950,wire_length_um,190082
ucu_slice_b950_15,bench_vectors_per_cycle,1
ucu_slice_b950_15,cell_area_um2,4477.87
ucu_slice_b950_15,core_area_um2,10077.7
ucu_slice_b950_15,die_area_um2,10672.6
ucu_slice_b950_15,excepted_endpoints,0
ucu_slice_b950_15,exceptions,2
ucu_slice_b950_15,hold_slack_ns,0.008394
ucu_slice_b950_15,period_ns,1.052
ucu_slice_b950_15,power_mw,79.6048
ucu_slice_b950_15,setup_slack_ns,0.0467
ucu_slice_b950_15,synth_cells,22175
ucu_slice_b950_15,timed_endpoints,36657
ucu_slice_b950_15,wire_length_um,199510
ucu_slice_b_15,bench_vectors_per_cycle,1
ucu_slice_b_15,cell_area_um2,4520.56
ucu_slice_b_15,core_area_um2,10077.7
ucu_slice_b_15,die_area_um2,10672.6
ucu_slice_b_15,excepted_endpoints,0
ucu_slice_b_15,exceptions,2
ucu_slice_b_15,hold_slack_ns,0.009131
ucu_slice_b_15,period_ns,1.176
ucu_slice_b_15,power_mw,71.2021
ucu_slice_b_15,setup_slack_ns,0.041411
ucu_slice_b_15,synth_cells,22197
ucu_slice_b_15,timed_endpoints,36657
ucu_slice_b_15,wire_length_um,233919
ucu_slice_b_spare,bench_vectors_per_cycle,1
ucu_slice_b_spare,cell_area_um2,4369.58
ucu_slice_b_spare,core_area_um2,10077.7
ucu_slice_b_spare,die_area_um2,10672.6
ucu_slice_b_spare,excepted_endpoints,0
ucu_slice_b_spare,exceptions,3
ucu_slice_b_spare,hold_slack_ns,0.008104
ucu_slice_b_spare,period_ns,1.176
ucu_slice_b_spare,power_mw,71.0229
ucu_slice_b_spare,setup_slack_ns,0.04287
ucu_slice_b_spare,synth_cells,21858
ucu_slice_b_spare,timed_endpoints,28426
ucu_slice_b_spare,wire_length_um,209248
ucu_slice_spare,bench_vectors_per_cycle,1
ucu_slice_spare,cell_area_um2,4316.31
ucu_slice_spare,core_area_um2,11337.4
ucu_slice_spare,die_area_um2,11953.3
ucu_slice_spare,excepted_endpoints,0
ucu_slice_spare,exceptions,3
ucu_slice_spare,hold_slack_ns,0.009364
ucu_slice_spare,period_ns,1.176
ucu_slice_spare,power_mw,70.8511
ucu_slice_spare,setup_slack_ns,0.041749
ucu_slice_spare,synth_cells,21858
ucu_slice_spare,timed_endpoints,28426
ucu_slice_spare,wire_length_um,178330
ucu_spare,bench_vectors_per_cycle,1
ucu_spare,cell_area_um2,4613.56
ucu_spare,core_area_um2,76151.7
ucu_spare,die_area_um2,77158.4
ucu_spare,excepted_endpoints,186
ucu_spare,exceptions,12
ucu_spare,hold_slack_ns,0.006455
ucu_spare,max_delays_ns,1.176
ucu_spare,period_ns,1.176
ucu_spare,power_mw,310.39
ucu_spare,setup_slack_ns,0.045606
ucu_spare,synth_cells,16645
ucu_spare,timed_endpoints,24867
ucu_spare,wire_length_um,293514
