Release 1.3: the 1 GHz speed grade of B0
========================================

The grade is a layout of its own of the release 1.1 RTL (commit 416e3cd) in
B0's floorplan, with ``clk`` at 1,000 ps and B0's budgets kept as shares of
the period (``make release-1.3``). The plan (1 GHz speed grade) argues the
choice and derives the swap's 15 ps guard. All runs below were made on this
machine with 4 threads (8 for detailed routing).

B0 1.1 at 1 GHz
---------------

``make grade-probe`` timed every endpoint of routed B0 1.1 at SS under the
grade's constraints, on sign-off's extraction. Setup held everywhere, by
6.4 ps at worst, with 12 endpoints under 25 ps, 55 under 50 ps and 346 under
100 ps. The worst paths were the segment-base add into lane 1's
``la_next_vpn[19]`` (6.4 ps), lane 3's ``blocked`` flag into the address of
unified-TLB way 0 (6.8 ps), the scaled-index add of lane 2 (11.5 ps) and
``l2_req_ready`` into ``u_l2_port.l2_req_addr[18]`` (19.4 ps). The release 1.2
swap, tried on B0 1.1 at the grade's constraints and guard, stopped after
8,050 swaps:

    vt_swap: before the swap, worst setup 6.4 ps, TNS 0.0 ps
    Error: vt_swap.tcl, 196 vt_swap: the path to g_lane[1].u_lane.la_next_vpn[19]$_DFF_P_/D is below the guard with no swapped cell on it

Placement trial
---------------

Synthesis at 1,000 ps gave 45,344 cells (9,090 registers) and 1.7% SLVT. After
detailed placement the worst setup path at SS was -64.6 ps, with 92, 72, 65
and 87 failing endpoints in lanes 0 to 3, 37 in the walker and one scan
output:

    slack: func  clk      max    -64.6 ps at g_lane[0].u_lane.rsp[40]$_DFF_P_/D
    unit: func  u_walker            -54.1 ps     37 failing  u_walker.u_pdc.g_way[0].u_sram.u_macro/ce_in
    unit: func  port                 -9.8 ps      1 failing  scan_out[18]

The lane path starts at a micro-TLB payload flop, an ``SDFHx1`` with eleven
loads that takes 266 ps to its output, and runs through the hit multiplexer
into the lane's response register. This is drive, not logic depth, and the
repair after the tree is the stage that sizes it. The trial global route used
20.5% of the tracks, with no overflow after its extra iterations (the
tightest 2.3 um square at 106%), and the drop estimate read 1.17% on VDD and
0.91% on VSS. Nothing pointed at the floorplan, so the trial went on to GDS
unchanged.

Clock tree, routing and finishing of the trial
----------------------------------------------

.. list-table:: Worst setup and hold of ``clk`` at SS (hold at FF after the tree)
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Timer
   * - detailed placement
     - -64.6 ps
     - +1.2 ps
     - layout tool, estimated wires, ideal clocks
   * - clock tree and repair
     - +1.9 ps
     - +1.1 ps
     - layout tool, estimated wires with its margin
   * - global route
     - -20.6 ps
     - -1.5 ps
     - layout tool, before repair at global route
   * - finished
     - +39.6 ps
     - +1.0 ps
     - layout tool, with its margin for estimated wires
   * - finished, extracted
     - +114.2 ps
     - +9.7 ps
     - sign-off (1ghz-route-trial)

The repairs after the tree inserted 1,861 hold cells, and the repair at
global route 1,208 more. The finished layout has 56,078
standard cells, 3,016 of them hold cells, 57.9% utilisation and 15.0% SLVT,
with no DRC marker. The layout tool's margin for estimated wires explains the
gap between its +39.6 ps and sign-off's +114.3 ps, as in release 1.2.

1ghz-route-trial ran sign-off's timing, power and drop checks alone on the
finished layout (``--only corners,parasitics,slack,clocks,electrical,sdc,
constrained,power,ir``): all 9 passed.

    slack setup/func/SS 0.11426 ns (at least 0), u_desc_loader.sel_q[2]$_DFFE_PP_/QN to u_desc_loader.address_q[15]$_DFFE_PP_/D
    slack hold/func/FF 0.009668 ns (at least 0), req_fetch_cpl[0] to g_lane[0].u_lane.p_cpl[0]$_DFF_P_/D
    drop/VDD 1.2833 % (at most 3), 8.98 mV at u_walker.u_pdc.g_way[0].u_sram.u_macro (30.159, 3.96)
    drop/VSS 1.038 % (at most 3), 7.27 mV at u_walker.u_pdc.g_way[0].u_sram.u_macro (30.159, 4.344)
    figures: power_mw=44.824 period_ns=1 setup_slack_ns=0.11426 hold_slack_ns=0.009668 timed_endpoints=38117

