Release 1.1, functional ECO
===========================

Release 1.1 makes the RTL change "no AHB transfer taken during the fabric reset
has an effect" (RTL commit 416e3cd) on the routed 1.0 database of each
revision. This record gives what was run in the checkout of commit 0590549 and
its successors, and what was not.

Release 1.0 rebuilt
-------------------

``make release-1.0`` reversed ``eco/rtl_1.1.patch`` on a copy of ``rtl/`` in
``build/release_1.0``, beside links to every other file of the repository, and
built A0 and B0 there with the copy's own make, at ``THREADS=4
ROUTE_THREADS=8``. The checksums of the final DEF and netlist of both
revisions matched ``eco/release_1.0.sha256``, which was written from a build of
commit fdfa97f (release 1.0) in a folder of its own on the same day::

   minuet_mmu/finish.def: OK
   minuet_mmu/finish.v: OK
   minuet_mmu_b0/finish.def: OK
   minuet_mmu_b0/finish.v: OK
   release-1.0: the final DEF and netlist of A0 and B0 have the checksums of release 1.0

The build of fdfa97f also repeated the first eight hex digits of the
checksums of the 1.0 release run (A0 DEF 64fb9192, netlist 3380ad4f; B0 DEF
5787bc2e, netlist bf342799).

The ECO
-------

``eco/func_edit.tcl`` works on each 1.0 final database by query from the
registers that the RTL change names, never from gate names; it stops on any
structure that its rules do not cover. Unchanged cells are locked. Then
``eco/func_route.tcl`` routes the nets that lost their wires (the router keeps
all others) and checks antennas, and the flow's own finishing stage places
fill and writes the DEF, netlist and GDS. No setup or hold repair ran: the
change did not need it (see the slacks below). The clock tree, the macros, the
grid, the pins and the outline were not touched; no register was added.

Changed cells of A0 1.1 against A0 1.0, from ``func_changes.txt`` and
``eco/changed_cells.py`` (B0 1.1 against B0 1.0 gave the same cells under the
same names):

.. list-table::
   :header-rows: 1

   * - Cells
     - Change
     - RTL diff
   * - ``u_ahb_slave.cap_window_q`` (SDFHx1), ``_76973_`` (AO32, its next
       state), ``_52826_`` (INV of its output), ``_52829_`` (AND3 that only
       it fed)
     - removed
     - ``cap_window_q`` and its assignment deleted in ``mmu_ahb_slave.sv``
   * - ``_61252_`` OA211x2 to AND3x2
     - resized (the input from ``cap_window_q`` gone)
     - ``index_write = first_q && cap_index_q && rst_n``
   * - ``_52832_`` OA21x2 to AND2x2
     - resized (the input from the removed AND3 gone)
     - ``abort = !rst_n``
   * - ``eco_error_first_gate`` (AND2x2), ``eco_error_first_gate_n``
       (NAND2xp5)
     - added; the three loads of ``error_first_q`` and the one load of its
       inverse now read it gated by ``fab_sync_rst_n``
     - ``else if (error_first_q && rst_n)``
   * - ``_45165_`` to ``_45196_`` (hrdata 0 to 31) and ``_45434_`` (hresp),
       INVx1 to NOR2xp33
     - resized: the inverter from each response flop to its port buffer now
       takes the inverted reset; five of them, one site wider
       (``_45172_``, ``_45178_``, ``_45181_``, ``_45183_``, ``_45184_``), were
       placed again beside their places, the rest kept their places
     - ``ahb_hrdata = slave_hrdata & {32{fab_sync_rst_n}}``,
       ``ahb_hresp = slave_hresp && fab_sync_rst_n`` in ``minuet_mmu.sv``
   * - ``_45435_`` INVx1 to NAND2xp5
     - resized (the inverter between the ``hreadyout`` flop and its port buffer)
     - ``ahb_hreadyout = slave_hreadyout || !fab_sync_rst_n``
   * - ``eco_fabric_reset_inverter`` (INVx4)
     - added; drives the 33 NOR2 gates from ``fab_sync_rst_n``
     - the same lines

The port buffers themselves are unchanged. A first form of the ECO put AND2
gates in the port buffers' places; its whole sign-off (below) failed the
electrical check on 33 ports that then met logic with no buffer between, and
the gates moved behind the buffers.

