Release 1.5: three design repairs, laid out again
=================================================

Release 1.5 repairs three faults of the RTL and lays out A0, B0 and the 1 GHz
grade again from the repaired RTL. It replaces release 1.4, which was never
closed. This record gives the faults, the tests that show them, the layout runs
in the order made, and the sign-off and own-script results. The layouts are
those of the RTL of commit 9ca1702 built by the flow of commit 0c62aea
(checksums in ``eco/release_1.5.sha256``); every figure below names its run.

The faults
----------

**4 MB pages in the micro-TLB.** The micro-TLB and the stager hold a 4 MB
translation as 4 KB entries, which carry no page size, and a page event
(INVLPG or a fault broadcast) compared the whole 20-bit VPN. INVLPG or a fault
on one 4 KB piece of a 4 MB page therefore left the other pieces that the lanes
had touched, and a remapped 4 MB page kept reaching its old frame. The flop
arrays now compare ``VPN[19:10]`` of a page event
(``rtl/mmu_utlb_array.sv``), so every piece goes, from the sideband or AHB,
from a lane's fault or the miss unit's, for the second page of a crossing
access, and for a page that the 4 MB array no longer holds. It drops the other
4 KB pages of the same 4 MB region too, which the interface allows. A page-size
bit would drop less but costs 56 flops and a wider refill path.

**Real-mode stores through CS.** CS leaves reset as a readable code segment, and
the lane's type check refused every store through it whatever CR0.PE was. With
CR0.PE 0 the check now refuses no access through CS for its type
(``rtl/mmu_lane.sv``); the limit check, fetches and the protected-mode rules are
unchanged.

**Resets as data in the AHB slave.** The second stage of each reset
synchroniser is set from the pin, so ``fab_sync_rst_n`` and ``core_rst_fab_n``
fell between edges. The slave used both as data for flops that they do not
clear: ``cross_req``, the enable of the held command's clock gate, ``wait_q``,
``error_first_q`` and the response registers. A reset inside a setup window
could split them, so that a request rose over an old command word or a waiting
access ended as a zero-wait OKAY. ``mmu_reset_sync`` now takes a parameter
``ASYNC_SET``; with 0 its second stage has no set, so its output falls at the
first ``fab_clk`` edge after the pin (the second, if the first stage goes
metastable) and rises with a set synchroniser's. The slave reads both resets
from two such synchronisers (``u_fabric_reset_edge`` and
``u_core_reset_fabric``), and the set one on ``fab_rst_n`` only forces the AHB
outputs (commit 1047337).

That first mend moved the fabric reset's effect to the next edge, and the
bench's ``fabric_reset`` sweep then failed: a reset that fell in the first
cycle of an AHB INVLPG data phase let the request rise at the next edge over
the ``hwdata`` that the master, reset by the same pin, already drove to 0, and
the core executed INVLPG 0x00000000, a command that the fabric did not send.
The fabric side now loads the held command at the end of the data phase's
first cycle, whatever the resets, and raises the request one edge later only
while its reset copies are high (``rtl/mmu_ahb_fabric_side.sv``, commit
9ca1702). A reset that falls before the edge that takes the word drops the
access; each core-domain access has one wait state more.

Tests
-----

The bench (``tb/``, written from the interface) gained the cases of the first
two faults at the end of the runs ``invalidate`` and ``segment``
(``design.json`` holds the twelve runs that sign-off allows):

- ``large_page_events``: four 4 KB pieces of a 4 MB page cached (seen in
  INSPECT_TAG), then sideband and AHB INVLPG at another address of the page and
  at one piece, a fault answered from a cached piece, one answered by the miss
  unit, the second page of a crossing store, and a 4 MB page pushed out of the
  4 MB array by 31 others before its INVLPG. Every piece must then walk to the
  new frame.
- Real mode: stores and loads through CS at reset, after LOAD_SEG 0x1000 and
  after a return from protected mode, the limit fault kept.
- The reference model drops every copy of a 4 MB page on a page event, lets the
  block drop other copies of its region or unified set, and never refuses a
  real-mode data access through CS for its type.
