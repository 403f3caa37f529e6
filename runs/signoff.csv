name,figure,value
kindersley_tlb,bench_hit_latency_cycles,9
kindersley_tlb,bench_lookups_per_kcycle,4000
kindersley_tlb,cell_area_um2,3946.7
kindersley_tlb,core_area_um2,217812
kindersley_tlb,die_area_um2,220042
kindersley_tlb,die_aspect_ratio,2.45866
kindersley_tlb,excepted_endpoints,584
kindersley_tlb,exceptions,18
kindersley_tlb,hold_slack_ns,0.007813
kindersley_tlb,max_delays_ns,0.909
kindersley_tlb,period_ns,0.909
kindersley_tlb,power_mw,170.483
kindersley_tlb,setup_slack_ns,0.016618
kindersley_tlb,synth_cells,11220
kindersley_tlb,timed_endpoints,35678
kindersley_tlb,wire_length_um,753746
tlb_slice,bench_hit_latency_cycles,9
tlb_slice,bench_lookups_per_kcycle,4000
tlb_slice,cell_area_um2,3736.42
tlb_slice,core_area_um2,19521.4
tlb_slice,die_area_um2,20512.4
tlb_slice,excepted_endpoints,0
tlb_slice,exceptions,11
tlb_slice,hold_slack_ns,0.008132
tlb_slice,period_ns,0.909
tlb_slice,power_mw,19.7537
tlb_slice,setup_slack_ns,0.027409
tlb_slice,synth_cells,20347
tlb_slice,timed_endpoints,23927
tlb_slice,wire_length_um,305906