Totals: 3 added, 4 removed, 36 resized, 43 of 54,794 standard cells (0.08%,
goal 0.5%) on each revision. ``eco/changed_cells.py`` reports 0 moved, since
it counts a resized cell as resized whether or not it moved; five resized
cells moved, as above, and no unchanged cell moved. 88 nets lost their wires and were routed
again; the scan chain that ran through ``cap_window_q`` (chain 19, on
``fab_clk``) was joined across it and is 124 flops long, as
``eco/scan_chains_after.py`` found by walking both netlists. Routing found no
antenna violation on either revision. Estimated after the edit (global route),
A0 1.1 had a worst setup slack of +13.1 ps over all groups and a worst hold
slack of +1.3 ps in the layout tool.

B0 1.1 is B0 1.0 plus the same functional ECO, not the timing ECO rerun on A0
1.1: the change lies in the AHB slave and its ports on ``fab_clk``, which the
B0 timing ECO did not touch, so B0's tested timing repair stays as it was and
the two revisions differ by the same cells as in release 1.0. B0 1.1 against
A0 1.1: 445 of 54,794 standard cells changed (0.81%, limit 4%), the same count
as B0 1.0 against A0 1.0.

Sign-off
--------

First form of the ECO (AND2 gates in the port buffers' places), whole run of
A0 1.1 with ``--record`` at commit f731d97 plus the first frozen exceptions::

   PASS  equiv        6 of 6 items passed, 220 s
   FAIL  electrical   12 of 13 items passed, 212 s
         port_buffers: 33 ports meet logic with no buffer or pad between: ahb_hrdata[0], ...
   FAIL  frozen       6 of 7 items passed, 237 s
         listed: 6 frozen.except names that match no change: eco_*, output819*, _45435_, _61252_, _52832_ and 1 more
   PASS  faults       17 of 17 items passed, 320 s
   SIGNOFF FAIL minuet_mmu (not signed off): 28 passed; failed: frozen, electrical

Its faults check ran the bench on the RTL with each fault patch; the fault
``g1_reset_transfer_served``, which puts back the 1.0 behaviour of the AHB
slave, was caught there, that is, the AHB reset cases fail on it. The frozen
exceptions then named only what changed in the kept kinds (clock tree and
placement), and the gates moved behind the port buffers (commit ae48beb).

Second form, A0 1.1 (run a0-eco-1.1), whole run with ``--record`` at commit
ae48beb, ``build/signoff_a0``::

   PASS  electrical   13 of 13 items passed, 213 s
   PASS  slack        39 of 39 items passed, 218 s
   PASS  frozen       7 of 7 items passed, 234 s
           note: clock_tree: frozen.except allows 1 changes
           note: placement: frozen.except allows 9 changes
   PASS  coverage     3 of 3 items passed, 253 s
   PASS  bench        16 of 16 items passed, 262 s
   PASS  equiv        6 of 6 items passed, 388 s
   PASS  rtl          7 of 7 items passed, 536 s
           note: not a full proof: 1 of 28156 compare points rest on 20000 random cycles (u_desc_cache.u_tag.u_macro/wd_in[0])
   PASS  drc          3 of 3 items passed, 813 s
           note: the deck ran on 47 of the die's 231 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 919 s
   PASS  faults       17 of 17 items passed, 279 s
   SIGNOFF PASS minuet_mmu: 30 passed; not applicable: antenna, rebuilt, levels, record

Its figures: worst setup slack +125.8 ps (SS), worst hold slack +13.5 ps (FF),
both as in release 1.0; sign-off counts 3 cells added, 4 removed, 36 resized
and 5 moved; mutants 29 of 30 caught (96.7%; one more, ``mmu_cmd_unit.sv:144``, proved
equivalent, and one set aside), the one survivor being the known
``minuet_mmu.sv:326`` mutant whose reasoning is in the record of 2026-12-21;
control mutants 20 of 20; static IR drop 1.09%.
``runs/signoff.csv`` took the A0 1.1 figures (its diff: cell area 8,101.23
um2, synthesised cells 44,506, timed endpoints 38,117, wire length 495,788
um).

``make final-checks-a0-1.1 SIGNOFF_OUT=build/signoff_a0`` then passed::

   scan: chain 19  124 flops  true      as stitched
   scan: PASS, 20 chains shift 536 cycles with the stitched lengths
   xprop: PASS, every output known in every sample after reset
   utilisation: cells 8199.5 um2, macros 4037.9 um2, core 21025.8 um2, 58.2%
   slvt: L 5687, R 43454, SL 5652, SLVT 10.3% of 54793 cells
   floorplan: 124 passed, 0 failed
   clock: clk      insertion  204.7 to  273.2 ps, skew  68.5 ps (at most 80)   (SS)
   clock: clk      insertion  124.3 to  174.8 ps, skew  50.5 ps (at most 80)   (FF)
   own scripts on build/minuet_mmu_a0_1.1: passed

``make clock-insertion SKEW_BUILD=build/minuet_mmu_a0_1.1
SIGNOFF_OUT=build/signoff_a0`` gave ``clk`` 231.0, 172.3 and 139.8 ps and
``fab_clk`` 161.8, 124.3 and 103.3 ps at SS, TT and FF (128 ``fab_clk``
registers, one fewer than in 1.0).

B0 1.1 (run b0-eco-1.1), whole run with ``--record`` at commit ae48beb and
later record-only commits, ``build/signoff_b0``::

   PASS  frozen       7 of 7 items passed, 162 s
           note: clock_tree: frozen.except allows 1 changes
           note: placement: frozen.except allows 9 changes
   PASS  mutants      2 of 2 items passed, 831 s
   PASS  faults       17 of 17 items passed, 279 s
   figures: ... cell_area_um2=8106.8 ... power_mw=39.041 period_ns=1.176 setup_slack_ns=0.1161
            hold_slack_ns=0.013515 timed_endpoints=38117 ... frozen_changed_pct=0.087622
   SIGNOFF PASS minuet_mmu_b0: 30 passed; not applicable: antenna, rebuilt, levels, record

Worst setup slack +116.1 ps (SS) and worst hold slack +13.5 ps (FF), as in
release 1.0.

``make final-checks-b0-1.1 SIGNOFF_OUT=build/signoff_b0`` passed: all 20
chains shift (chain 19 at 124 flops), four-state reset run, utilisation 58.2%,
SLVT, floorplan with the L2 group east (124 passed), clock skew 68.5 ps (SS)
and 50.5 ps (FF), changed cells 43 against B0 1.0 and 445 (0.81%, limit 4%)
against A0 1.1.

Layout pictures of the signed-off 1.1 layouts: ``runs/routed_a0_1.1.png`` and
``runs/routed_b0_1.1.png`` (drawn by ``scripts/picture.tcl`` from each final DEF).

Release bars, views and clock insertion
---------------------------------------

On a new machine, in a checkout of commit 0db0127 with an empty ``build/``,
``make release-1.1 THREADS=4 ROUTE_THREADS=8`` rebuilt both 1.0 layouts (the
checksums matched again) and made the ECO on each in 10.5 minutes, with the
same 43 changed cells and 88 rerouted nets as above and the 445 cells between
B0 1.1 and A0 1.1. The final files then had these checksums::

   6c45b5a7f614282473daacc0ba6525f75112d9db3bf4140c2e9b561ba1884189  minuet_mmu_a0_1.1/finish.def
   75df978f607df177dd195821b21275c54d4681eeb286bfed8cbb5e77bd996d4b  minuet_mmu_a0_1.1/finish.v
   844b16fa0f2dfd5f67224394c17f4b2cf7a37f986374ccde4fb6e45b7b3c0f4a  minuet_mmu_b0_1.1/finish.def
   250dd371494d5e8a6543bdc9dc6cfc56d9545b2c7bb5cbea21463ecc2822dadb  minuet_mmu_b0_1.1/finish.v

``signoff run --release`` then passed on both (runs a0-release-1.1 in
``build/signoff_a0_release`` and b0-release-1.1 in ``build/signoff_b0_release``)::

   A0  PASS  mutants      2 of 2 items passed   (29 of 30, control 20 of 20)
       PASS  faults       17 of 17 items passed
       PASS  record       19 of 19 items passed
       SIGNOFF PASS minuet_mmu: 31 passed; not applicable: antenna, rebuilt, levels
   B0  PASS  mutants      2 of 2 items passed   (28 of 30, control 20 of 20)
       PASS  faults       17 of 17 items passed
       PASS  record       20 of 20 items passed
       SIGNOFF PASS minuet_mmu_b0: 31 passed; not applicable: antenna, rebuilt, levels

Their figures equal the recorded ones of a0-eco-1.1 and b0-eco-1.1 (setup
+125.8 and +116.1 ps at SS, hold +13.5 ps at FF, power 38.93 and 39.04 mW, IR
drop 1.09% on VDD). B0's draw has one more survivor than A0's, the FLUSH-bit-0
mutant of ``mmu_cmd_unit.sv:144``, which A0's run proves equivalent and B0's
counts as a survivor (none proved equivalent there). ``make final-checks-a0-1.1`` and ``final-checks-b0-1.1`` passed
with those runs' parasitics.

``make views views-b0`` (now pointing at the 1.1 folders) wrote and read back
the views of both 1.1 layouts, one timing session per corner; the FF model's
latest ``clk`` arc reads 152.5 ps against 241.0 ps at SS, so no corner took
another's delays. ``make views-cases`` caught its four bad inputs, and ``make
views-ports views-b0-ports`` gave the B0 response outputs 211.2 ps in the
block and -16.7 ps in the SS model, as in 1.0.

``make clock-insertion`` on B0 1.1 with b0-release-1.1's parasitics gave ``clk``
231.6, 172.7 and 140.1 ps and ``fab_clk`` 161.8, 124.3 and 103.3 ps at SS, TT and
FF; A0 1.1 repeated the figures above. The integration notes carry both.

A second seed of each revision is in its own record (second seed).

Clean release run
-----------------

Commit e78aca5, which holds the second seed's bench cases, was cloned into an
empty folder with an empty ``build/``, and ``make signoff THREADS=4
ROUTE_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` ran once there, from
start to end, in 49 minutes (runs a0-clean-1.1 and b0-clean-1.1). It rebuilt
both 1.0 layouts (checksums matched), made the ECO on each, gave the whole
sign-off of each at the release bars, and ran the own scripts on each::

   release-1.0: the final DEF and netlist of A0 and B0 have the checksums of release 1.0
   changed: 43 (0.08%, at most 0.5%)                      (A0 1.1 and B0 1.1 against 1.0)
   changed: 445 (0.81%, at most 4%)                       (B0 1.1 against A0 1.1)
   A0  PASS  mutants      2 of 2 items passed             (29 of 30, control 20 of 20)
       PASS  faults       17 of 17 items passed
       SIGNOFF PASS minuet_mmu: 30 passed; not applicable: lock, antenna, rebuilt, levels
       own scripts on build/minuet_mmu_a0_1.1: passed
   B0  PASS  mutants      2 of 2 items passed             (29 of 30, control 20 of 20)
       PASS  faults       17 of 17 items passed
       SIGNOFF PASS minuet_mmu_b0: 30 passed; not applicable: lock, antenna, rebuilt, levels
       own scripts on build/minuet_mmu_b0_1.1: passed
   signoff: A0 1.1 and B0 1.1 signed off, own scripts passed

The final DEF and netlist of both 1.1 revisions had the checksums listed above,
so the layouts are those of the release-bar runs. Every figure equals theirs.
At the default seed one mutant survives on each revision, the known
``minuet_mmu.sv:326``; the FLUSH-bit-0 mutant was proved equivalent on both
this time. The ``lock`` check was not applicable in that clone, which has no
locked copy beside it; ``signoff lock`` passed in the main checkout on the same
limits files. ``make views views-b0`` then built and read back the views of
both revisions in the same clone.

AHB cases on the 1.0 RTL
------------------------

Besides the fault ``g1_reset_transfer_served``, the bench of commit aa3840a
ran on the 1.0 RTL itself: ``signoff run signoff/minuet_mmu.toml --only bench``
in ``build/release_1.0``, whose ``rtl/`` is the 1.1 RTL with
``eco/rtl_1.1.patch`` reversed (only ``minuet_mmu.sv`` and ``mmu_ahb_slave.sv``
differ). The fabric reset run failed and every other run passed::

   FAIL  bench        15 of 16 items passed, 29 s
         fail run/test=fabric_reset: BENCH FAIL
   [7078.112 ns] ERROR AHB write 0x008 held through the fabric reset got a wait state
   [7078.112 ns] ERROR hreadyout is 0 during the fabric reset, after 3 of its edges
   [7094.113 ns] ERROR AHB transfer to 0x008 (write 1) held through the fabric reset took 2 address phases, not 4

Not run
-------

- Any third seed. (The whole sign-offs at seed 7 with the new bench cases
  passed on both revisions; see the second-seed record.)