- Walker traces 2 and 3 now use the last page of a 4 MB region, since their
  INVLPG of the next page would otherwise drop the traced page as well.

Results with ``signoff run --only design,bench``:

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench
     - Failing
   * - d091af7 (before), new bench
     - 14 of 16
     - ``invalidate`` (56 errors, all eight 4 MB cases), ``segment`` (9 errors)
   * - 907999d (first reset mend), new bench
     - 15 of 16
     - ``fabric_reset`` (INVLPG 0x00000000 executed, see above)
   * - 9ca1702
     - 16 of 16
     - none

No RTL simulation shows the reset fault, since a net changes between edges
there. ``scripts/check_reset_data.py`` (``make reset-data``, in CI) reads the
RTL with yosys in functional mode and lists every flop and clock-gate enable
that reads an asynchronously asserted reset (a pin, or a flop that a pin sets
or clears asynchronously) without being cleared by it. On d091af7's RTL it
listed 10 cells and 17 pins: ``cross_req``, ``u_hold_gate``, ``wait_q``,
``error_first_q``, ``inspect_data_q``, ``cap_core_q``, ``cap_index_q`` and the
three response registers. On 9ca1702 it lists none; in the core domain it
lists none on either, since ``core_rst_n`` only clears flops, directly or
through twelve clock gates that it opens over flops that it clears. Its bad
cases (``make reset-data-cases``): the slave put back on the set synchronisers
(``tests/cases/reset_data_slave_async.patch``) and a small module with one such
flop both fail with those cells listed.

Sign-off on the RTL (``--only faults,mutants,coverage``, build/so_rtlq):
faults 19 of 19, mutants passed (one survivor, below), coverage 3 of 3.

Why new runs
------------

