Release 1.1, second seed
========================

Release 1.0 and the first 1.1 runs signed off at the default seed only, so the
DRC deck had seen 47 of the die's 231 windows and the bench had met one draw
of 30 mutants and 20 control mutants. We ran one whole sign-off of each 1.1
revision at ``--seed 7`` on the layouts of the release-bar runs (commit
0db0127, ``build/signoff_a0_seed`` and ``build/signoff_b0_seed``)::

   signoff run signoff/minuet_mmu.toml --seed 7 --out build/signoff_a0_seed -j 8
   signoff run signoff/minuet_mmu_b0.toml --seed 7 --out build/signoff_b0_seed -j 8

What the seed found
-------------------

Every check passed but the mutants, on both revisions (runs a0-seed-1.1 and
b0-seed-1.1)::

   PASS  drc          3 of 3 items passed, 910 s
           note: the deck ran on 47 of the die's 231 windows; --seed draws others
           note: 30854 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  rtl          7 of 7 items passed, 487 s
   PASS  gatesim      24 of 24 items passed, 881 s
   FAIL  mutants      1 of 2 items passed, 1085 s
   SIGNOFF FAIL minuet_mmu (not signed off): 30 passed; failed: mutants

   all:     80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent, 2 set aside)

B0 gave the same draw and the same survivors, since the RTL and bench are the
same; its DRC windows passed too (32,346 markers in the 12 rules that stock
blocks break). The other DRC windows found nothing to fix. The mutant bar,
though, was met at the default seed only by the luck of the draw: the bench
had gaps that a second draw of 30 found six of.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - No.
     - Mutant
     - Outcome
   * - 3
     - ``mmu_miss_unit.sv:316``: ``way_match[1]`` inverted in ``|way_match``,
       in the unified TLB's fill way
     - Test added (``+test=ahb``): after a FLUSH, a load caches page A
       and a load caches a clean page B in the next way of the same set,
       then a store to B sets its D bit. Inspection of the set must show B
       once, in its way, with D set, and the other ways empty. With the
       mutant the refill went to way 2 and the set held B twice.
   * - 5
     - ``mmu_core_regs.sv:51``: bit 7 of parity counter 1 stuck at 0
     - Test added (``+test=ahb``): 258 rounds of PARITY_INJECT on the
       page-directory cache, each found by the next walk under the same PDE.
       PARITY_COUNT must read 0x8000 after 128 errors and saturate at
       0xFF00. With the mutant it read 0x0000 after 128.
   * - 6
     - ``mmu_lane_limit.sv:41``: ``ea[7]`` stuck at 1 in ``&ea[15:4]`` of the
       store lane's expand-down check
     - Test added (``+test=segment``): expand-down segments with a 16-bit
       bound (ES and SS) and a 32-bit bound (GS) on both load ports and the
       store port, for sizes 2 to 16, with one access that starts in the line
       whose address bits are all set but one and ends on the next line, and
       accesses that end on the bound and one byte past it. With the mutant
       applied, ``+test=segment`` failed: stores at offsets with bits 15:4
       at 0xFF7 that end in the next line were answered with GP_LIMIT (ES)
       and SS_LIMIT (SS).
   * - 10
     - ``mmu_large_tlb.sv:162``: an invalidation of one page does not drop
       large-page entry 2
     - Test added (``+test=invalidate``): after a FLUSH, 16 large pages
       fill the whole 4 MB array; each is then remapped, dropped by INVLPG
       and accessed again, and the reference model expects the new frame.
       With the mutant one access returned the old frame.
   * - 11
     - ``mmu_unified_tlb.sv:119``: ``~by_way_q`` inverted, so no lookup hits
       the unified TLB
     - The mutant acts on way 3 only. Test added (``+test=walk``): four
       pages fill the four ways of one unified-TLB set, 64 other pages push
       them out of the micro-TLB, and each of the four must then answer in
       at most 7 cycles with no L2 request (a page that stays in the
       micro-TLB is retried, and one that never leaves it fails). With the
       mutant the page in way 3 answered in 19 cycles after a walk.
   * - 18
     - ``mmu_seg_regs.sv:82``: bit 241 of the fetch lane's segment registers
       stuck at 1
     - Equivalent. Bit 241 is the S bit of DS. Reset loads S = 1, real-mode
       and null-selector loads keep it, and a protected-mode load of a
       descriptor with S = 0 into DS faults and writes nothing, so DS.S is 1
       in every reachable state and the fetch lane's copy never differs.
   * - 91 (control)
     - ``mmu_pdc.sv:146``: a parity error in way 0 of the page-directory
       cache does not drop the entry
     - Test added (``+test=ahb``): one injected error and four accesses
       under the same PDE must count exactly one error (PARITY_COUNT
       0x0100), once with the bad entry in way 0 and once, behind another
       PDE of its set, in way 1. With the mutant the count was 0x0300.
   * - 98 (control)
     - ``mmu_pdc.sv:115``: ``read_valid`` inverted as the load enable of
       ``index_q``
     - Equivalent. With the mutant, ``index_q`` takes the lookup index
       of the cycle before the lookup, and it is compared only in the cycle
       after one. The index is the miss unit's ``job_vpn``, which changes
       only on leaving IDLE or on the second page of a crossing access, and
       neither can fall on the edge into a walk request. Lookups are never
       back to back, so both versions compare the same index.
   * - 105 (control)
     - ``mmu_ahb_core_side.sv:44``: ``armed_q`` inverted
     - Test added (``+test=core_reset``): a PARITY_INJECT write waits in
       the core behind a held miss, and ``rst_n`` falls just after a
       ``fab_clk`` edge for two ``clk`` edges. The write must end with
       ERROR and have no effect (PARITY_COUNT 0 after a walk through the
       page-directory cache). With the mutant the core took the stale
       request after the reset and the count read 0x0100.
   * - 109 (control)
     - ``mmu_miss_unit.sv:661``: the inspection request inverted into
       ``inspect_req_q``
     - Equivalent within the specification. The mutant turns the
       rising-edge detect of the inspection request into a check that the
       request was high in this cycle and the last. The request stays high
       until the read completes, so every inspection read still starts
       exactly once, one core cycle later. The specification fixes neither
       the wait states of a core-domain AHB access nor when an inspection
       read falls against a background fill.

