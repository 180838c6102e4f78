name,figure,value
txs_slice,bench_cycles,18025
txs_slice,bench_descriptors_per_cycle,1
txs_slice,bench_events_per_cycle,1.9843
txs_slice,bench_slice_updates_per_cycle,0.5
txs_slice,bench_window_end_ns,7253.6
txs_slice,bench_window_start_ns,2989.6
txs_slice,cell_area_um2,10977.1
txs_slice,core_area_um2,36704.9
txs_slice,die_area_um2,37570
txs_slice,excepted_endpoints,0
txs_slice,exceptions,2
txs_slice,hold_slack_ns,0.007836
txs_slice,period_ns,1.06667
txs_slice,power_mw,47.7155
txs_slice,setup_slack_ns,0.053227
txs_slice,synth_cells,66019
txs_slice,timed_endpoints,56706
txs_slice,wire_length_um,687850
