name,figure,value
wtp_slice,bench_cycles,10034
wtp_slice,bench_hit_bytes_per_cycle,16
wtp_slice,bench_mbist_cycles,2570
wtp_slice,bench_mixed_hit_beats_per_cycle,1
wtp_slice,bench_r10_bytes_per_cycle,15.8
wtp_slice,bench_r10_direct_bytes_per_cycle,16
wtp_slice,bench_r10_held_bytes_per_cycle,15.03
wtp_slice,cell_area_um2,4626.99
wtp_slice,core_area_um2,26543.5
wtp_slice,die_area_um2,27982.4
wtp_slice,excepted_endpoints,0
wtp_slice,exceptions,6
wtp_slice,hold_slack_ns,0.012521
wtp_slice,period_ns,0.941
wtp_slice,power_mw,61.4108
wtp_slice,setup_slack_ns,0.038911
wtp_slice,synth_cells,25646
wtp_slice,timed_endpoints,55280
wtp_slice,wire_length_um,291889
wtp_top,bench_cycles,3636
wtp_top,bench_slice_bytes_per_cycle_1_active,16
wtp_top,bench_slice_bytes_per_cycle_2_active,16
wtp_top,bench_slice_bytes_per_cycle_4_active,16
wtp_top,bench_slice_bytes_per_cycle_6_active,10.62
wtp_top,bench_tx_bytes_per_cycle,64
wtp_top,bench_tx_bytes_per_cycle_1_active,16
wtp_top,bench_tx_bytes_per_cycle_2_active,32
wtp_top,bench_tx_bytes_per_cycle_4_active,64
wtp_top,bench_tx_bytes_per_cycle_6_active,64
wtp_top,cell_area_um2,7738.73
wtp_top,core_area_um2,253196
wtp_top,die_area_um2,255970
wtp_top,excepted_endpoints,68608
wtp_top,exceptions,18
wtp_top,hold_slack_ns,0.010991
wtp_top,max_delays_ns,42.823
wtp_top,multicycles,19
wtp_top,period_ns,0.941
wtp_top,power_mw,390.466
wtp_top,setup_slack_ns,0.007173
wtp_top,synth_cells,23124
wtp_top,timed_endpoints,102548
wtp_top,wire_length_um,1.2383e+06
