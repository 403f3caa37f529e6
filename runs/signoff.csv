name,figure,value
tlb_slice,bench_hit_latency_cycles,9
tlb_slice,bench_lookups_per_kcycle,4000
tlb_slice,cell_area_um2,3736.33
tlb_slice,core_area_um2,19521.4
tlb_slice,die_area_um2,20512.4
tlb_slice,excepted_endpoints,0
tlb_slice,exceptions,11
tlb_slice,hold_slack_ns,0.008185
tlb_slice,period_ns,0.909
tlb_slice,power_mw,19.8285
tlb_slice,setup_slack_ns,0.017745
tlb_slice,synth_cells,20347
tlb_slice,timed_endpoints,23927
tlb_slice,wire_length_um,307193
