Release 1.2: leakage recovery by threshold-voltage swap
=======================================================

Release 1.1 met setup at SS with +125.8 ps on A0 and +116.1 ps on B0, with
5,652 SLVT and 5,687 LVT cells among A0's 54,793 standard cells. At SS the
SLVT cells leaked 500.6 of the 725.5 uW of A0's standard cells (the kit's
state-average leakage, ``scripts/check_leakage.py``). Release 1.2 swaps logic
cells in place to slower flavours of themselves on each revision's routed 1.1
database, with a setup guard of 25 ps derived in the plan (Release 1.2). The
RTL stays at 416e3cd. All runs below are of commit 2b8a1ed's layouts, built by
``make release-1.2 THREADS=4`` on this machine; the layouts of later commits
had the same final DEF and netlist checksums.

Extraction
----------

The first trial timed the swap on the layout tool's own extraction. Its worst
B0 1.1 path (``l2_req_ready`` to ``u_l2_port.l2_req_addr[18]``) read 107.6 ps
against sign-off's 116.1 ps, and its A0 path 129.5 against 125.8 ps. The
SPEF that it wrote was 84 MB against sign-off's 134 MB. We now extract from
the 1.1 DEF with sign-off's own extractor and the kit's via resistances
(``flow/extract.tcl``). The same path then reads 116.4 ps on B0 and 126.9
ps on A0, within 1.1 ps of sign-off. The layout tool also keeps a margin of its
own for estimated wires. With it the worst A0 path read 49.8 ps, so the swap
and its checks take it off (``tools/extracted_hooks.tcl``). An early version
compared each cell's slack in ps with a guard in seconds, so it swapped nearly
every candidate and then restored 843 cells; the guard is now compared in ps.

Candidates and swaps
--------------------

A0 1.1 has 10,167 logic cells of SLVT or LVT. The 1,172 registers, clock gates
and clock-tree cells of those flavours are held (the plan gives the reasons).
Each candidate, SLVT first and most slack first, takes RVT or else LVT if every
path through it keeps 25 ps. On A0, 9,754 swaps held their own paths, and 13
went back for paths that they reached through a load or a slew. No driver went
over a slew or load limit. B0 1.2 tried A0 1.2's 9,741 swaps on B0 1.1 at the
B0 budgets. 86 of those cells are not in B0, which the B0 ECO removed, and
30 others held their flavour.

.. list-table:: Swaps (``vt_swap.tsv``)
   :header-rows: 1

   * - Swap
     - A0 1.2
     - B0 1.2
   * - SLVT to RVT
     - 5,376
     - 5,313
   * - SLVT to LVT
     - 100
     - 110
   * - LVT to RVT
     - 4,265
     - 4,202
   * - All
     - 9,741
     - 9,625