Leakage recovery of the trial
-----------------------------

The swap at the 15 ps guard found 17,250 candidates and held 1,041 registers,
clock gates and tree cells. It swapped 15,907 cells and restored 3 for paths
below the guard, for 15,904: 7,772 SLVT to RVT, 296 SLVT to LVT and 7,836 LVT
to RVT. The lanes took 10,816 of them, the micro-TLB 1,922, the miss unit 929
and the walker 747. The worst path at SS went from 114.2 to 15.1 ps
(``u_miss_unit.hint_vpn[11]``), and 285 endpoints now have less than 25 ps.

    vt_check: func SS setup 15.1 ps (at least 15), hold 30.0 ps: PASS
    vt_check: func FF setup 283.0 ps (at least 0), hold 9.0 ps: PASS
    vt_check: shift SS setup 603.3 ps (at least 0), hold 30.0 ps: PASS
    vt_check: shift FF setup 814.8 ps (at least 0), hold 9.0 ps: PASS

.. list-table:: Standard-cell leakage (``scripts/check_leakage.py``, uW)
   :header-rows: 1

   * - Corner
     - B0 1.1
     - B0 1.2
     - grade before the swap
     - grade, release 1.3
   * - SS
     - 722.9
     - 210.5
     - 962.9
     - 225.4 (-76.6%)
   * - TT
     - 102.3
     - 20.0
     - 140.9
     - 22.9 (-83.7%)
   * - FF
     - 64.3
     - 12.2
     - 88.7
     - 14.0 (-84.2%)

After the swap the standard cells are 95.2% RVT, 4.1% LVT and 0.6% SLVT.

The trial's whole sign-off
--------------------------

1ghz-1.3a, the whole sign-off of the swapped trial with the record, failed on
two checks (28 passed):

    fail reset/rst_n: fab_rst_n reaches u_ahb_slave.u_fabric_side.u_hold_gate.u_icg.ENA, which is no flip-flop, fab_rst_n to u_ahb_slave.ahb_hrdata[0]: stage 1 of 2 (u_ahb_slave.ahb_hrdata[0]) must feed one flip-flop of its own clock and nothing else ...
    fail die_area_um2: 21700 (at most 21695)

Synthesis at 1,000 ps had built the scan bypass of the fabric reset
synchroniser (``scan_mode ? fab_rst_n : second stage``) as one OA222 with the
hazard-free consensus term ``fab_rst_n | second``, and merged it into the
logic behind it. With ``scan_mode`` at 0 the term is redundant, but case
analysis cannot remove it, so the raw pin reached 79 ``fab_clk`` registers and
a clock gate in the netlist that ``crossings`` searches. B0's netlist has an
AO32 there, which case analysis cuts. A false path on the reset pins, no late
forms and no OA222 were each tried in synthesis; none removed the term (the
last gave an AO222 with it). The grade now keeps the three synchronisers as
cells of their own (``grade/synth_1ghz.tcl``), so that each output is a net
with one driver, and ``grade/reset_bypass.py`` takes the consensus term out of
that driver before the layout (``make grade-cases`` shows two bad inputs
caught). Sign-off's ``equiv`` and ``rtl`` checks prove the netlist.

The floorplan sizes the core on the synthesised cell area, which came out
larger at 1,000 ps, so the die was one site (0.054 um) wider than B0's. The
grade's settings now fix the core at B0's 380 rows of 3,795 sites.

Release layout
--------------

The second layout, with both fixes, placed at -145.2 ps (the walker's
page-directory-cache SRAM write data, 25 endpoints; the lanes at -59 to
-81 ps), closed after the tree at +4.8 ps and finished at +47.8 ps in the
layout tool, whose own hold estimate there read -5.1 ps (sign-off's
extraction gives +12.3 ps after the swap). On sign-off's extraction it had
+121.8 ps of setup before the swap. The
trial global route at placement used 20.4% of the tracks with no overflow. It
has 56,498 standard cells, 2,924 of them hold cells, and 58.3% utilisation.

1ghz-1.3b, the whole sign-off of its swap, failed one check:

    fail slew/func/SS: 9 pins over; worst rebuffer140/A 0.3217 ns (at most 0.32), rebuffer137/A 0.3217 ns (at most 0.32)

