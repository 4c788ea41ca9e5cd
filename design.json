{
  "top": "minuet_mmu",
  "files": [
    "rtl/mmu_pkg.sv",
    "rtl/minuet_mmu.sv",
    "rtl/mmu_ahb_core_side.sv",
    "rtl/mmu_ahb_fabric_side.sv",
    "rtl/mmu_ahb_slave.sv",
    "rtl/mmu_clock_gate.sv",
    "rtl/mmu_cmd_unit.sv",
    "rtl/mmu_core_regs.sv",
    "rtl/mmu_desc_cache.sv",
    "rtl/mmu_desc_loader.sv",
    "rtl/mmu_inval_ctrl.sv",
    "rtl/mmu_l2_port.sv",
    "rtl/mmu_lane.sv",
    "rtl/mmu_lane_ea.sv",
    "rtl/mmu_lane_limit.sv",
    "rtl/mmu_lane_page.sv",
    "rtl/mmu_large_tlb.sv",
    "rtl/mmu_miss_unit.sv",
    "rtl/mmu_pdc.sv",
    "rtl/mmu_reset_sync.sv",
    "rtl/mmu_seg_regs.sv",
    "rtl/mmu_sram_256x32.sv",
    "rtl/mmu_sram_256x64.sv",
    "rtl/mmu_sram_64x28.sv",
    "rtl/mmu_stager.sv",
    "rtl/mmu_sync2.sv",
    "rtl/mmu_unified_tlb.sv",
    "rtl/mmu_utlb.sv",
    "rtl/mmu_utlb_array.sv",
    "rtl/mmu_utlb_match.sv",
    "rtl/mmu_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fab_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "minuet_mmu_tb",
    "files": [
      "tb/mmu_bench_pkg.sv",
      "tb/mmu_model_pkg.sv",
      "tb/mmu_test_pkg.sv",
      "tb/mmu_l2_model.sv",
      "tb/mmu_ahb_master.sv",
      "tb/minuet_mmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=walk",
      "+test=invalidate",
      "+test=segment",
      "+test=ahb",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=random +seed=5 +fab_period_ns=2.9"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mmu_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_translations_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The article on the 80386 memory pipeline"
    ]
  }
}
