name,figure,value
lda_slice,bench_digests_per_cycle,8
lda_slice,bench_export_cycles,126
lda_slice,cell_area_um2,3741.96
lda_slice,core_area_um2,10105.7
lda_slice,die_area_um2,10172.2
lda_slice,excepted_endpoints,0
lda_slice,exceptions,8
lda_slice,hold_slack_ns,0.006176
lda_slice,period_ns,0.889
lda_slice,power_mw,59.7655
lda_slice,setup_slack_ns,0.049978
lda_slice,synth_cells,22355
lda_slice,timed_endpoints,27776
lda_slice,wire_length_um,174597
lda_top,bench_digests_per_cycle,8
lda_top,bench_export_cycles,126
lda_top,cell_area_um2,4831.9
lda_top,core_area_um2,85356.9
lda_top,die_area_um2,87945.6
lda_top,excepted_endpoints,12
lda_top,exceptions,11
lda_top,hold_slack_ns,0.003179
lda_top,max_delays_ns,0.889
lda_top,period_ns,0.889
lda_top,power_mw,259.952
lda_top,setup_slack_ns,0.02781
lda_top,synth_cells,25674
lda_top,timed_endpoints,40724
lda_top,wire_length_um,341640
