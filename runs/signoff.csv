name,figure,value
minuet_mmu,bench_hit_translations_per_cycle,4
minuet_mmu,bench_unified_hit_latency,7
minuet_mmu,bench_utlb_hit_latency,4
minuet_mmu,bench_utlb_hit_latency_3op,4
minuet_mmu,cell_area_um2,8271.53
minuet_mmu,core_area_um2,21025.8
minuet_mmu,die_area_um2,21694.7
minuet_mmu,excepted_endpoints,392
minuet_mmu,exceptions,17
minuet_mmu,hold_slack_ns,0.010304
minuet_mmu,max_delays_ns,1.764
minuet_mmu,period_ns,1.176
minuet_mmu,power_mw,38.7612
minuet_mmu,setup_slack_ns,0.162751
minuet_mmu,synth_cells,44564
minuet_mmu,timed_endpoints,38121
minuet_mmu,wire_length_um,483338
