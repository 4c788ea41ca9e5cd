name,figure,value
minuet_mmu,bench_hit_translations_per_cycle,4
minuet_mmu,bench_unified_hit_latency,7
minuet_mmu,bench_utlb_hit_latency,4
minuet_mmu,bench_utlb_hit_latency_3op,4
minuet_mmu,cell_area_um2,7969.37
minuet_mmu,core_area_um2,20832.5
minuet_mmu,die_area_um2,21498.5
minuet_mmu,excepted_endpoints,386
minuet_mmu,exceptions,17
minuet_mmu,hold_slack_ns,0.013253
minuet_mmu,max_delays_ns,1.764
minuet_mmu,period_ns,1.176
minuet_mmu,power_mw,38.3578
minuet_mmu,setup_slack_ns,0.025813
minuet_mmu,synth_cells,43618
minuet_mmu,timed_endpoints,38070
minuet_mmu,wire_length_um,478362
minuet_mmu_1ghz,bench_hit_translations_per_cycle,4
minuet_mmu_1ghz,bench_unified_hit_latency,7
minuet_mmu_1ghz,bench_utlb_hit_latency,4
minuet_mmu_1ghz,bench_utlb_hit_latency_3op,4
minuet_mmu_1ghz,cell_area_um2,8018.52
minuet_mmu_1ghz,core_area_um2,21025.8
minuet_mmu_1ghz,die_area_um2,21694.7
minuet_mmu_1ghz,excepted_endpoints,386
minuet_mmu_1ghz,exceptions,17
minuet_mmu_1ghz,hold_slack_ns,0.010893
minuet_mmu_1ghz,max_delays_ns,1.5
minuet_mmu_1ghz,period_ns,1
minuet_mmu_1ghz,power_mw,44.8394
minuet_mmu_1ghz,setup_slack_ns,0.014097
minuet_mmu_1ghz,synth_cells,43618
minuet_mmu_1ghz,timed_endpoints,38070
minuet_mmu_1ghz,wire_length_um,445456
minuet_mmu_b0,bench_hit_translations_per_cycle,4
minuet_mmu_b0,bench_unified_hit_latency,7
minuet_mmu_b0,bench_utlb_hit_latency,4
minuet_mmu_b0,bench_utlb_hit_latency_3op,4
minuet_mmu_b0,cell_area_um2,7974.65
minuet_mmu_b0,core_area_um2,20832.5
minuet_mmu_b0,die_area_um2,21498.5
minuet_mmu_b0,excepted_endpoints,386
minuet_mmu_b0,exceptions,17
minuet_mmu_b0,frozen_changed_pct,0.733976
minuet_mmu_b0,hold_slack_ns,0.013253
minuet_mmu_b0,max_delays_ns,1.764
minuet_mmu_b0,period_ns,1.176
minuet_mmu_b0,power_mw,38.4559
minuet_mmu_b0,setup_slack_ns,0.025732
minuet_mmu_b0,synth_cells,43618
minuet_mmu_b0,timed_endpoints,38070
minuet_mmu_b0,wire_length_um,480493