The page compare sits in 56 entries' comparators, the lanes' type check in four
lanes and the slave's resets across the fabric side, and the reset mend needs
new flops. That is no metal-only change, and an ECO with new cells on three
routed databases would have taken longer than the flow, which lays a level out
from RTL in about ten minutes on this machine. So ``make release-1.5`` builds
every level from the RTL: A0 by the flow, B0 by the timing ECO on A0's routed
database, the grade by the flow at 1,000 ps in B0's floorplan; each is swapped
to slower flavours at its guard (B0 with A0's swaps) and given its spares (B0
on A0's clock leaves). CONTROL is now an ordinary register of the RTL. The
scripts and patches of releases 1.0 to 1.4 (``eco/func*``, ``eco/control*``,
``eco/rtl_1.*.patch``, ``eco/release_1.*.sha256``, the base and change
sign-off configurations) stay in the tree, outside the build and CI; they run
at commit d091af7.

First build
-----------

The first ``make release-1.5`` (RTL of 1047337, flow of d5afe0c) met every own
timing guard but stopped on two steps, and one layout would have failed
sign-off:

- B0's swap left 36.9% less standard-cell leakage at SS than B0 before it,
  under the 40% bar. B0's ECO had added 1,288 cells, 973 of them SLVT buffers,
  which A0's swap list cannot name. B0's swap now also tries the cells that
  B0's ECO added (``ADDED_LIST``): 567.8 to 195.7 uW, 65.5%.
- B0's spares stopped (ODB-0373): the ECO leaves the clock nets dont_touch, and
  the spare stage cleared only the cells' flag. It clears the nets' too.
- The grade's lane spare flops hung on leaves 72 to 89 um from their drivers,
  where two flops at 75 um had read 60.97 ps of clock slew at TT on the grade
  1.4. An island whose leaf driver is over 60 um away now clocks its spare
  flops through a spare BUFx2 of its own (``spare_<island>_clkbuf``). The
  grade's sign-off subset on that build (build/so_1ghz_phys, 12 checks) passed
  11 with clocks among them, setup +14.4 ps and hold +12.0 ps.

On that first build B0's ECO changed 1,580 cells (2.94%) and B0 1.5 differed
from A0 1.5 in 3.66%. The ECO repairs at its global-route estimate with the
layout tool's sign-off aim: A0's routed layout timed at the B0 budgets on its
own extraction had +147.4 ps at SS away from the moved L2 paths, yet the
repair's estimate showed 285 endpoints below its margin. Reading A0's
extraction into the ECO ahead of the repair left 1,512 changes, so the
estimate of unchanged wires is not the whole cause; we did not find the rest
and left ``eco/repair.tcl`` as it is. On the layouts of 9ca1702 the same
script changed 672 cells (1.25%).

Layouts
-------

``make release-1.5`` at 18567ee on the RTL of 9ca1702 (4 threads a stage,
detailed routing on 4), with the grade's spare stage of 0c62aea (below); A0 and
B0 came out of 0c62aea byte for byte as of 18567ee:

.. list-table::
   :header-rows: 1

   * - Step
     - A0
     - B0
     - Grade
   * - Synthesis (cells, registers)
     - 43,837, 9,077
     - A0's netlist
     - 44,401, 9,077
   * - Layout by the flow or ECO
     - 53,889 cells, 58.1%
     - ECO: 393 added, 115 removed, 164 moved (1.25%)
     - 54,695 cells, 57.5%
   * - Swap: worst setup before, after (guard)
     - +124.7, +25.0 ps (25)
     - +126.1, +25.2 ps (25)
     - +111.6, +15.1 ps (15)
   * - Swap: cells, leakage at SS
     - 7,292; 408.4 to 199.2 uW (51.2%)
     - 7,337; 446.1 to 203.3 uW (54.4%)
     - 13,106; 621.5 to 210.1 uW (66.2%)
   * - Spares: cells added, own timing at SS (guard 10)
     - 453, +24.8 ps
     - 453, +25.1 ps
     - 457 (4 clock buffers), +11.5 ps
   * - Hold at FF (own)
     - +11.9 ps
     - +12.1 ps
     - +11.5 ps
   * - Final cells, utilisation, SLVT
     - 54,342, 58.3%, 0.2%
     - 54,620, 58.5%, 0.2%
     - 55,152, 57.7%, 0.4%

B0 1.5 against A0 1.5 (``eco/changed_cells.py``): 931 cells, 1.71% (limit 4%).
The equivalence checker proved all three final netlists equal to the RTL
(``make release-1.5-equiv``).

The grade's spare clocks
------------------------

Own scripts on the grade of 18567ee, on the parasitics of its first whole run
(``make final-checks-1ghz-1.5``), failed the skew target: 114.3 and 122.4 ps at
SS (limit 80). The latest clock pins were the eight lane spare flops behind
their BUFx2s (298 to 312 ps against 261.3 ps for the latest register), which
stood at the end of leaf wires 70 to 131 um long. What was tried, each judged
by the own skew and timing scripts on the level's own extraction:

.. list-table::
   :header-rows: 1

   * - Clock buffer of a far island
     - Skew of clk at SS, rise / fall
     - Own timing at SS (guard 10)
   * - BUFx2 at the island, on the nearest qualifying leaf (18567ee)
     - 114.3 / 122.4 ps
     - +11.9 ps
   * - BUFx4f beside that leaf's driver, the long wire behind it
     - 111.6 / 113.0 ps
     - +11.9 ps
   * - BUFx4f at the island, nearest pin of any tree net that arrives in time
       (four on one trunk net)
     - 60.7 / 64.2 ps
     - +8.8 ps (a unified-TLB way's address, 15.1 to 8.8 ps)
   * - the same, one a net, none on a net that clocks a macro
     - 66.2 / 69.0 ps
     - +8.1 ps (the page-directory cache's inputs)
   * - the same, none on a net that feeds a clock gate either
     - 95.3 / 94.0 ps
     - +9.9 ps
   * - BUFx4f at the island, nearest pin of a register leaf, one a leaf
     - 77.0 / 82.3 ps
     - +12.2 ps
   * - BUFx12f there (0c62aea)
     - 73.1 / 77.7 ps
     - +11.5 ps

Trunk nets carry the SRAMs' clock buffers and the clock gates, which the
buffers' load moved, and the spare stage's arrivals at the gates' pins lie some
50 ps ahead of the registers behind them. The rule kept (``eco/spares.tcl``,
``eco/spare_cells.tcl``): a BUFx12f at the island, tapped from the nearest pin
of a register leaf whose arrival plus 30 ps keeps the spread of ``clk`` within
75 ps at SS, one buffer a leaf. The 30 ps is below the 36 to 43 ps that the
BUFx4f took; the BUFx12f's result above is what stands.

Sign-off
--------

Whole runs, one at a time, ``--record`` (figures in ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Verdict
     - Setup SS / hold FF
     - Power, leakage (TT)
     - IR drop
   * - 1ghz-1.5a (not recorded)
     - grade of 18567ee
     - FAIL, 29 passed: structure (``ahb_hwdata[21:20]`` unread)
     - +13.9 / +11.5 ps
     - 44.90 mW
     - -
   * - a0-1.5
     - A0 of 9ca1702 (commit e5401f8 records it)
     - SIGNOFF PASS, 30 passed
     - +25.5 / +11.9 ps
     - 38.49 mW, 1.048 mW
     - 1.09%
   * - b0-1.5
     - B0 of 9ca1702
     - SIGNOFF PASS, 30 passed; ``frozen_changed_pct`` 1.70% against A0 1.5
     - +26.1 / +12.1 ps
     - 38.61 mW, 1.048 mW
     - 1.09%
   * - 1ghz-1.5
     - grade of 9ca1702 with the spares of 0c62aea
     - SIGNOFF PASS, 30 passed
     - +13.1 / +11.5 ps
     - 44.90 mW, 1.050 mW
     - 1.28%

With the page event on ``VPN[19:10]`` in the flop arrays and the 4 MB array and
the unified set chosen by ``VPN[7:0]``, INVLPG's VPN bits 9:8 (``ahb_hwdata``
21:20) select nothing, which sign-off's structure check found in the grade's
first run. The three configurations list them under ``[[allow]]`` with that
reason.

Own scripts (``make final-checks-*-1.5`` on each whole run's parasitics):
A0 and B0 passed. Clock skew of ``clk`` over every clock pin, rise and fall:
A0 62.5 and 66.0 ps at SS, 44.3 and 48.7 ps at FF; B0 64.6 and 66.0, 44.2 and
48.7 ps. The grade passed: 73.1 and 77.7 ps at SS, 45.6 and 49.3 ps at FF;
own timing +11.5 ps at SS (guard 10), hold +11.5 ps at FF.

Clean checkout
--------------

A clone of commit c4de892 with an empty build folder (clean-1.5), ``make -j3
signoff THREADS=4 ROUTE_THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release``: the
three levels rebuilt with every checksum of ``eco/release_1.5.sha256``, SIGNOFF
PASS at the release bars on A0 1.5, B0 1.5 and the grade 1.5 (31 passed each,
the record check among them), every own script passed, the swaps' checks
passed, and the three final netlists EQUIVALENT; ``signoff: A0 1.5, B0 1.5 and
the 1 GHz grade 1.5 signed off; own scripts passed``. CI (``.ci/run`` in a
clone of c4de892 with no HOME) passed 17 steps.

Not done, and weaknesses
------------------------

- Mutant 20 of the default draw survives in every run: bit 3 of the stager's
  clear mask stuck at 0. The lane's clear masks act one edge before the fault
  broadcast, which now drops the whole 4 MB region of the page in the same
  arrays, and both act before any request accepted after the fault response
  looks up, so no test can tell them apart. The release 1.0 record reasoned
  the same for this mutant.
- B0's ECO repairs at its estimate: on the first build it inserted 1,186
  buffers against paths that had +147 ps on A0's extraction. The cause was not
  found beyond the estimate of unchanged wires.
- The grade's clock buffer rule rests on a 30 ps delay figure below the
  measured 36 to 43 ps of a BUFx4f; the own skew check is what holds it.
- The integration notes keep the port, slack, power and leakage tables of
  releases 1.2 and 1.3.