A flat netlist names no unit for its gates, so each swap takes the unit of the
endpoint of its worst path (the route log's ``vt_swap: unit`` lines). The 16
cells under "no constrained path" lie on no path that functional mode times.

.. list-table:: Swaps by unit
   :header-rows: 1

   * - Unit
     - A0 1.2
     - B0 1.2
   * - Lanes
     - 6,472
     - 6,451
   * - Micro-TLB
     - 932
     - 925
   * - Miss unit
     - 521
     - 521
   * - Control registers
     - 468
     - 468
   * - Walker
     - 392
     - 389
   * - L2 port
     - 228
     - 223
   * - Stager
     - 170
     - 169
   * - Descriptor loader
     - 140
     - 141
   * - Descriptor cache
     - 59
     - 59
   * - Other units
     - 73
     - 73
   * - Paths ending at ports
     - 270
     - 190
   * - No constrained path
     - 16
     - 16

The picture shows where the swaps lie on A0 1.2, as drawn by
``scripts/picture_swaps.py`` from the final DEF and the swap list. Red marks
SLVT to RVT, orange SLVT to LVT and blue LVT to RVT. Grey marks the cells that
kept their flavour, and the SRAMs are the blocks along the south edge.

.. image:: swaps_a0_1.2.png

Worst paths
-----------

Sign-off's worst setup path at SS moved from the L2 port to the lanes' linear
address stage::

   a0-release-1.1  0.1258  l2_req_ready -> u_l2_port.l2_req_addr[18]
   a0-1.2          0.0253  u_seg_regs.g_seg[0].value_q[31] -> g_lane[0].u_lane.la_next_vpn[18]
   a0-1.2          0.0258  g_lane[3].u_lane.la_addr[31] -> g_lane[3].u_lane.rsp[56]

The new worst path is the segment-base add into the next-page VPN. It still
runs through the SLVT and LVT cells that kept their flavour, the carry chain
of ``FAx1`` and ``OAI21`` gates among them::

   _48053_/Y (AOI21x1_ASAP7_75t_L)      0.4678
   _50619_/CON (FAx1_ASAP7_75t_SL)      0.5780
   remap9422/Y (OA21x2_ASAP7_75t_SL)    0.6521
   _50642_/Y (AO331x1_ASAP7_75t_SL)     0.7753
   _50705_/Y (AND4x2_ASAP7_75t_R)       1.1987
   g_lane[0].u_lane.la_next_vpn[18]/D   1.3049 arrival, slack 0.0253

Before the swap 34 of A0's 18,944 endpoints had less than 200 ps; after it
1,546 have, 711 less than 100 ps and 232 less than 50 ps. Hold at FF is
unchanged where it was tightest (+13.5 ps, ``global_bits[704]`` to
``global_bits[960]``), since swaps only slow data.

Timing of each mode at SS and FF (``make release-1.2``, own sessions)::

   A0  vt_check: func SS setup 25.1 ps (at least 25), hold 37.7 ps: PASS
   A0  vt_check: func FF setup 317.6 ps (at least 0), hold 13.5 ps: PASS
   A0  vt_check: shift SS setup 843.9 ps (at least 0), hold 37.7 ps: PASS
   A0  vt_check: shift FF setup 1013.7 ps (at least 0), hold 13.5 ps: PASS
   B0  vt_check: func SS setup 25.2 ps (at least 25), hold 38.2 ps: PASS
   B0  vt_check: func FF setup 312.2 ps (at least 0), hold 13.5 ps: PASS
   B0  vt_check: shift SS setup 844.4 ps (at least 0), hold 38.2 ps: PASS
   B0  vt_check: shift FF setup 1014.0 ps (at least 0), hold 13.5 ps: PASS

Leakage
-------

``scripts/check_leakage.py`` on the 1.1 and 1.2 routed netlists. The SRAMs'
1,031.2 uW rests on their typical-only views at every corner and is an
estimate.

.. list-table:: Standard-cell leakage (uW)
   :header-rows: 1

   * - Corner
     - A0 1.1
     - A0 1.2
     - B0 1.1
     - B0 1.2
   * - SS (0.63 V, 100 C)
     - 725.5
     - 206.9 (-71.5%)
     - 722.9
     - 210.5 (-70.9%)
   * - TT (0.7 V, 25 C)
     - 102.7
     - 19.5 (-81.0%)
     - 102.3
     - 20.0 (-80.4%)
   * - FF (0.77 V, 0 C)
     - 64.6
     - 11.8 (-81.7%)
     - 64.3
     - 12.2 (-81.1%)

The Vt mix of A0 1.2 is 53,095 RVT, 1,522 LVT and 176 SLVT cells (SLVT 0.3%),
and of B0 1.2 53,025, 1,565 and 191. Of A0 1.2's 206.9 uW at SS, the 854
LVT clock buffers take 66.1 uW and the 310 LVT and SLVT registers and clock
gates 12.8 uW. The logic cells that kept a fast flavour take 23.0 uW.

Sign-off (``leakage_power_mw`` and ``power_mw`` are of the TT workload, with
the SRAMs)::

   a0-release-1.1  leakage 1.1261 mW  power 38.93 mW
   a0-1.2          leakage 1.0485 mW  power 38.79 mW   SIGNOFF PASS, 30 passed

Changed cells and B0
--------------------

We made B0 1.2 from B0 1.1 and A0 1.2's swap list, not by running the B0
timing ECO again on A0 1.2. Running the ECO again would reroute B0's nets,
and B0 1.2 must keep every wire and place of B0 1.1 for the ``frozen`` check.
A swap chosen from B0's timing alone would differ from A0's wherever the
slacks differ and so grow the distance from A0 1.2. With A0's list tried in
A0's order at the B0 budgets, B0 refused only 30 of the swaps that its cells
could take.

Against its 1.1 database each revision added, removed and moved nothing:
A0 9,741 resized (17.78%), B0 9,625 (17.57%), each a swap in place
(``changed_cells.py --flavour-only``). Sign-off's ``frozen`` check kept the
clock tree, every place, the ports, pins, pin order, outline and every layer
from M1 to M9 with its vias (25 of 25 on A0).

B0 1.2 against A0 1.2 is 492 cells (0.90%, limit 4%): 133 added, 145
removed, 164 moved and 50 resized, which is B0's own ECO and the swaps that
the B0 budgets refused. The locked B0 goal ``frozen_changed_pct`` counts
changes against the ``[frozen]`` start, which is B0 1.1 here, and so reads
the swap itself (17.6%). It stands in the pending list with that figure,
because the late-change terms count against the A0 that B0 derives from.

Clean checkout
--------------

The first ``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--release`` from a clean checkout of commit dc61ca5, with
``build/`` empty, rebuilt both 1.0 layouts and both 1.1 layouts with their
checksums and made the 1.2 swap on each. Its final DEF and netlists equalled
those of the working build. Both whole runs then failed on a missing file::

   ERROR size         0 of 1 items passed, 0 s
           error run: files.synth: there is no file build/minuet_mmu/synth.v
   SIGNOFF FAIL minuet_mmu (not signed off): 27 passed; failed: gatesim, size, equiv, record

The resynthesised 1.1 netlist, which the configurations name as
``files.synth``, was a prerequisite of ``release-1.1`` only, and
``release-1.2`` depended on the 1.1 checksum check alone. It now depends on
``release-1.1`` too (commit a314b41). Every other check of that run passed on
A0, and on B0 every other check but the open goal. The own scripts on A0 1.2
passed; the B0 own scripts were stopped when the checkout was replaced for
the second run.

The second run, the same command from a clean checkout of commit a314b41,
took 51 minutes. It rebuilt 1.0 and 1.1 with their checksums, made the same
1.2 layouts again (final DEF and netlists equal to the working build), and
ended::

   SIGNOFF PASS minuet_mmu: 31 passed; not applicable: antenna, rebuilt, levels
   own scripts on build/minuet_mmu_a0_1.2: passed
   FAIL  goals        8 of 9 items passed, 0 s
           fail frozen_changed_pct: 17.57 (at most 4) [open: ...]
   SIGNOFF FAIL minuet_mmu_b0 (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, levels
   own scripts on build/minuet_mmu_b0_1.2: passed

A0 1.2 passed at the release bars (run a0-clean-1.2). B0 1.2 failed them on
the open goal alone (b0-clean-1.2), since the release bars allow nothing open.
The ``lock`` check ran in that clone and passed. Its figures equal those of
a0-1.2 and b0-1.2 (setup +25.3 and +25.5 ps, hold +13.5 ps, leakage 1.0485
and 1.0489 mW, power 38.79 and 38.90 mW, mutants 29 of 30 and control 20 of
20). CI (``.ci/run`` with no home folder) passed at commit 2179cb7 in 6.7
minutes.

Review findings
---------------

F-1. Sign-off's ``rtl`` check leaves one compare point undecided in every run
of either revision, ``u_desc_cache.u_tag.u_macro/wd_in[0]``. That bit is the
even parity of the descriptor-cache tag word, over 103 terms from 135
registers (``desc_q``, both table bases through their select, ``sel_q`` and
the parity inject arm). Synthesis built the tree from full-adder sum outputs,
``AO32`` gates wired as XORs and XOR2 cells, grouped in an order of its own,
so the proof finds no point inside the tree that matches the RTL. The check's
solver stops at 3,000 conflicts a point, while the miter that is left (815
gates over those 135 registers) needed about 20,000 when the same solver was
run on it by hand (0.12 s). No register was moved or merged, so a
``[[retimed]]`` entry would be untrue, and a run with ``patience = 8`` left
the limit as it was. The equivalence checker (``prove_equal``) proves the
routed A0 1.1 and B0 1.1 netlists equal to the RTL at every compare point,
this macro pin among them. We change nothing, and the point rests on the
check's 64 random runs of 20,000 cycles, as its note says.

F-2. The 1.1 targets entered the release-1.0 sub-make unless told
``--assume-old``. The sub-make now runs from ``release.done``, which waits on a
content stamp over the files that the 1.0 build reads, and the 1.1 stamps
depend on that file. ``make release-1.1-check`` compared the rebuilt 1.1 final
DEF and netlist of both revisions with ``eco/release_1.1.sha256``; all four
matched, as ``make release-1.0`` matched its own checksums.

F-3. A failing bench run exits 0. ``make bench-run TEST=NAME`` passes only on
exit 0 with a ``BENCH PASS`` line and no ``BENCH FAIL``. ``bench-run-cases``
saw three bad runs fail: the dr2 fault patch on ``test=walk`` (``BENCH
FAIL``), a bench copy without its ``BENCH PASS`` line (no BENCH line), and a
run cut off by its time limit. ``bench-runs`` passed all 12 runs of
design.json.

Views
-----

The first 1.2 views took their SPEF and timing models from the layout tool's
own extraction, on which many lane paths read over 20 ps lower than on
sign-off's. The SS models then gave a ``minimum_period`` on ``clk`` of
1,173.4 ps (A0) and 1,174.4 ps (B0) against 1,176 ps, less than 3 ps of
margin where sign-off measures 25. The views now take the extraction that
sign-off runs (``flow/extract.tcl``), and the models read 1,150.9 and
1,151.0 ps. ``make views views-b0 views-cases`` built and read back both
revisions' views (five bad inputs caught), and each model carries the block's
leakage at its corner (A0 at SS 206.9 uW of standard cells beside 1,031.2 uW
of SRAMs).

Not run or not checked
----------------------

* Hold was judged at FF and SS only; TT lies between them in sign-off.
* The swap did not look at the scan-shift mode when choosing. Shift mode was
  timed afterwards (+843.9 ps setup at SS).
* The per-unit counts give each gate the unit of one endpoint, and a gate
  shared by several units is counted once.
