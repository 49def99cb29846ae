name,figure,value
are_slice,bench_egress_drain_beats,150
are_slice,bench_egress_hold_accepted,14
are_slice,bench_ingress_gbps,512
are_slice,bench_slots,768
are_slice,bench_stall_alias_attempts,1
are_slice,bench_stall_attempts,1
are_slice,bench_sweep_cycles,6
are_slice,bench_verdict_latency_cycles,7
are_slice,bench_walk_probe_cycles,4400
are_slice,cell_area_um2,5571.63
are_slice,core_area_um2,25264.3
are_slice,die_area_um2,25955.6
are_slice,excepted_endpoints,0
are_slice,exceptions,2
are_slice,hold_slack_ns,0.005897
are_slice,period_ns,1
are_slice,power_mw,81.2934
are_slice,setup_slack_ns,0.033606
are_slice,sweep_over_bound_cycles,-186
are_slice,synth_cells,31579
are_slice,timed_endpoints,32718
are_slice,wire_length_um,384895
are_top,bench_ingress_gbps,4096
are_top,bench_slots,768
are_top,bench_sweep_cycles,13
are_top,bench_verdict_latency_cycles,7
are_top,cell_area_um2,2290.8
are_top,core_area_um2,240935
are_top,die_area_um2,243379
are_top,excepted_endpoints,16
are_top,exceptions,10
are_top,hold_slack_ns,0.00808
are_top,max_delays_ns,1
are_top,period_ns,1
are_top,power_mw,655.931
are_top,setup_slack_ns,0.034514
are_top,sweep_over_bound_cycles,-179
are_top,synth_cells,5592
are_top,timed_endpoints,29408
are_top,wire_length_um,357186
