name,figure,value
rdm_front,bench_front_rate_qm2_e2704,15.906
rdm_front,bench_front_rate_qm2_e3202,15.845
rdm_front,bench_llr_in_per_cycle,15.984
rdm_front,cell_area_um2,8029.48
rdm_front,core_area_um2,24114
rdm_front,die_area_um2,24811.2
rdm_front,excepted_endpoints,0
rdm_front,exceptions,1
rdm_front,hold_slack_ns,0.009497
rdm_front,period_ns,0.7407
rdm_front,power_mw,129.309
rdm_front,setup_slack_ns,0.010707
rdm_front,synth_cells,34406
rdm_front,timed_endpoints,68531
rdm_front,wire_length_um,652753
rdm_slice,bench_front_rate_qm2_e2704,15.906
rdm_slice,bench_front_rate_qm2_e3202,15.845
rdm_slice,bench_llr_in_per_cycle,15.984
rdm_slice,cell_area_um2,7050.86
rdm_slice,core_area_um2,22191
rdm_slice,die_area_um2,22867.4
rdm_slice,excepted_endpoints,0
rdm_slice,exceptions,1
rdm_slice,hold_slack_ns,0.009976
rdm_slice,period_ns,0.7407
rdm_slice,power_mw,122.579
rdm_slice,setup_slack_ns,0.022532
rdm_slice,synth_cells,29132
rdm_slice,timed_endpoints,65344
rdm_slice,wire_length_um,520784
rdm_slice.eco,bench_front_rate_qm2_e2704,15.906
rdm_slice.eco,bench_front_rate_qm2_e3202,15.845
rdm_slice.eco,bench_llr_in_per_cycle,15.984
rdm_slice.eco,cell_area_um2,7069.07
rdm_slice.eco,core_area_um2,22191
rdm_slice.eco,die_area_um2,22867.4
rdm_slice.eco,eco_instances,287
rdm_slice.eco,excepted_endpoints,0
rdm_slice.eco,exceptions,1
rdm_slice.eco,hold_slack_ns,0.009976
rdm_slice.eco,period_ns,0.7407
rdm_slice.eco,power_mw,122.6
rdm_slice.eco,setup_slack_ns,0.020993
rdm_slice.eco,synth_cells,29404
rdm_slice.eco,timed_endpoints,65344
rdm_slice.eco,wire_length_um,522106
rdm_top,bench_front_rate_qm2_e2704,15.906
rdm_top,bench_front_rate_qm2_e3202,15.845
rdm_top,bench_llr_in_per_cycle,15.984
rdm_top,cell_area_um2,6742.46
rdm_top,core_area_um2,192014
rdm_top,die_area_um2,194116
rdm_top,excepted_endpoints,52
rdm_top,exceptions,5
rdm_top,hold_slack_ns,0.008479
rdm_top,multicycles,3
rdm_top,period_ns,0.7407
rdm_top,power_mw,641.454
rdm_top,setup_slack_ns,0.008474
rdm_top,synth_cells,26848
rdm_top,timed_endpoints,70043
rdm_top,wire_length_um,789720
rdm_top.eco,bench_front_rate_qm2_e2704,15.906
rdm_top.eco,bench_front_rate_qm2_e3202,15.845
rdm_top.eco,bench_llr_in_per_cycle,15.984
rdm_top.eco,cell_area_um2,6744.88
rdm_top.eco,core_area_um2,192014
rdm_top.eco,die_area_um2,194116
rdm_top.eco,eco_instances,34
rdm_top.eco,excepted_endpoints,52
rdm_top.eco,exceptions,5
rdm_top.eco,hold_slack_ns,0.008735
rdm_top.eco,multicycles,3
rdm_top.eco,period_ns,0.7407
rdm_top.eco,power_mw,641.526
rdm_top.eco,setup_slack_ns,0.009076
rdm_top.eco,synth_cells,26906
rdm_top.eco,timed_endpoints,70043
rdm_top.eco,wire_length_um,790746
