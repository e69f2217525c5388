name,figure,value
wtp_slice,bench_cycles,10034
wtp_slice,bench_hit_bytes_per_cycle,16
wtp_slice,bench_mbist_cycles,2570
wtp_slice,bench_mixed_hit_beats_per_cycle,1
wtp_slice,bench_r10_bytes_per_cycle,15.8
wtp_slice,bench_r10_direct_bytes_per_cycle,16
wtp_slice,bench_r10_held_bytes_per_cycle,15.03
wtp_slice,cell_area_um2,4696.17
wtp_slice,core_area_um2,26543.5
wtp_slice,die_area_um2,27982.4
wtp_slice,excepted_endpoints,0
wtp_slice,exceptions,6
wtp_slice,hold_slack_ns,0.010905
wtp_slice,period_ns,0.941
wtp_slice,power_mw,61.114
wtp_slice,setup_slack_ns,0.020557
wtp_slice,synth_cells,25611
wtp_slice,timed_endpoints,54700
wtp_slice,wire_length_um,286163
