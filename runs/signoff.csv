name,figure,value
rrg,bench_ack_to_rdreq_cycles,8
rrg,bench_cmp_to_hdr_cycles,9
rrg,bench_egress_bytes_per_cycle,64
rrg,cell_area_um2,13724.8
rrg,core_area_um2,35831.8
rrg,die_area_um2,37492.8
rrg,excepted_endpoints,2684
rrg,exceptions,14
rrg,hold_slack_ns,0.008995
rrg,max_delays_ns,11.176
rrg,period_ns,1.176
rrg,power_mw,61.4351
rrg,setup_slack_ns,0.043911
rrg,synth_cells,59920
rrg,timed_endpoints,80610
rrg,wire_length_um,850297
rrg_eco1,bench_ack_to_rdreq_cycles,8
rrg_eco1,bench_cmp_to_hdr_cycles,9
rrg_eco1,bench_egress_bytes_per_cycle,64
rrg_eco1,cell_area_um2,15162.6
rrg_eco1,core_area_um2,33844.6
rrg_eco1,die_area_um2,35459.4
rrg_eco1,excepted_endpoints,2692
rrg_eco1,exceptions,14
rrg_eco1,hold_slack_ns,0.006751
rrg_eco1,max_delays_ns,11.176
rrg_eco1,period_ns,1.176
rrg_eco1,power_mw,78.0548
rrg_eco1,setup_slack_ns,0.105737
rrg_eco1,synth_cells,64993
rrg_eco1,timed_endpoints,79490
rrg_eco1,wire_length_um,967614
