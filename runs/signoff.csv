name,figure,value
mooring_qp,bench_forward_stage_cycles,32
mooring_qp,bench_iteration_cycles,1091
mooring_qp,bench_solve_cycles,17737
mooring_qp,bench_update_cycles,19833
mooring_qp,cell_area_um2,731408
mooring_qp,core_area_um2,2.78515e+06
mooring_qp,die_area_um2,2.88838e+06
mooring_qp,excepted_endpoints,24
mooring_qp,exceptions,6
mooring_qp,hold_slack_ns,-0.000867
mooring_qp,max_delays_ns,8.695
mooring_qp,period_ns,8.695
mooring_qp,power_mw,39.1082
mooring_qp,setup_slack_ns,-0.593499
mooring_qp,synth_cells,37321
mooring_qp,timed_endpoints,25477
mooring_qp,wire_length_um,3.55755e+06
