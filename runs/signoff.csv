name,figure,value
mooring_qp,bench_forward_stage_cycles,32
mooring_qp,bench_iteration_cycles,1091
mooring_qp,bench_solve_cycles,17737
mooring_qp,bench_update_cycles,19833
mooring_qp,cell_area_um2,802400
mooring_qp,core_area_um2,2.79508e+06
mooring_qp,die_area_um2,2.89849e+06
mooring_qp,excepted_endpoints,28
mooring_qp,exceptions,6
mooring_qp,hold_slack_ns,0.030867
mooring_qp,logic_power_mw,22.9664
mooring_qp,max_delays_ns,8.695
mooring_qp,period_ns,8.695
mooring_qp,power_mw,30.1107
mooring_qp,setup_slack_ns,0.042792
mooring_qp,synth_cells,37824
mooring_qp,timed_endpoints,25804
mooring_qp,wire_length_um,3.61655e+06
mooring_qp_b1,bench_forward_stage_cycles,32
mooring_qp_b1,bench_iteration_cycles,1091
mooring_qp_b1,bench_solve_cycles,17737
mooring_qp_b1,bench_update_cycles,19833
mooring_qp_b1,cell_area_um2,789509
mooring_qp_b1,core_area_um2,2.79508e+06
mooring_qp_b1,die_area_um2,2.89849e+06
mooring_qp_b1,excepted_endpoints,28
mooring_qp_b1,exceptions,6
mooring_qp_b1,hold_slack_ns,0.004888
mooring_qp_b1,logic_power_mw,22.897
mooring_qp_b1,max_delays_ns,8.695
mooring_qp_b1,period_ns,8.695
mooring_qp_b1,power_mw,30.0247
mooring_qp_b1,setup_slack_ns,0.136431
mooring_qp_b1,synth_cells,37930
mooring_qp_b1,timed_endpoints,25812
mooring_qp_b1,wire_length_um,3.58695e+06
mooring_qp_eco,bench_forward_stage_cycles,32
mooring_qp_eco,bench_iteration_cycles,1091
mooring_qp_eco,bench_solve_cycles,17737
mooring_qp_eco,bench_update_cycles,19833
mooring_qp_eco,cell_area_um2,789509
mooring_qp_eco,core_area_um2,2.79508e+06
mooring_qp_eco,die_area_um2,2.89849e+06
mooring_qp_eco,excepted_endpoints,28
mooring_qp_eco,exceptions,6
mooring_qp_eco,hold_slack_ns,0.004888
mooring_qp_eco,logic_power_mw,22.9091
mooring_qp_eco,max_delays_ns,8.695
mooring_qp_eco,period_ns,8.695
mooring_qp_eco,power_mw,30.0527
mooring_qp_eco,setup_slack_ns,0.140071
mooring_qp_eco,synth_cells,37824
mooring_qp_eco,timed_endpoints,25809
mooring_qp_eco,wire_length_um,3.58381e+06
