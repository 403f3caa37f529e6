name,figure,value
kindersley_tlb,bench_hit_latency_cycles,9
kindersley_tlb,bench_lookups_per_kcycle,4000
kindersley_tlb,cell_area_um2,3802.96
kindersley_tlb,core_area_um2,217876
kindersley_tlb,die_area_um2,220107
kindersley_tlb,die_aspect_ratio,2.45939
kindersley_tlb,excepted_endpoints,588
kindersley_tlb,exceptions,18
kindersley_tlb,hold_slack_ns,0.001973
kindersley_tlb,max_delays_ns,0.909
kindersley_tlb,period_ns,0.909
kindersley_tlb,power_mw,108.652
kindersley_tlb,setup_slack_ns,0.015943
kindersley_tlb,synth_cells,11283
kindersley_tlb,timed_endpoints,35504
kindersley_tlb,wire_length_um,751152
tlb_slice,bench_hit_latency_cycles,9
tlb_slice,bench_lookups_per_kcycle,4000
tlb_slice,cell_area_um2,3587.6
tlb_slice,core_area_um2,19527.6
tlb_slice,die_area_um2,20518.8
tlb_slice,excepted_endpoints,0
tlb_slice,exceptions,11
tlb_slice,hold_slack_ns,0.003519
tlb_slice,period_ns,0.909
tlb_slice,power_mw,12.0761
tlb_slice,setup_slack_ns,0.012278
tlb_slice,synth_cells,20451
tlb_slice,timed_endpoints,24089
tlb_slice,wire_length_um,290340
