name,figure,value
shuffle_txs,bench_both_banks_updates_per_cycle,1
shuffle_txs,bench_cycles,18171
shuffle_txs,bench_descriptors_per_cycle,1
shuffle_txs,bench_events_per_cycle,2
shuffle_txs,bench_scan_one_slice_descriptors_per_cycle,0.5333
shuffle_txs,bench_scan_two_slices_descriptors_per_cycle,1
shuffle_txs,bench_slice_updates_per_cycle,0.5
shuffle_txs,bench_slice_updates_per_cycle_both_banks,0.88
shuffle_txs,bench_window_end_ns,7253.6
shuffle_txs,bench_window_start_ns,2989.6
shuffle_txs,cell_area_um2,12511.5
shuffle_txs,core_area_um2,403563
shuffle_txs,die_area_um2,406562
shuffle_txs,excepted_endpoints,2312
shuffle_txs,exceptions,7
shuffle_txs,hold_slack_ns,0.020102
shuffle_txs,multicycles,4
shuffle_txs,period_ns,1.06667
shuffle_txs,power_mw,313.159
shuffle_txs,setup_slack_ns,0.039951
shuffle_txs,synth_cells,42838
shuffle_txs,timed_endpoints,67660
shuffle_txs,wire_length_um,1.49951e+06
shuffle_txs_revb,bench_both_banks_updates_per_cycle,1
shuffle_txs_revb,bench_cycles,18171
shuffle_txs_revb,bench_descriptors_per_cycle,1
shuffle_txs_revb,bench_events_per_cycle,2
shuffle_txs_revb,bench_scan_one_slice_descriptors_per_cycle,0.5333
shuffle_txs_revb,bench_scan_two_slices_descriptors_per_cycle,1
shuffle_txs_revb,bench_slice_updates_per_cycle,0.5
shuffle_txs_revb,bench_slice_updates_per_cycle_both_banks,0.88
shuffle_txs_revb,bench_window_end_ns,7253.6
shuffle_txs_revb,bench_window_start_ns,2989.6
shuffle_txs_revb,cell_area_um2,12520.3
shuffle_txs_revb,core_area_um2,403563
shuffle_txs_revb,die_area_um2,406562
shuffle_txs_revb,eco_cells_changed,178
shuffle_txs_revb,eco_cells_removed,0
shuffle_txs_revb,excepted_endpoints,2312
shuffle_txs_revb,exceptions,7
shuffle_txs_revb,hold_slack_ns,0.020102
shuffle_txs_revb,multicycles,4
shuffle_txs_revb,period_ns,1.06667
shuffle_txs_revb,power_mw,313.336
shuffle_txs_revb,setup_slack_ns,0.039951
shuffle_txs_revb,synth_cells,42838
shuffle_txs_revb,timed_endpoints,67660
shuffle_txs_revb,wire_length_um,1.52113e+06
txs_slice,bench_both_banks_updates_per_cycle,1
txs_slice,bench_cycles,18171
txs_slice,bench_descriptors_per_cycle,1
txs_slice,bench_events_per_cycle,2
txs_slice,bench_scan_one_slice_descriptors_per_cycle,0.5333
txs_slice,bench_scan_two_slices_descriptors_per_cycle,1
txs_slice,bench_slice_updates_per_cycle,0.5
txs_slice,bench_slice_updates_per_cycle_both_banks,0.88
txs_slice,bench_window_end_ns,7253.6
txs_slice,bench_window_start_ns,2989.6
txs_slice,cell_area_um2,11503.8
txs_slice,core_area_um2,37123.5
txs_slice,die_area_um2,37570
txs_slice,excepted_endpoints,0
txs_slice,exceptions,2
txs_slice,hold_slack_ns,0.010586
txs_slice,period_ns,1.06667
txs_slice,power_mw,48.8831
txs_slice,setup_slack_ns,0.03722
txs_slice,synth_cells,67147
txs_slice,timed_endpoints,59892
txs_slice,wire_length_um,686357