After the new cases
-------------------

The new cases landed at commit e78aca5 (tb/mmu_test_pkg.sv only; the RTL is
unchanged). Each was seen to fail with its mutant applied by hand to a copy of
the RTL, and the bench passes on the real RTL (16 of 16 runs). The mutants
alone at the same seed, on that commit (``signoff run signoff/minuet_mmu.toml
--only mutants --seed 7``, ``build/mutants_seed7``)::

   PASS  mutants      2 of 2 items passed, 247 s
           note: survivor 18 (all): rtl/mmu_seg_regs.sv:82: g_lane[0].u_lane.seg_regs[241] stuck at 1
           note: survivor 98 (control): rtl/mmu_pdc.sv:115: u_walker.u_pdc.read_valid inverted ...
           note: survivor 109 (control): rtl/mmu_miss_unit.sv:661: u_core_regs.miss_inspect_req inverted ...

   all:     96.7 % (at least 85), 29 of 30 caught
   control: 90 % (at least 70), 18 of 20 caught

.. list-table::
   :header-rows: 1

   * - Draw at seed 7
     - Before (a0-seed-1.1)
     - After (commit e78aca5)
   * - all mutants
     - 24 of 30 (80%), FAIL
     - 29 of 30 (96.7%)
   * - control mutants
     - 16 of 20 (80%)
     - 18 of 20 (90%)

The three survivors are those with equivalence reasoning above. We then ran
the whole sign-off of each revision at seed 7 again, at commit 3f677e5 (the
bench of e78aca5, the same layouts; runs a0-seed2-1.1 and b0-seed2-1.1 in
``build/signoff_a0_seed2`` and ``build/signoff_b0_seed2``)::

   A0  PASS  mutants      2 of 2 items passed   (29 of 30, control 18 of 20)
       SIGNOFF PASS minuet_mmu: 31 passed; not applicable: antenna, rebuilt, levels
   B0  PASS  mutants      2 of 2 items passed   (29 of 30, control 18 of 20)
       SIGNOFF PASS minuet_mmu_b0: 31 passed; not applicable: antenna, rebuilt, levels

Not run: any third seed.

Weaknesses that the new cases left, found while writing them: the unified-TLB
and descriptor-cache parity counts never pass 2, expand-up limits are not swept
bit by bit below the limit, nothing but the new directed case looks for a tag
held twice in a unified-TLB set, the workload's unified-TLB probes see way 0
only, the bench model's parity-count fields are unused (the counts are checked
against constants in the cases), and a failing bench run ends with ``BENCH
FAIL`` from ``$display`` and exit status 0, which sign-off reads but a caller
that judges the exit status alone would not.
