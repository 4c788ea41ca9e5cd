Minuet-MMU release 1.6
======================

Release 1.6 is signed off. It delivers three variants of the Minuet-MMU hard block to
core integration: A0 with the base port budgets, B0, the timing ECO on the
routed A0 that moves the L2 port to the east end of the north edge for the
core's B0 floorplan and meets the B0 request and response budgets, and the
1 GHz speed grade of B0. It repairs the AHB slave's command crossing under a
short core reset and lays every level out again from the repaired RTL, with
the threshold-voltage swap and the spare cells as steps of the flow.

Changes from release 1.5
------------------------

- A core-domain AHB access that the slave answers with ERROR for a core reset
  is never executed. In 1.5 a reset of two ``clk`` edges that fell just after
  the slave took a command word and ended before the next ``fab_clk`` edge let
  the slave raise its request at the edge at which it took the reset; the
  core, already released, executed the write that the master was told had
  failed. After its own reset the core side now takes no request until it has
  seen the slave's copy of ``rst_n`` low and then high, and the request low
  after that.
- The interface states the edge T at which the slave takes ``rst_n`` and which
  address phases see it (one taken at T is decoded before the reset), when the
  command word is taken behind another core-domain access, and which
  descriptor reads fill the descriptor cache (Segmentation).
- Every level's synthesis keeps the reset synchronisers as cells and takes the
  consensus term out of their scan bypass, as the grade's did since 1.3.
- B0's ECO repairs setup on failing paths alone and now changes 0.73% of A0's
  cells (1.5: 1.70%). B0's spares take A0's leaves.
- The spare flops of an island whose nearest clock leaf is more than 60 um
  away stand toward that leaf, 55 um from its driver, instead of behind a
  spare clock buffer at the island. The grade 1.5's buffers and those of the
  first 1.6 layouts came 28 to 38 ps after their taps, not the 30 ps that
  placed them, and the grade's spread of ``clk`` reached 83.0 ps.
- The routing stage repairs the scan-enable tree's slew before timing, not
  after it.

State of release 1.6, from its run record (layouts of the RTL of commit
e3e7a9d, flow of commit 72449ae, checksums in ``eco/release_1.6.sha256``):

- A0 1.6: SIGNOFF PASS in a whole run (a0-1.6, 30 passed), setup +25.8 ps at
  SS, hold +13.3 ps at FF, 38.36 mW; own scripts passed.
- B0 1.6: SIGNOFF PASS (b0-1.6, 30 passed), +25.7 / +13.3 ps, 38.46 mW,
  ``frozen_changed_pct`` 0.73% against A0 1.6; own scripts passed.
- The grade 1.6: SIGNOFF PASS (1ghz-1.6, 30 passed), +14.1 / +10.9 ps,
  44.84 mW; own scripts passed, skew of ``clk`` 71.8 / 73.8 ps at SS
  (rise / fall, target 80).
- The equivalence checker proves each final netlist equal to the RTL, and no
  port of the timing models is optimistic against the whole runs.
- A clean checkout of commit d203e42, ``make signoff SIGNOFF_FLAGS=--release``
  (clean-1.6): every 1.6 checksum held, SIGNOFF PASS at the release bars on
  A0 1.6 and B0 1.6 (30 passed each, the lock check apart), own scripts
  passed, the three netlists EQUIVALENT. The grade's release run failed
  faults (7 of 20 patched benches did not compile when the disk filled); run
  again in the same checkout with space freed, it gave SIGNOFF PASS (30
  passed), and its own scripts passed.

Misses listed for release 1.6:

