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
sf_slice-inject_handshake,bench_completion_latency_cycles,3
sf_slice-inject_handshake,bench_grant_round_trip_cycles,6
sf_slice-inject_handshake,bench_lookup_per_kcycle,1000
sf_slice-inject_handshake,bench_peak_requests_in_flight,18
sf_slice-inject_handshake,bench_requests_held_in_full_tracker,25
sf_slice-inject_handshake,bench_snoop_latency_cycles,8
sf_slice-inject_handshake,bench_snoop_round_trip_cycles,16
sf_slice-inject_handshake,bench_update_per_kcycle,500
sf_slice-inject_handshake,cell_area_um2,9020.41
sf_slice-inject_handshake,core_area_um2,25311.3
sf_slice-inject_handshake,die_area_um2,26724
sf_slice-inject_handshake,excepted_endpoints,28
sf_slice-inject_handshake,exceptions,8
sf_slice-inject_handshake,hold_slack_ns,0.011475
sf_slice-inject_handshake,logic_power_mw,13.009
sf_slice-inject_handshake,multicycles,10
sf_slice-inject_handshake,period_ns,1.25
sf_slice-inject_handshake,power_mw,52.7357
sf_slice-inject_handshake,setup_slack_ns,0.043059
sf_slice-inject_handshake,synth_cells,48436
sf_slice-inject_handshake,timed_endpoints,46540
sf_slice-inject_handshake,wire_length_um,602625
sf_slice-payload_grid,bench_completion_latency_cycles,3
sf_slice-payload_grid,bench_grant_round_trip_cycles,6
sf_slice-payload_grid,bench_lookup_per_kcycle,1000
sf_slice-payload_grid,bench_peak_requests_in_flight,18
sf_slice-payload_grid,bench_requests_held_in_full_tracker,25
sf_slice-payload_grid,bench_snoop_latency_cycles,8
sf_slice-payload_grid,bench_snoop_round_trip_cycles,16
sf_slice-payload_grid,bench_update_per_kcycle,500
sf_slice-payload_grid,cell_area_um2,9020.41
sf_slice-payload_grid,core_area_um2,25311.3
sf_slice-payload_grid,die_area_um2,26724
sf_slice-payload_grid,excepted_endpoints,28
sf_slice-payload_grid,exceptions,8
sf_slice-payload_grid,hold_slack_ns,0.011549
sf_slice-payload_grid,logic_power_mw,13.008
sf_slice-payload_grid,multicycles,10
sf_slice-payload_grid,period_ns,1.25
sf_slice-payload_grid,power_mw,52.7347
sf_slice-payload_grid,setup_slack_ns,0.04161
sf_slice-payload_grid,synth_cells,49042
sf_slice-payload_grid,timed_endpoints,46538
sf_slice-payload_grid,wire_length_um,602396
sf_slice-uncorrected_mask,bench_completion_latency_cycles,3
sf_slice-uncorrected_mask,bench_grant_round_trip_cycles,6
sf_slice-uncorrected_mask,bench_lookup_per_kcycle,1000
sf_slice-uncorrected_mask,bench_peak_requests_in_flight,18
sf_slice-uncorrected_mask,bench_requests_held_in_full_tracker,25
sf_slice-uncorrected_mask,bench_snoop_latency_cycles,8
sf_slice-uncorrected_mask,bench_snoop_round_trip_cycles,16
sf_slice-uncorrected_mask,bench_update_per_kcycle,500
sf_slice-uncorrected_mask,cell_area_um2,9020.41
sf_slice-uncorrected_mask,core_area_um2,25311.3
sf_slice-uncorrected_mask,die_area_um2,26724
sf_slice-uncorrected_mask,excepted_endpoints,28
sf_slice-uncorrected_mask,exceptions,8
sf_slice-uncorrected_mask,hold_slack_ns,0.011549
sf_slice-uncorrected_mask,logic_power_mw,13.0078
sf_slice-uncorrected_mask,multicycles,10
sf_slice-uncorrected_mask,period_ns,1.25
sf_slice-uncorrected_mask,power_mw,52.7345
sf_slice-uncorrected_mask,setup_slack_ns,0.042131
sf_slice-uncorrected_mask,synth_cells,49042
sf_slice-uncorrected_mask,timed_endpoints,46538
sf_slice-uncorrected_mask,wire_length_um,602396
sf_slice_48,bench_completion_latency_cycles,3
sf_slice_48,bench_grant_round_trip_cycles,6
sf_slice_48,bench_long_trip_grant_round_trip_cycles,6
sf_slice_48,bench_long_trip_peak_requests_in_flight,38
sf_slice_48,bench_long_trip_snoop_round_trip_cycles,56
sf_slice_48,bench_lookup_per_kcycle,1000
sf_slice_48,bench_peak_requests_in_flight,18
sf_slice_48,bench_requests_held_in_full_tracker,49
sf_slice_48,bench_snoop_latency_cycles,8
sf_slice_48,bench_snoop_round_trip_cycles,16
sf_slice_48,bench_update_long_trip_per_kcycle,500
sf_slice_48,bench_update_per_kcycle,500
sf_slice_48,cell_area_um2,13701.1
sf_slice_48,core_area_um2,33392.4
sf_slice_48,die_area_um2,35012.3
sf_slice_48,excepted_endpoints,28
sf_slice_48,exceptions,8
sf_slice_48,hold_slack_ns,0.011128
sf_slice_48,multicycles,10
sf_slice_48,period_ns,1.25
sf_slice_48,power_mw,57.7657
sf_slice_48,setup_slack_ns,0.054533
sf_slice_48,synth_cells,76851
sf_slice_48,timed_endpoints,66488
sf_slice_48,wire_length_um,909532
sf_slice_900,bench_completion_latency_cycles,3
sf_slice_900,bench_grant_round_trip_cycles,6
sf_slice_900,bench_lookup_per_kcycle,1000
sf_slice_900,bench_peak_requests_in_flight,18
sf_slice_900,bench_requests_held_in_full_tracker,25
sf_slice_900,bench_snoop_latency_cycles,8
sf_slice_900,bench_snoop_round_trip_cycles,16
sf_slice_900,bench_update_per_kcycle,500
sf_slice_900,cell_area_um2,9033.01
sf_slice_900,core_area_um2,25311.3
sf_slice_900,die_area_um2,26724
sf_slice_900,excepted_endpoints,28
sf_slice_900,exceptions,8
sf_slice_900,hold_slack_ns,0.013824
sf_slice_900,logic_power_mw,14.637
sf_slice_900,multicycles,10
sf_slice_900,period_ns,1.111
sf_slice_900,power_mw,59.2102
sf_slice_900,setup_slack_ns,0.039223
sf_slice_900,synth_cells,48677
sf_slice_900,timed_endpoints,46312
sf_slice_900,wire_length_um,613290
