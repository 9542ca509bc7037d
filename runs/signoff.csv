name,figure,value
sf_slice,bench_completion_latency_cycles,3
sf_slice,bench_grant_round_trip_cycles,6
sf_slice,bench_lookup_per_kcycle,1000
sf_slice,bench_peak_requests_in_flight,18
sf_slice,bench_requests_held_in_full_tracker,25
sf_slice,bench_snoop_latency_cycles,8
sf_slice,bench_snoop_round_trip_cycles,16
sf_slice,bench_update_per_kcycle,500
sf_slice,cell_area_um2,9020.41
sf_slice,core_area_um2,25311.3
sf_slice,die_area_um2,26724
sf_slice,excepted_endpoints,28
sf_slice,exceptions,8
sf_slice,hold_slack_ns,0.011476
sf_slice,logic_power_mw,13.0008
sf_slice,multicycles,10
sf_slice,period_ns,1.25
sf_slice,power_mw,52.7274
sf_slice,setup_slack_ns,0.041642
sf_slice,synth_cells,48392
sf_slice,timed_endpoints,46536
sf_slice,wire_length_um,602232