- Mutant 20 of the default draw (bit 3 of the stager's clear mask) survives,
  as in 1.5.
- The core side's arming needs ``fab_clk`` slower than ``clk``, which the
  specification's clocks give; a faster ``fab_clk`` could leave AHB
  core-domain accesses waiting until the next core reset.
- The grade's lane spare flops stand up to 57 um from their islands, which
  leaves a change less of its 80 um reach there.

Release 1.5 changes from release 1.4
------------------------------------

Release 1.5 was signed off from a clean checkout of commit c4de892 (its
rules and checksums run at commit ab5e1be).

- INVLPG (sideband or AHB) and a page fault, from a lane or the miss unit,
  drop every micro-TLB and stager entry of the page's 4 MB region, so every
  4 KB piece of a 4 MB page goes with it. Before, only the piece of the
  address was dropped, and a remapped 4 MB page kept reaching its old frame.
- With CR0.PE 0 no access through CS is refused for its type. Before, every
  real-mode store through CS faulted with GP_ACCESS.
- The AHB slave takes both resets from synchronisers whose second stage has no
  asynchronous set, so its flops see a reset at an edge, all alike; the
  fabric side loads the command word at the end of the data phase's first
  cycle and raises the request one edge later. The interface's reset rules
  follow (Resets alone).
- Every level is laid out again from the RTL; CONTROL is an ordinary register.
  The spare cells stay, and the grade's lane islands clock their spare flops
  through a spare BUFx12f each.

State of release 1.5, from its run record (layouts of the RTL of commit
9ca1702, flow of commit 0c62aea, checksums in ``eco/release_1.5.sha256``):

- A0 1.5: SIGNOFF PASS in a whole run (a0-1.5, 30 passed), setup +25.5 ps at
  SS, hold +11.9 ps at FF, 38.49 mW; own scripts passed.
- B0 1.5: SIGNOFF PASS (b0-1.5, 30 passed), +26.1 / +12.1 ps, 38.61 mW,
  ``frozen_changed_pct`` 1.70% against A0 1.5; own scripts passed.
- The grade 1.5: SIGNOFF PASS (1ghz-1.5, 30 passed), +13.1 / +11.5 ps,
  44.90 mW; own scripts passed, own timing +11.5 ps at SS (guard 10).
- The equivalence checker proves each final netlist equal to the RTL.
- A clean checkout of commit c4de892, ``make signoff SIGNOFF_FLAGS=--release``
  (clean-1.5): SIGNOFF PASS at the release bars on all three levels (31 passed
  each), own scripts passed, the three netlists EQUIVALENT, every 1.5 checksum
  held.

Misses listed for release 1.5:

- Mutant 20 of the default draw (bit 3 of the stager's clear mask) survives:
  the fault broadcast drops the same entries before any later request looks
  up, so no test can tell it apart.
- B0's ECO repairs against its estimate and added 393 cells where A0's
  extraction showed the B0 budgets met away from the moved L2 paths. Release
  1.6 found the cause in the repair's first sizing pass and mended it.
- The grade's spare clock buffers are placed by a 30 ps delay figure, below
  what was measured; the own skew check (77.7 ps against 80 ps) holds them.


Release 1.4, not closed
-----------------------

Release 1.4 added spare cells to A0 1.2, B0 1.2 and the grade 1.3, and CONTROL
as a metal-only change on them. A0 1.4 and B0 1.4 passed whole sign-offs; the
grade 1.4 failed the clock slew limit at TT at two lane spare flops (60.97 ps
against 60 ps), and the release was never closed. Release 1.5 keeps CONTROL in
the RTL and the spare cells, and replaces 1.4. The release 1.4 run record gives
its runs.

Release 1.3 changes from release 1.2
------------------------------------

Release 1.3 adds the grade and changes no function. The grade is a layout of
its own from the release 1.1 RTL (commit 416e3cd) in B0's floorplan, with
``clk`` at 1,000 ps and every core-clock budget of B0 kept as the same share of
the period. The plan (1 GHz speed grade) gives the binding paths from B0 1.1
at the new period, argues a layout of its own against an ECO of B0 1.1, and
derives the swap's guard of 15 ps. A reviewer with no part in the plan raised
twelve points, recorded in the design review with their fixes. The run record
of the grade gives the trial, the worst paths at each stage, the leakage and
the review.

- The constraints are the same files as B0's. They take ``CLK_PERIOD_PS`` and
  scale each budget written for 1,176 ps, rounding up to the ps, and read
  exactly as before at the default period.
- The grade closed at its first layout, with +114.3 ps at SS. Its whole
  sign-off then failed twice. Synthesis had built the fabric reset
  synchroniser's scan bypass with a consensus term on ``fab_rst_n`` that case
  analysis cannot remove (``crossings``), and the die came out one site wider
  than B0's (``die_area_um2``). The grade now keeps the synchronisers as cells
  of their own and takes the redundant term out of the netlist, and it fixes
  the core at B0's rows and sites. After the swap a third run failed on the
  slew behind a swapped scan-enable inverter (``electrical``), so the grade's
  swap holds the cells that functional mode leaves untimed.
- Timing. Setup +15.5 ps at SS and hold +12.3 ps at FF, in both modes, after
  the swap (+121.8 ps of setup before it).
- Leakage. The swap took standard-cell leakage at SS from 890.3 to 226.6 uW
  (74.6%), against 210.5 uW for B0 1.2, with 0.6% SLVT left.
- Pins and outline are B0 1.2's: every signal pin of the two DEFs is in the
  same place on the same layer, and the die is 207.09 x 104.76 um. The clock
  tree is the grade's own (``clk`` mean 229.0 ps at SS against B0's 231.6 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1 GHz grade 1.3
   * - whole sign-off with the record
     - SIGNOFF PASS, 30 passed (1ghz-1.3)
   * - ``make signoff SIGNOFF_FLAGS=--release``, clean checkout of 31084d0
     - SIGNOFF PASS, 31 passed (1ghz-clean-1.3); own scripts passed. A0 1.2
       and B0 1.2 passed in the same run (a0-clean-1.3, b0-clean-1.3, 31
       passed each), with the 1.0 to 1.3 checksums held
   * - worst setup, SS / hold, FF
     - +15.5 / +12.3 ps
   * - standard-cell leakage, SS / TT / FF
     - 226.6 / 22.7 / 13.9 uW
   * - leakage and power at the 1 GHz workload, TT
     - 1.052 and 45.01 mW
   * - SLVT share
     - 0.6% (12.8% before the swap)
   * - cells after synthesis, placed, hold cells
     - 45,261, 56,498, 2,924
   * - cells swapped
     - 16,659 of 56,498
   * - static IR drop, VDD / VSS
     - 1.28% / 1.04%
   * - clock skew, SS / FF (own script)
     - 63.4 / 42.2 ps
   * - mutants, control
     - 29 of 30, 20 of 20
   * - design-review faults caught
     - 17 of 17

Release 1.2 changes from release 1.1
------------------------------------

Release 1.2 recovers leakage and changes no function. Release 1.1 met setup
at SS with more than 100 ps to spare, while its SLVT cells, a tenth of the
logic, carried about 70% of the standard-cell leakage at SS. On each
revision's routed 1.1 database the logic cells now take slower flavours of
themselves in place, wherever every path keeps a setup guard of 25 ps at SS in
functional mode (``make release-1.2``). The plan derives the guard and gives
the reasons why registers, clock gates and the clock tree keep their flavours.
The run record of release 1.2 lists the swaps by flavour and unit, the worst
paths before and after, and the leakage by corner.

- The swap. A0 1.2 has 9,741 cells swapped (5,376 SLVT to RVT, 100 SLVT to
  LVT and 4,265 LVT to RVT), B0 1.2 9,625. No cell was added, removed or
  moved, and sign-off's ``frozen`` check kept the clock tree, every place and
  every layer from M1 to M9 with its vias.
- Leakage. Standard-cell leakage at SS fell from 725.5 to 206.9 uW on A0
  (71.5%) and from 722.9 to 210.5 uW on B0 (70.9%). At TT and FF it fell by
  about 81%. The SRAMs' 1,031.2 uW is unchanged and rests on their typical
  views. The timing models now carry the block's leakage at their corner.
- Timing. The worst setup path at SS moved from the L2 port (+125.8 ps) to the
  lanes' linear-address stage (+25.3 ps on A0, +25.5 ps on B0). Hold at FF is
  +13.5 ps as before.
- B0 1.2 is B0 1.1 with A0 1.2's swaps tried in A0's order at the B0 budgets.
  Its sign-off judges the late change against A0 1.2, the routed A0 that it
  derives from, as release 1.0 did against A0 1.0: the ``[frozen]`` start is
  A0 1.2's final DEF, with the clock tree, logic, ports, outline and every pin
  but the L2 group kept. Sign-off's ``frozen_changed_pct`` reads 0.90% (133
  cells added, 145 removed, 50 resized and 167 moved, of 54,781 placed; limit
  4%). The own script counts 492 cells (0.90% of A0 1.2's 54,793), because it
  counts the three cells that were both resized and moved once. A
  configuration of its own (``signoff/minuet_mmu_b0_swap.toml``) runs the
  ``frozen`` check alone from B0 1.1, with every place and every layer from
  M1 to M9 and its vias kept: 9,625 cells resized and nothing else changed.
- What B0 1.1's goal measured. Release 1.1 set B0's ``[frozen]`` start at B0
  1.0, so its ``frozen_changed_pct`` counted only the functional ECO (43
  cells against B0 1.0). The late-change count of 1.1, 445 cells (0.81%)
  against A0 1.1, came from the own script (``eco/changed_cells.py``,
  ``make release-1.1``), not from sign-off. The first B0 1.2 runs kept that
  start at B0 1.1 and read the swap itself (17.6%).
- The review of release 1.1 found three faults. The ``rtl`` check rests one
  parity bit of the descriptor-cache tag on random cycles, because its solver
  stops short of the tree that synthesis built (cause recorded, proved by the
  equivalence checker). The 1.1 targets rebuilt the 1.0 sub-make on every
  call (mended). A failing bench run exits 0 (``make bench-run`` now fails on
  it).

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 1.2
     - B0 1.2
   * - ``make signoff SIGNOFF_FLAGS=--release``, clean checkout of 6dcba95
     - SIGNOFF PASS, 31 passed (a0-clean-1.2b); own scripts passed
     - SIGNOFF PASS, 31 passed (b0-clean-1.2b); own scripts passed; the
       swap's ``frozen`` check from B0 1.1 passed
   * - whole sign-off with the record
     - SIGNOFF PASS, 30 passed (a0-1.2)
     - SIGNOFF PASS, 30 passed (b0-1.2b, against A0 1.2); SIGNOFF OPEN, 29
       passed (b0-1.2, against B0 1.1)
   * - ``make signoff SIGNOFF_FLAGS=--release``, clean checkout of a314b41
     - SIGNOFF PASS, 31 passed (a0-clean-1.2); own scripts passed
     - SIGNOFF FAIL on ``frozen_changed_pct`` against B0 1.1 alone, 30
       passed (b0-clean-1.2); own scripts passed
   * - worst setup, SS / hold, FF
     - +25.3 / +13.5 ps
     - +25.5 / +13.5 ps
   * - standard-cell leakage, SS / TT / FF
     - 206.9 / 19.5 / 11.8 uW
     - 210.5 / 20.0 / 12.2 uW
   * - leakage and power at the workload, TT
     - 1.048 and 38.79 mW
     - 1.049 and 38.90 mW
   * - SLVT share
     - 0.3%
     - 0.3%
   * - cells swapped against 1.1
     - 9,741 of 54,793
     - 9,625 of 54,781
   * - late change against A0 1.2 (``frozen_changed_pct``, limit 4%)
     - -
     - 0.90% (133 added, 145 removed, 50 resized, 167 moved)
   * - mutants, control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - design-review faults caught
     - 17 of 17
     - 17 of 17
   * - clock skew, SS / FF (own script)
     - 68.5 / 50.5 ps
     - 68.5 / 50.5 ps

Release 1.1 changes from release 1.0
------------------------------------

Release 1.1 changes one function on both revisions and settles two gaps of the
specification. The sections after this one keep the figures of release 1.0
for comparison.

- The change. An AHB-Lite transfer that a master offers while ``fab_rst_n`` is
  low, and holds to the release, was performed after the release in 1.0. In
  1.1 a data phase acts only if the synchronised fabric reset is high in its
  first cycle, an ERROR whose first cycle fell in the reset gets no second
  one, and while the synchronised reset is low the response outputs show a
  zero-wait OKAY with read data 0 (RTL commit 416e3cd). The interface
  specification's tables give, for every input port and each reset alone,
  what a transfer offered during the reset gets, and the system's rule for the
  release of ``fab_rst_n``. The bench's fabric reset run fails on the 1.0
  RTL (run record of release 1.1), and the fault ``g1_reset_transfer_served``,
  which puts the 1.0 behaviour back, is caught in every sign-off run of 1.1.
- The gaps. A walk whose miss began before a page-fault broadcast may cache
  its page-directory entry only if the walker read it after the broadcast; the
  two reads of a split descriptor need not be consistent, no second read
  follows an error on the first, and a table wraps modulo 2^32. No RTL change
  was needed. The bench tests each statement, and two faults put the other
  behaviour back.
- The ECO. Each revision's routed 1.0 database, rebuilt byte for byte from the
  committed files (``make release-1.0``), gets the change by query
  (``make release-1.1``). On each revision the ECO adds 3 cells, removes 4 and
  resizes 36, five of which move one site, for 43 of 54,794 standard cells
  (0.08%, goal 0.5%). 88 nets are routed again. The clock tree, macros, grid,
  pins and outline are held. B0 1.1 is B0 1.0 with the same ECO, 445 cells
  (0.81%, limit 4%) from A0 1.1. The run record of release 1.1 lists the cells
  and nets against the RTL diff.
- The second seed. A whole sign-off of each revision at ``--seed 7`` found no
  DRC marker in 47 other windows and no other fault, but its mutant draw
  left 6 of 30 mutants and 4 of 20 control mutants alive (80% each, bar 85%
  for all mutants). The bench gained cases for seven of them and the other
  three have equivalence reasoning. The whole sign-off of each revision at
  that seed then passed (29 of 30 and 18 of 20). The run record of the second
  seed gives each mutant.
- Release 1.1 was signed off by one ``make signoff SIGNOFF_FLAGS=--release``
  from a clean checkout of commit e78aca5 (runs a0-clean-1.1 and
  b0-clean-1.1), whose figures are those below.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 1.1
     - B0 1.1
   * - ``make signoff SIGNOFF_FLAGS=--release``, clean checkout of e78aca5
     - SIGNOFF PASS, 30 passed (a0-clean-1.1); own scripts passed
     - SIGNOFF PASS, 30 passed (b0-clean-1.1); own scripts passed
   * - whole sign-off with the record
     - SIGNOFF PASS, 30 passed (a0-eco-1.1)
     - SIGNOFF PASS, 30 passed (b0-eco-1.1)
   * - ``signoff run --release``, commit 0db0127
     - SIGNOFF PASS, 31 passed (a0-release-1.1)
     - SIGNOFF PASS, 31 passed (b0-release-1.1)
   * - worst setup, SS / hold, FF
     - +125.8 / +13.5 ps
     - +116.1 / +13.5 ps
   * - changed cells against 1.0
     - 43 of 54,794 (0.08%)
     - 43 of 54,794 (0.08%); 445 (0.81%) against A0 1.1
   * - mutants at the default seed, control (clean run)
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - design-review faults caught
     - 17 of 17
     - 17 of 17
   * - clock skew, SS (own script)
     - 68.5 ps
     - 68.5 ps
   * - static IR drop, VDD / VSS
     - 1.09% / 0.88%
     - 1.09% / 0.88%
   * - power at the workload, TT
     - 38.9 mW
     - 39.0 mW

Contents
--------

- RTL (release 1.5 at commit 9ca1702), testbench, reference model and protocol
  models.
- Constraints by mode, the synthesis script, the layout stages in ``flow/``,
  the B0 ECO, the swap and the spare stages in ``eco/``, which build every
  level with ``make signoff`` from a clean checkout. The scripts and patches of
  releases 1.0 to 1.4 that 1.5 no longer needs stay in ``eco/``, ``grade/`` and
  ``signoff/``, outside the build; they run at commit d091af7.
- Sign-off configurations of A0 (``signoff/minuet_mmu.toml``), B0
  (``signoff/minuet_mmu_b0.toml``) and the 1 GHz grade
  (``signoff/minuet_mmu_1ghz.toml``), with the locked limits.
- The grade's make rules, settings and netlist edit in ``grade/``.
- The hand-off views of the 1.5 levels, built by ``make views views-b0
  views-1ghz``: GDS, DEF, LEF abstract, netlists, SPEF and Liberty with leakage
  at SS, TT and FF, and the SDC of each mode. The integration notes describe
  them.
- The checksums of the 1.5 final DEF and netlists (``eco/release_1.5.sha256``).

Figures of the release 1.0 run
------------------------------

The release 1.0 run, one ``make signoff`` from a clean checkout of commit fc07a6f,
is recorded in ``runs/signoff.csv`` and in the run record of the clean release
run.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (run a0-release)
     - B0 (run b0-release)
   * - sign-off
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
   * - worst setup, SS / hold, FF
     - +125.8 / +13.5 ps
     - +116.1 / +13.5 ps
   * - clock skew, SS (own script)
     - 68.5 ps
     - 68.5 ps
   * - standard cells, hold cells
     - 54,794, 2,840
     - 54,782, 2,833
   * - utilisation, SLVT share
     - 58.2%, 10.3%
     - 58.2%, 10.2%
   * - static IR drop, VDD / VSS
     - 1.09% / 0.88%
     - 1.09% / 0.88%
   * - power at the workload, TT
     - 38.9 mW
     - 39.0 mW
   * - ECO changed cells
     - -
     - 445 of 54,794 (0.81%)
   * - translations per cycle, hit latency (2, 3 operands, unified)
     - 4.0; 4, 4, 7 cycles
     - 4.0; 4, 4, 7 cycles
   * - mutants, coverage
     - 28 of 30, 20 of 20; 99.5% lines, 99.3% branches
     - same
   * - design-review faults caught
     - 14 of 14
     - 14 of 14

Known limitations
-----------------

- The SRAMs have typical views only. Their timing is derated twice as far as
  the cells', and every figure that rests on them (SRAM paths, macro power, IR
  drop) is an estimate.
- The timing models have no arcs from the reset pins to the synchronisers; the
  core treats ``rst_n`` and ``fab_rst_n`` as asynchronous. They count the
  outside delays from the clock pin, where the block's sign-off counts them
  from the tree's mean arrival.
- The descriptor cache saves at most one cycle a segment load, since every load
  reads its descriptor again.
- Misses to the same page are served one after the other, the second hitting
  the entry the first one cached, rather than joined into one walk.
- GDTR and LDT bases are physical, the block never sets a descriptor's accessed
  bit, background walks never set A or D, and ``sb_cmd_ready`` waits for
  ``sb_cmd_valid``.
- The minimum reset lengths (``rst_n`` 2 ``clk`` edges, ``fab_rst_n`` 3
  ``fab_clk`` edges) are requirements on the system.
- A page event (INVLPG or a fault) drops every micro-TLB and stager entry of
  its page's 4 MB region, not only the page's own, and the unified TLB clears
  the whole set of the page.
- Every AHB access to a core-domain register takes one wait state more than in
  release 1.4: the slave takes the command word at the end of the data phase's
  first cycle, or later behind another core-domain access, and raises its
  request at the next edge.
- A fabric reset that falls within a setup time of the edge at which the slave
  takes a command word may let that command go ahead with the ``hwdata`` of
  that edge. Where the master's ``hwdata`` is cleared by the same pin, that
  word can be part old and part cleared if the master's reset reaches
  ``hwdata`` sooner than the pin reaches the slave's first synchroniser stage.
  No timing model bounds that race.

Listed misses
-------------

- The swap's guard covers the side effects of a later ECO on paths that it
  does not change, not the paths that it changes. The B0 ECO took up to 93 ps
  from lane registers behind the request pins, and a later ECO of that kind
  would need swaps taken back on such paths, at one changed cell each.
- The swap chooses at SS in functional mode only. Shift mode and the fast
  corner are timed afterwards and passed with room. On the grade, the slew
  behind a swapped scan-enable inverter, which functional mode does not time,
  went over its limit; the grade's swap now holds untimed cells, while the
  1.2 swaps stay as released.
- The grade's synchronisers lose 176 ps of resolution time against 850 MHz.
  The kit's Liberty gives no resolution constant, so no MTBF figure could be
  computed.
- Every level keeps its synchronisers as cells of their own in synthesis, and
  a script takes the consensus term out of each reset bypass
  (``tools/reset_bypass.py``). Synthesis itself still builds that term, on
  ``fab_rst_n`` at 1,000 ps and on ``rst_n`` at 850 ps since release 1.6, and
  no option of it that was tried (a false path on the reset pins, no late
  forms, no OA222) removed it.
- The grade's hold margin at FF is 12.3 ps, against 13.5 ps for B0. The port
  figures of its timing models come from ``make views-1ghz-ports``.

- At the default seed two mutants survive the bench. One (the non-global
  flush term with FLUSH bit 0) is equivalent, and the A0 run proves it so;
  the other (bit 3 of the stager's clear mask) can only differ for requests
  that the specification lets use either translation. The reasoning is in the
  run record of the first release runs (2026-12-21).
- The second seed's draw left ten mutants alive. Seven now fail new bench
  cases; three are left with equivalence reasoning in the run record of the
  second seed: bit 241 of the fetch lane's segment registers (DS.S, which no
  reachable state clears), the load enable of the page-directory cache's
  index register, and the edge detect of the inspection request, which only
  delays an inspection read by one cycle. The last is equivalent only
  because the specification bounds no wait states of a core-domain access.
- Bench weaknesses that a further draw may find: the unified-TLB and
  descriptor-cache parity counts never pass 2, expand-up limits are met near
  the limit but not bit by bit below it, nothing looks for a tag held twice in
  a unified-TLB set outside one directed case, the workload's unified-TLB
  probes see way 0 only, a PARITY_INJECT held through a fabric reset and an
  INVLPG alone have not been seen failing a fault, and the reset cases depend
  on the timing of the bench's clocks.
- RR-4 of the design review: a core-domain access at R+2 while a command
  handed before the fabric reset still runs is stated (it waits) but not a
  directed case. RR-2 and RR-8 are stated rules on the system and are not
  modelled.
- The minimum ``fab_rst_n`` length of 3 ``fab_clk`` edges is kept from
  release 1.0. The 1.1 RTL no longer needs the third edge, but the limit was
  not shortened.
- Hold repair still adds 2,840 cells. The input registers take one or two
  delay cells each, since their budget allows a minimum input delay of 0.
