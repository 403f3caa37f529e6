name,figure,value
kindersley_tlb,bench_hit_latency_cycles,9
kindersley_tlb,bench_lookups_per_kcycle,4000
kindersley_tlb,cell_area_um2,3917.69
kindersley_tlb,core_area_um2,217876
kindersley_tlb,die_area_um2,220107
kindersley_tlb,die_aspect_ratio,2.45939
kindersley_tlb,excepted_endpoints,610
kindersley_tlb,exceptions,18
kindersley_tlb,hold_slack_ns,0.008093
kindersley_tlb,max_delays_ns,0.909
kindersley_tlb,period_ns,0.909
kindersley_tlb,power_mw,110.299
kindersley_tlb,setup_slack_ns,0.013328
kindersley_tlb,synth_cells,11220
kindersley_tlb,timed_endpoints,35489
kindersley_tlb,wire_length_um,752882
tlb_slice,bench_hit_latency_cycles,9
tlb_slice,bench_lookups_per_kcycle,4000
tlb_slice,cell_area_um2,3750.4
tlb_slice,core_area_um2,19527.6
tlb_slice,die_area_um2,20518.8
tlb_slice,excepted_endpoints,0
tlb_slice,exceptions,11
tlb_slice,hold_slack_ns,0.007943
tlb_slice,period_ns,0.909
tlb_slice,power_mw,12.2559
tlb_slice,setup_slack_ns,0.016577
tlb_slice,synth_cells,20451
tlb_slice,timed_endpoints,24086
tlb_slice,wire_length_um,289601
