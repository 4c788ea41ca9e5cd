name,figure,value
minuet_mmu,bench_hit_translations_per_cycle,4
minuet_mmu,bench_unified_hit_latency,7
minuet_mmu,bench_utlb_hit_latency,4
minuet_mmu,bench_utlb_hit_latency_3op,4
minuet_mmu,cell_area_um2,7969.89
minuet_mmu,core_area_um2,20832.5
minuet_mmu,die_area_um2,21498.5
minuet_mmu,excepted_endpoints,386
minuet_mmu,exceptions,17
minuet_mmu,hold_slack_ns,0.012968
minuet_mmu,max_delays_ns,1.764
minuet_mmu,period_ns,1.176
minuet_mmu,power_mw,38.3675
minuet_mmu,setup_slack_ns,0.025713
minuet_mmu,synth_cells,43618
minuet_mmu,timed_endpoints,38070
minuet_mmu,wire_length_um,478226
minuet_mmu_1ghz,bench_hit_translations_per_cycle,4
minuet_mmu_1ghz,bench_unified_hit_latency,7
minuet_mmu_1ghz,bench_utlb_hit_latency,4
minuet_mmu_1ghz,bench_utlb_hit_latency_3op,4
minuet_mmu_1ghz,cell_area_um2,8003.05
minuet_mmu_1ghz,core_area_um2,21025.8
minuet_mmu_1ghz,die_area_um2,21694.7
minuet_mmu_1ghz,excepted_endpoints,384
minuet_mmu_1ghz,exceptions,17
minuet_mmu_1ghz,hold_slack_ns,0.011528
minuet_mmu_1ghz,max_delays_ns,1.5
minuet_mmu_1ghz,period_ns,1
minuet_mmu_1ghz,power_mw,44.9008
minuet_mmu_1ghz,setup_slack_ns,0.013134
minuet_mmu_1ghz,synth_cells,43829
minuet_mmu_1ghz,timed_endpoints,38059
minuet_mmu_1ghz,wire_length_um,429393
minuet_mmu_b0,bench_hit_translations_per_cycle,4
minuet_mmu_b0,bench_unified_hit_latency,7
minuet_mmu_b0,bench_utlb_hit_latency,4
minuet_mmu_b0,bench_utlb_hit_latency_3op,4
minuet_mmu_b0,cell_area_um2,8045.96
minuet_mmu_b0,core_area_um2,20821.5
minuet_mmu_b0,die_area_um2,21487.2
minuet_mmu_b0,excepted_endpoints,384
minuet_mmu_b0,exceptions,17
minuet_mmu_b0,frozen_changed_pct,1.7045
minuet_mmu_b0,hold_slack_ns,0.01207
minuet_mmu_b0,max_delays_ns,1.764
minuet_mmu_b0,period_ns,1.176
minuet_mmu_b0,power_mw,38.6132
minuet_mmu_b0,setup_slack_ns,0.026054
minuet_mmu_b0,synth_cells,43829
minuet_mmu_b0,timed_endpoints,38059
minuet_mmu_b0,wire_length_um,485689
