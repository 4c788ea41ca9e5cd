Runs
====

One row per run that reached a stage. Slacks are worst setup (WNS, TNS) and
worst hold of ``clk`` in ``func`` at the slow corner with 5% OCV and the
specification's uncertainty. Before the clock tree the clocks are ideal, so the
hold column means little there. Overflow is that of a trial global route. Area
is the placed standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - utlb32
     - 7ca95e8
     - detailed placement
     - +86.1
     - 0
     - +0.6
     - 0
     - not routed
     - 6,712
     - `2026-12-21 placed trial <2026-12-21-placed-trial.rst>`_
   * - utlb48
     - 17207b6
     - detailed placement
     - +4.2
     - 0
     - -1.1
     - 0
     - not routed
     - 7,712
     - `2026-12-21 placed trial <2026-12-21-placed-trial.rst>`_
   * - b0-trial
     - utlb48 database
     - detailed placement, L2 pins moved
     - +151.4 (L2 paths)
     - 0
     - not timed
     - not run
     - not routed
     - 7,712 plus 799 buffers
     - `2026-12-21 placed trial <2026-12-21-placed-trial.rst>`_
   * - a0-place-2
     - 1d70df3
     - detailed placement
     - -5.6
     - -5.6
     - +0.7
     - 0
     - not routed
     - 7,719
     - `2026-12-21 placed trial <2026-12-21-placed-trial.rst>`_, last section
   * - a0-route-1
     - 67f0b94 (RTL), bc45f5c (flow)
     - GDS, whole sign-off PASS
     - +162.8 (SS, extracted)
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 8,272
     - `2026-12-21 first sign-off <2026-12-21-first-signoff.rst>`_
   * - a0-route-2
     - f10efde
     - GDS, sign-off timing only
     - +150.6 (SS, extracted)
     - 0
     - +12.1 (FF)
     - 0
     - 0
     - 8,178
     - `2026-12-21 hold buffers <2026-12-21-a0-hold-repair.rst>`_; clock skew 97.8 ps, over the target
   * - a0-route-3
     - 1f31e86
     - GDS, whole sign-off PASS
     - +125.8 (SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 8,101
     - `2026-12-21 release <2026-12-21-release.rst>`_, `hold buffers <2026-12-21-a0-hold-repair.rst>`_
   * - b0-eco-1
     - 3406089
     - ECO to GDS, whole sign-off PASS
     - +116.1 (SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 8,107
     - `2026-12-21 B0 ECO <2026-12-21-b0-eco.rst>`_
   * - a0-clean-1
     - d5cfd5d
     - clean checkout to GDS, whole sign-off PASS
     - +125.8 (SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 8,101
     - `2026-12-22 clean release run <2026-12-22-release.rst>`_; same layout as a0-route-3; release bars stopped after eight minutes
   * - b0-clean-1
     - d5cfd5d
     - ECO to GDS in that checkout, whole sign-off PASS
     - +116.1 (SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 8,107
     - `2026-12-22 clean release run <2026-12-22-release.rst>`_; same layout as b0-eco-1; release bars not reached
   * - a0-release
     - fc07a6f
     - clean checkout to GDS, whole sign-off PASS, release bars
     - +125.8 (SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 8,101
     - `2026-12-22 clean release run <2026-12-22-release.rst>`_; same layout as a0-route-3
   * - b0-release
     - fc07a6f
     - ECO to GDS in that checkout, whole sign-off PASS, release bars
     - +116.1 (SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 8,107
     - `2026-12-22 clean release run <2026-12-22-release.rst>`_; same layout as b0-eco-1
   * - a0-eco-1.1-first
     - f731d97
     - functional ECO on the 1.0 A0 database, whole sign-off FAIL (electrical, frozen)
     - not recorded
     - 0
     - not recorded
     - 0
     - not recorded
     - not recorded
     - `2026-12-22 release 1.1 <2026-12-22-release-1.1.rst>`_; first form of the ECO, replaced
   * - a0-eco-1.1
     - ae48beb
     - functional ECO on the 1.0 A0 database, whole sign-off PASS with the record
     - +125.8 (SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 8,101
     - `2026-12-22 release 1.1 <2026-12-22-release-1.1.rst>`_
   * - b0-eco-1.1
     - ae48beb
     - functional ECO on the 1.0 B0 database, whole sign-off PASS with the record
     - +116.1 (SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 8,107
     - `2026-12-22 release 1.1 <2026-12-22-release-1.1.rst>`_
   * - a0-release-1.1
     - 0db0127
     - 1.0 rebuilt and ECO in a new build folder, release bars PASS
     - +125.8 (SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 8,101
     - `2026-12-22 release 1.1 <2026-12-22-release-1.1.rst>`_; rebuilt, with the changed cells and figures of a0-eco-1.1
   * - b0-release-1.1
     - 0db0127
     - as a0-release-1.1, B0, release bars PASS
     - +116.1 (SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 8,107
     - `2026-12-22 release 1.1 <2026-12-22-release-1.1.rst>`_; rebuilt, with the changed cells and figures of b0-eco-1.1
   * - a0-seed-1.1
     - 0db0127
     - whole sign-off at seed 7, FAIL (mutants 24 of 30)
     - +125.8 (SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 8,101
     - `2026-12-22 second seed <2026-12-22-second-seed.rst>`_; layout of a0-release-1.1
   * - b0-seed-1.1
     - 0db0127
     - whole sign-off at seed 7, FAIL (mutants 24 of 30)
     - +116.1 (SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 8,107
     - `2026-12-22 second seed <2026-12-22-second-seed.rst>`_; layout of b0-release-1.1
   * - a0-clean-1.1
     - e78aca5
     - clean checkout: 1.0 rebuilt, ECO to GDS, whole sign-off PASS at the release bars
     - +125.8 (SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 8,101
     - `2026-12-22 release 1.1 <2026-12-22-release-1.1.rst>`_; layout of a0-release-1.1, byte for byte
   * - b0-clean-1.1
     - e78aca5
     - the same checkout, B0, whole sign-off PASS at the release bars
     - +116.1 (SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 8,107
     - `2026-12-22 release 1.1 <2026-12-22-release-1.1.rst>`_; layout of b0-release-1.1, byte for byte
   * - a0-seed2-1.1
     - 3f677e5
     - whole sign-off at seed 7 with the new bench cases, PASS
     - +125.8 (SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 8,101
     - `2026-12-22 second seed <2026-12-22-second-seed.rst>`_; layout of a0-clean-1.1
   * - b0-seed2-1.1
     - 3f677e5
     - whole sign-off at seed 7 with the new bench cases, PASS
     - +116.1 (SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 8,107
     - `2026-12-22 second seed <2026-12-22-second-seed.rst>`_; layout of b0-clean-1.1
   * - a0-1.2
     - 2b8a1ed
     - threshold-voltage swap on A0 1.1, finishing stage, whole sign-off PASS
     - +25.3 (SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 8,101
     - `2026-12-23 release 1.2 <2026-12-23-release-1.2.rst>`_
   * - b0-1.2
     - 2b8a1ed
     - A0 1.2's swaps on B0 1.1 at the B0 budgets, whole sign-off OPEN (one locked goal)
     - +25.5 (SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 8,107
     - `2026-12-23 release 1.2 <2026-12-23-release-1.2.rst>`_
   * - a0-clean-1.2a
     - dc61ca5
     - clean checkout: 1.0 and 1.1 rebuilt with their checksums, swap to GDS; whole sign-off FAIL (no resynthesised netlist)
     - +25.3 (SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 8,101
     - `2026-12-23 release 1.2 <2026-12-23-release-1.2.rst>`_; layout of a0-1.2, byte for byte
   * - b0-clean-1.2a
     - dc61ca5
     - the same checkout, B0, whole sign-off FAIL (the same missing file, and the open goal)
     - +25.5 (SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 8,107
     - `2026-12-23 release 1.2 <2026-12-23-release-1.2.rst>`_; layout of b0-1.2, byte for byte
   * - a0-clean-1.2
     - a314b41
     - clean checkout: 1.0 and 1.1 rebuilt with their checksums, swap to GDS, whole sign-off PASS at the release bars
     - +25.3 (SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 8,101
     - `2026-12-23 release 1.2 <2026-12-23-release-1.2.rst>`_; layout of a0-1.2, byte for byte
   * - b0-clean-1.2
     - a314b41
     - the same checkout, B0, whole sign-off at the release bars FAIL on the open goal alone
     - +25.5 (SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 8,107
     - `2026-12-23 release 1.2 <2026-12-23-release-1.2.rst>`_; layout of b0-1.2, byte for byte
   * - b0-1.2b
     - 7a424d3
     - B0 1.2, whole sign-off with the record, the late change judged against A0 1.2: PASS
     - +25.5 (SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 8,107
     - `2026-12-23 B0 late change <2026-12-23-b0-late-change.rst>`_; layout of b0-1.2
   * - b0-swap-1.2
     - 7a424d3
     - B0 1.2, ``frozen`` check alone from B0 1.1 with every layer: 25 of 25 passed
     - -
     - -
     - -
     - -
     - -
     - 8,107
     - `2026-12-23 B0 late change <2026-12-23-b0-late-change.rst>`_
   * - a0-clean-1.2b
     - 6dcba95
     - clean checkout: 1.0 to 1.2 rebuilt with their checksums, whole sign-off PASS at the release bars
     - +25.3 (SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 8,101
     - `2026-12-23 B0 late change <2026-12-23-b0-late-change.rst>`_; layout of a0-1.2, byte for byte
   * - b0-clean-1.2b
     - 6dcba95
     - the same checkout, B0, whole sign-off PASS at the release bars; the swap's ``frozen`` check passed
     - +25.5 (SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 8,107
     - `2026-12-23 B0 late change <2026-12-23-b0-late-change.rst>`_; layout of b0-1.2, byte for byte
   * - 1ghz-place-trial
     - 020b71f
     - 1 GHz grade, first layout, detailed placement and trial global route
     - -64.6
     - -
     - +1.1
     - 0
     - not routed
     - 7,713
     - `2026-12-23 1 GHz grade <2026-12-23-1ghz-grade.rst>`_
   * - 1ghz-route-trial
     - 020b71f
     - the same layout routed, sign-off timing, power and drop alone (``--only``): 9 passed
     - +114.3 (SS, extracted)
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 8,046
     - `2026-12-23 1 GHz grade <2026-12-23-1ghz-grade.rst>`_
   * - 1ghz-1.3a
     - 020b71f
     - the trial after its swap, whole sign-off FAIL: ``crossings`` (fabric reset bypass) and ``die_area_um2``
     - +15.5 (SS, extracted)
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 8,046
     - `2026-12-23 1 GHz grade <2026-12-23-1ghz-grade.rst>`_
   * - 1ghz-1.3b
     - b050d69
     - second layout after its swap, whole sign-off FAIL: ``electrical`` (slew behind a swapped scan-enable inverter)
     - -
     - -
     - -
     - 0
     - 0
     - 8,129
     - `2026-12-23 1 GHz grade <2026-12-23-1ghz-grade.rst>`_
   * - 1ghz-1.3
     - a24b70b
     - second layout, swap holding untimed cells, whole sign-off with the record: PASS
     - +15.5 (SS, extracted)
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - 8,129
     - `2026-12-23 1 GHz grade <2026-12-23-1ghz-grade.rst>`_
   * - a0-clean-1.3
     - 31084d0
     - clean checkout: 1.0 to 1.2 rebuilt with their checksums, whole sign-off PASS at the release bars
     - +25.3 (SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 8,101
     - `2026-12-23 1 GHz grade <2026-12-23-1ghz-grade.rst>`_; layout of a0-1.2, byte for byte
   * - b0-clean-1.3
     - 31084d0
     - the same checkout, B0, whole sign-off PASS at the release bars; the swap's ``frozen`` check passed
     - +25.5 (SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 8,107
     - `2026-12-23 1 GHz grade <2026-12-23-1ghz-grade.rst>`_; layout of b0-1.2, byte for byte
   * - 1ghz-clean-1.3
     - 31084d0
     - the same checkout, the 1 GHz grade from synthesis to GDS and its swap, whole sign-off PASS at the release bars
     - +15.5 (SS, extracted)
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - 8,129
     - `2026-12-23 1 GHz grade <2026-12-23-1ghz-grade.rst>`_; layout of 1ghz-1.3, byte for byte
   * - a0-base-1.4
     - 00711d9
     - A0 1.2 with 372 spare cells: sign-off ``--only`` frozen, placement, routing, antenna, DRC, LVS and timing: 11 passed
     - +23.0 (SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - -
     - `2026-12-23 release 1.4 <2026-12-23-release-1.4.rst>`_
   * - a0-1.4a
     - 00711d9
     - A0 1.4, CONTROL on the spares, whole sign-off FAIL: gatesim, equiv, rtl (inverted register copies), electrical (slew on the CONTROL nets, port taps), goals
     - +22.2 (SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 8,143
     - `2026-12-23 release 1.4 <2026-12-23-release-1.4.rst>`_
   * - a0-1.4b
     - 77897a0
     - A0 1.4 mended, whole sign-off with the record: PASS (30 passed)
     - +22.8 (SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 8,143
     - `2026-12-23 release 1.4 <2026-12-23-release-1.4.rst>`_
   * - b0-1.4b
     - 25c00e9
     - B0 1.4 (layout of 77897a0), whole sign-off with the record: PASS (30 passed); frozen_changed_pct 0.897% against A0 1.4
     - +19.5 (SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - -
     - `2026-12-23 release 1.4 <2026-12-23-release-1.4.rst>`_
   * - 1ghz-1.4c
     - a7136e9
     - Grade 1.4, CONTROL read through inverted copies off the critical command state, whole sign-off with the record: PASS (30 passed)
     - +11.4 (SS, extracted)
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - 8,171
     - `2026-12-23 release 1.4 <2026-12-23-release-1.4.rst>`_
   * - clean-1.4a
     - a7136e9
     - clean checkout, make signoff at the release bars: A0 and B0 PASS (31 passed), the grade FAIL on record (figures not yet recorded), own scripts FAIL on every 1.4 level (scan checks, skew 151.5 ps), release-1.4-equiv INCONCLUSIVE; checksums held
     - +22.8 (A0, SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 8,143
     - `2026-12-23 release 1.4 <2026-12-23-release-1.4.rst>`_
   * - a0-base-1.4b
     - 1540eba
     - A0 base with spare flops on flop-only leaves: sign-off ``--only`` frozen, placement, routing, antenna, DRC, LVS and timing: 11 passed
     - +25.3 (SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 8,143
     - `2026-12-23 release 1.4 <2026-12-23-release-1.4.rst>`_
   * - b0-base-1.4b
     - 1540eba
     - B0 base, the same subset: 11 passed
     - +17.6 (SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 8,149
     - `2026-12-23 release 1.4 <2026-12-23-release-1.4.rst>`_
   * - 1ghz-base-1.4b
     - 1540eba
     - grade base, the same subset: 11 passed
     - +11.8 (SS, extracted)
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - 8,171
     - `2026-12-23 release 1.4 <2026-12-23-release-1.4.rst>`_
   * - a0-1.4c
     - 1540eba
     - A0 1.4, CONTROL flops in chain 10, whole sign-off with the record: PASS (30 passed); own scripts passed
     - +23.7 (SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 8,143
     - `2026-12-23 release 1.4 <2026-12-23-release-1.4.rst>`_
   * - b0-1.4c
     - 1540eba
     - B0 1.4, whole sign-off with the record: PASS (30 passed), frozen_changed_pct 0.897%; own scripts passed
     - +17.5 (SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 8,149
     - `2026-12-23 release 1.4 <2026-12-23-release-1.4.rst>`_
   * - 1ghz-1.4d
     - 1540eba
     - grade 1.4, whole sign-off with the record: PASS (30 passed); own timing 8.5 ps under its 10 ps guard
     - +9.0 (SS, extracted)
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - 8,171
     - `2026-12-23 release 1.4 <2026-12-23-release-1.4.rst>`_
   * - clean-1.4b
     - 023d4e4
     - clean checkout, make release-1.4 release-1.4-check: every 1.0 to 1.4 checksum held; the grade 1.4's own timing fails (+8.5 ps, guard 10), so make signoff was not run
     - +8.5 (grade, own, SS)
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - 8,171
     - `2026-12-23 release 1.4 <2026-12-23-release-1.4.rst>`_
   * - a0-base-1.4c
     - e2278d1
     - A0 1.4 base, sign-off --only 12 checks: 11 passed
     - +25.3 (SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 8,145
     - `2026-12-23 release 1.4 <2026-12-23-release-1.4.rst>`_
   * - b0-base-1.4d
     - 4555980
     - B0 1.4 base, sign-off --only 12 checks: 11 passed
     - +25.5 (SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 8,151
     - `2026-12-23 release 1.4 <2026-12-23-release-1.4.rst>`_
   * - 1ghz-base-1.4c
     - e2278d1
     - grade 1.4 base, sign-off --only 12 checks: 10 passed, clocks failed (clock slew at TT, 60.93 ps)
     - +13.3 (SS, extracted)
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - 8,173
     - `2026-12-23 release 1.4 <2026-12-23-release-1.4.rst>`_
   * - a0-1.4d
     - e2278d1
     - A0 1.4, whole sign-off with the record: PASS (30 passed); own scripts passed
     - +21.7 (SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 8,145
     - `2026-12-23 release 1.4 <2026-12-23-release-1.4.rst>`_
   * - b0-1.4d
     - e2278d1
     - B0 1.4, whole sign-off: FAIL (frozen clock_tree against A0 1.4, 10 spare flops on other leaves); its figures, written to the record, were taken out
     - +19.2 (SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 8,151
     - `2026-12-23 release 1.4 <2026-12-23-release-1.4.rst>`_
   * - b0-1.4e
     - 4555980
     - B0 1.4, whole sign-off with the record: PASS (30 passed), frozen_changed_pct 0.896%; own scripts passed
     - +20.5 (SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 8,151
     - `2026-12-23 release 1.4 <2026-12-23-release-1.4.rst>`_
   * - 1ghz-1.4e
     - e2278d1
     - grade 1.4, whole sign-off: FAIL (clocks: clock slew 60.97 ps at TT, limit 60, at two lane spare flops); own timing +10.8 ps (guard 10); its figures were taken out of the record
     - +11.1 (SS, extracted)
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - 8,173
     - `2026-12-23 release 1.4 <2026-12-23-release-1.4.rst>`_
   * - clean-1.4c
     - b1315a2, d52c2d0
     - clean checkout on a new machine, make release-1.2 release-1.3 release-1.4 and release-1.4-check: every 1.0 to 1.4 checksum held; no make signoff
     - +10.8 (grade, own, SS)
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - 8,173
     - `2026-12-23 release 1.4 <2026-12-23-release-1.4.rst>`_
   * - a0-1.5
     - 9ca1702 (RTL), 18567ee (flow)
     - whole sign-off of A0 1.5: SIGNOFF PASS, 30 passed
     - +25.5
     - 0
     - +11.9 (FF)
     - 0
     - 0
     - 8,010
     - `2026-12-24 release 1.5 <2026-12-24-release-1.5.rst>`_
   * - b0-1.5
     - 9ca1702, 18567ee
     - whole sign-off of B0 1.5: SIGNOFF PASS, 30 passed, 1.70% changed against A0 1.5
     - +26.1
     - 0
     - +12.1 (FF)
     - 0
     - 0
     - 8,046
     - `2026-12-24 release 1.5 <2026-12-24-release-1.5.rst>`_
   * - 1ghz-1.5a
     - 9ca1702, 18567ee
     - whole sign-off of the grade 1.5: FAIL, 29 passed (structure); not recorded
     - +13.9
     - 0
     - +11.5 (FF)
     - 0
     - 0
     - 8,002
     - `2026-12-24 release 1.5 <2026-12-24-release-1.5.rst>`_
   * - 1ghz-1.5
     - 9ca1702, 0c62aea
     - whole sign-off of the grade 1.5: SIGNOFF PASS, 30 passed
     - +13.1
     - 0
     - +11.5 (FF)
     - 0
     - 0
     - 8,003
     - `2026-12-24 release 1.5 <2026-12-24-release-1.5.rst>`_
   * - clean-1.5
     - c4de892
     - clean checkout, make signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS on A0 1.5, B0 1.5 and the grade 1.5 (31 passed each), own scripts passed, EQUIVALENT, checksums held
     - +13.1 (grade)
     - 0
     - +11.5 (FF)
     - 0
     - 0
     - 8,003
     - `2026-12-24 release 1.5 <2026-12-24-release-1.5.rst>`_
   * - a0-1.6a
     - e3e7a9d (RTL), 9c0c993 (flow)
     - whole sign-off of A0 1.6: FAIL, 29 passed (crossings); not recorded
     - +26.0
     - 0
     - +11.2 (FF)
     - 0
     - 0
     - 7,988
     - `2026-12-24 release 1.6 <2026-12-24-release-1.6.rst>`_
   * - a0-1.6b
     - e3e7a9d, 6a70a91
     - whole sign-off of A0 1.6: SIGNOFF PASS, 30 passed; superseded by the spare change
     - +25.7
     - 0
     - +13.0 (FF)
     - 0
     - 0
     - 7,970
     - `2026-12-24 release 1.6 <2026-12-24-release-1.6.rst>`_
   * - b0-1.6a
     - e3e7a9d, 6a70a91
     - whole sign-off of B0 1.6: FAIL on frozen (clock tree), stopped; not recorded
     - -
     - -
     - -
     - -
     - -
     - -
     - `2026-12-24 release 1.6 <2026-12-24-release-1.6.rst>`_
   * - b0-1.6b
     - e3e7a9d, 9661c3d
     - whole sign-off of B0 1.6: SIGNOFF PASS, 30 passed; superseded by the spare change
     - +24.2
     - 0
     - +13.0 (FF)
     - 0
     - 0
     - 7,975
     - `2026-12-24 release 1.6 <2026-12-24-release-1.6.rst>`_
   * - 1ghz-1.6a
     - e3e7a9d, 9661c3d
     - whole sign-off of the grade 1.6: SIGNOFF PASS, 30 passed; own skew FAIL (80.8 / 83.0 ps); superseded
     - +13.4
     - 0
     - +10.9 (FF)
     - 0
     - 0
     - 8,020
     - `2026-12-24 release 1.6 <2026-12-24-release-1.6.rst>`_
   * - a0-1.6
     - e3e7a9d, 72449ae
     - whole sign-off of A0 1.6: SIGNOFF PASS, 30 passed; own scripts passed
     - +25.8
     - 0
     - +13.3 (FF)
     - 0
     - 0
     - 7,969
     - `2026-12-24 release 1.6 <2026-12-24-release-1.6.rst>`_
   * - b0-1.6
     - e3e7a9d, 72449ae
     - whole sign-off of B0 1.6: SIGNOFF PASS, 30 passed, 0.73% changed against A0 1.6; own scripts passed
     - +25.7
     - 0
     - +13.3 (FF)
     - 0
     - 0
     - 7,975
     - `2026-12-24 release 1.6 <2026-12-24-release-1.6.rst>`_
   * - 1ghz-1.6
     - e3e7a9d, 72449ae
     - whole sign-off of the grade 1.6: SIGNOFF PASS, 30 passed; own scripts passed
     - +14.1
     - 0
     - +10.9 (FF)
     - 0
     - 0
     - 8,019
     - `2026-12-24 release 1.6 <2026-12-24-release-1.6.rst>`_
   * - clean-1.6
     - d203e42
     - clean checkout, make signoff SIGNOFF_FLAGS=--release: every checksum held, SIGNOFF PASS on A0 1.6 and B0 1.6 (30 passed each), the grade FAIL on faults (disk full, 7 benches not compiled), then run again in the same checkout: SIGNOFF PASS, 30 passed; own scripts passed, EQUIVALENT
     - +14.1 (grade)
     - 0
     - +10.9 (FF)
     - 0
     - 0
     - 8,019
     - `2026-12-24 release 1.6 <2026-12-24-release-1.6.rst>`_
