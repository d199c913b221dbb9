name,figure,value
rdm_slice,bench_llr_in_per_cycle,15.984
rdm_slice,cell_area_um2,7129.71
rdm_slice,core_area_um2,22191
rdm_slice,die_area_um2,22867.4
rdm_slice,excepted_endpoints,0
rdm_slice,exceptions,2
rdm_slice,hold_slack_ns,0.003915
rdm_slice,period_ns,0.7407
rdm_slice,power_mw,122.194
rdm_slice,setup_slack_ns,0.019242
rdm_slice,synth_cells,29134
rdm_slice,timed_endpoints,52940
rdm_slice,wire_length_um,529776