The driver, ``rebuffer135``, is an inverter of the scan-enable tree that the
swap had taken from SLVT to RVT. Functional mode holds ``scan_en`` by case
analysis, so the swap, which times that mode only, saw no path through the
cell and no slew over the limit; a 3% slew margin in the swap's own check did
not catch it either. The grade's swap now holds every cell that functional
mode leaves untimed (``HOLD_UNTIMED``): 7 more cells held, 16,659 swapped.

.. list-table:: The grade's swap
   :header-rows: 1

   * - Swap
     - Cells
   * - LVT to RVT
     - 9,779
   * - SLVT to RVT
     - 6,634
   * - SLVT to LVT
     - 246
   * - held (registers, clock gates, tree, untimed)
     - 1,129

    vt_swap: before the swap, worst setup 121.8 ps, TNS 0.0 ps
    vt_swap: after the swap, worst setup 15.0 ps, TNS 0.0 ps
    vt_check: func SS setup 15.0 ps (at least 15), hold 35.7 ps: PASS
    vt_check: func FF setup 299.6 ps (at least 0), hold 12.3 ps: PASS

1ghz-1.3, the whole sign-off with the record at commit a24b70b, passed:

    slack setup/func/SS 0.015456 ns (at least 0), g_lane[0].u_lane.ea_seg_select[4]$_DFF_P_/QN to g_lane[0].u_lane.la_next_vpn[18]$_DFF_P_/D
    slack hold/func/FF 0.012313 ns (at least 0), g_lane[3].u_lane.p_index_en$_DFF_P_/QN to g_lane[3].u_lane.p_index[13]$_DFF_P_/SI
    drop/VDD 1.2814 % (at most 3), 8.97 mV at u_walker.u_pdc.g_way[0].u_sram.u_macro (30.105, 3.96)
    SIGNOFF PASS minuet_mmu_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, record

Sign-off's worst setup path is the lane's segment-base add into
``la_next_vpn``, the path that bound B0 1.1 at the new period. Our own timing
read it 0.5 ps lower (15.0 against 15.5 ps). The own scripts passed on the
release layout: all 20 chains shift in simulation of the routed netlist, the
four-state reset run, utilisation 58.3%, SLVT 0.6%, the floorplan check (124
passed), and clock skew 63.4 ps at SS and 42.2 ps at FF.

.. list-table:: Standard-cell leakage of the release layout (uW)
   :header-rows: 1

   * - Corner
     - before the swap
     - release 1.3
   * - SS
     - 890.3
     - 226.6 (-74.6%)
   * - TT
     - 128.7
     - 22.7 (-82.3%)
   * - FF
     - 81.0
     - 13.9 (-82.9%)

``make grade-equiv`` proved the released netlist equal to the RTL with the
equivalence checker, the tag parity bit that sign-off's ``rtl`` check rests
on random cycles (F-1) among its points:

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; ...

Review
------

The plan's section went to a reviewer who had no part in it, with the
requirements and the grade's limits only. Of its twelve points, seven were
raised as faults. The design review lists each with its fix and the run that
covers it. The plan gained the routed trial's figures, the swap's failure on
B0 1.1, the guard's sum and what it covers, and the budget rows it lacked.
The point on the ``rst_n``-to-ready bound was not a fault: the bound ends at
an output, and the timer takes the output's budget off it (required 600 ps for
``req_*_ready`` at 1 GHz). The synchronisers' MTBF stays open, since the kit
gives no resolution constant.

Release bars
------------

One ``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--release`` from a clean checkout of commit 31084d0, with
``build/`` empty, rebuilt releases 1.0 to 1.2 against their checksums, built
the grade from synthesis to its swap, and signed off all three:

    SIGNOFF PASS minuet_mmu: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS minuet_mmu_b0: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS minuet_mmu_1ghz: 31 passed; not applicable: antenna, rebuilt, levels
    own scripts on build/minuet_mmu_1ghz_1.3: passed
    signoff: A0 1.2, B0 1.2 and the 1 GHz grade signed off, own scripts passed

The grade's final DEF and netlist equal those of the working build, and
``make release-1.3-check`` in the same checkout found them equal to
``grade/release_1.3.sha256``. ``make grade-probe`` there gave the plan's table
of B0 1.1 at 1 GHz figure for figure; the plan's table had first been made by
``scripts/endpoint_slacks.tcl`` by hand with the same inputs. CI (``.ci/run``
with ``HOME`` unset) passed at 31084d0. The views' port tables of the grade
come from ``make views-1ghz-ports`` on 1ghz-1.3 in the working build.
