name,figure,value
sf_slice,bench_completion_latency_cycles,3
sf_slice,bench_grant_round_trip_cycles,6
sf_slice,bench_lookup_per_kcycle,1000
sf_slice,bench_peak_requests_in_flight,18
sf_slice,bench_requests_held_in_full_tracker,25
sf_slice,bench_snoop_latency_cycles,8
sf_slice,bench_snoop_round_trip_cycles,16
sf_slice,bench_update_per_kcycle,500
sf_slice,cell_area_um2,9442.78
sf_slice,core_area_um2,26108.9
sf_slice,die_area_um2,27543.3
sf_slice,excepted_endpoints,28
sf_slice,exceptions,8
sf_slice,hold_slack_ns,0.010353
sf_slice,multicycles,10
sf_slice,period_ns,1.25
sf_slice,power_mw,57.1982
sf_slice,setup_slack_ns,0.04802
sf_slice,synth_cells,52915
sf_slice,timed_endpoints,44874
sf_slice,wire_length_um,637472
