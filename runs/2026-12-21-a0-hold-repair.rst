Hold buffers of A0 by cause
===========================

The first routed A0 (run a0-route-1) carried 5,195 hold buffers for 9,091
registers, about 9% of the placed cells. We sorted every one of them by the
endpoint it serves and fixed each class where the flow caused it, as long as
the tree stayed within the 80 ps skew target. The routed A0 of the release run
(run a0-route-3, flow commit 1f31e86) carries 2,840 hold cells.

Method
------

``scripts/hold_breakdown.tcl`` times a layout at FF, reports the worst hold path
of every endpoint with under 1 ns of hold slack, expanded with its clock paths,
and ``scripts/hold_breakdown.py`` gives each hold cell to the first (worst) path
that passes it. A path is classed by its ends: an input port, an output port, an
SRAM input, a scan input (``SI``), or flop to flop, which is split by the last
clock gate on each side (the same gate, both ungated, or two branches). The
spread is the capture clock's arrival less the launch clock's, or less the
mean arrival from which the input budgets count. The routed tables use the
extracted FF parasitics of the sign-off runs, the trial tables the placement
estimate of the tree stage.

Before
------

Run a0-route-1, routed, FF, sign-off parasitics (``build/signoff_full2``).

.. list-table::
   :header-rows: 1

   * - Class
     - Hold buffers
     - Endpoints
     - Spread, median / max (ps)
   * - scan shift step (QN to SI)
     - 2,270
     - 2,119
     - 22.2 / 34.1
   * - request and L2 inputs
     - 1,483
     - 613
     - 23.5 / 32.3
   * - SRAM inputs
     - 1,068
     - 193
     - 31.0 / 40.9
   * - flop to flop, across clock-gate branches
     - 228
     - 208
     - 22.9 / 35.5
   * - flop to flop, both ungated
     - 52
     - 51
     - 20.7 / 25.0
   * - flop to flop, same gate
     - 2
     - 2
     - 20.4
   * - outputs
     - 15
     - 15
     - -
   * - on no path under 1 ns of slack
     - 77
     - -
     - -

The tree builder spent skew on setup up to its 50 ps bound, and the 5% OCV on
the clock paths past their common point adds to any spread. A scan step met hold
by about 3 ps without a buffer, and the 3 ps hold margin, which the repair pays
on top of what it already keeps back for switching neighbours (RSZ-9967), made
it take one. The chains were stitched by location alone, so most steps joined
two branches of the tree. The input registers sit behind the lanes' clock
gates, whose branches came some 23 ps after the mean arrival. Each SRAM clock
pin lies up to 60 um from the nearest leaf of the registers; the wire to it
clocked the SRAM about 31 ps after the registers that drive its inputs, on top
of its 55 ps hold check.

Fixes and trials
----------------

Each idea was judged at the tree stage on the same placement, with the tree
stage's hold cell count.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Hold cells
     - Setup / hold (ps)
   * - a0-route-1
     - as signed off before
     - 4,703
     - -0.9 / +3.2
   * - t1
     - skew bound 20 ps, no hold margin, delay cells allowed in hold repair
     - 3,269
     - +0.3 / -23.3
   * - t2
     - t1, SRAM clock buffer beside a tree buffer two levels up
     - 3,506
     - -2.1 / -27.2
   * - t4
     - t1, SRAM clock fed three levels up, buffer at the SRAM
     - 3,150
     - -0.2 / +3.5
   * - t3
     - t1, chains follow clock-gate groups
     - 1,852
     - -0.3 / +3.3
   * - t5
     - t3 and t4
     - 1,866
     - +7.6 / +3.4
   * - t6
     - t5, input registers' clock gates one level higher
     - 1,784
     - +3.9 / +3.3
   * - t7
     - t3 again, routed, for the skew
     - 1,852 (2,840 routed)
     - -0.3 / +3.3
   * - t8
     - t7, SRAM clock fed two levels up, routed
     - 1,771 (2,953 routed)
     - +6.6 / +3.3

Trial t1 ended with a 23 ps hold miss at two SRAM address pins, which the hold
repair had met before the scan-enable repair and legalisation that follow it;
the later trials did not show it, and we did not find its cause. In t2 the wire
from the new buffer to the SRAM was slower than the wire on the tree net had
been, so the SRAMs came later still. Feeding the SRAMs higher up (t4) took
their spread from 38 to 6 ps and their hold cells from 391 to 236, but loaded
that tree net and made the port inputs slower to fix, so alone it saved little.
Chains by clock-gate group (t3) cut the scan steps' hold cells from 1,922 to
525. Moving the input registers' gates up (t6) took those branches to the mean
arrival, at some cost in paths from those registers to the next stage.

We first kept all of t6 and routed it (run a0-route-2, flow commit f10efde):
2,762 hold cells, setup +150.6 ps at SS and hold +12.1 ps at FF in sign-off
timing (``build/signoff_timing_a0``), but the clock skew script read 97.8 ps at
SS, against the 80 ps target:

::

   clock: clk      insertion  179.2 to  277.0 ps, skew  97.8 ps (at most 80)
   FAIL clk: skew 97.77 ps over 80.0

The earliest pin was an SRAM fed three levels up, the latest a lane's EA
register. We routed t7 (t3's changes alone) and t8 (SRAMs two levels up) on the
same placement and timed their trees on the layout tool's extraction: 64.1 ps
and 70.4 ps of skew at SS. We kept t7: chains by clock-gate group, the 20 ps
skew bound, delay cells and the single hold margin (``flow/settings.tcl``,
``flow/scan_stitch.tcl``, ``flow/cts.tcl``, ``flow/route.tcl``).

After
-----

Run a0-route-3 (the release run), routed, FF, parasitics of
``build/signoff_a0``.

.. list-table::
   :header-rows: 1

   * - Class
     - Hold cells
     - Endpoints
     - Spread, median / max (ps)
   * - scan shift step
     - 764
     - 628
     - 21.7 / 33.8
   * - request and L2 inputs
     - 974
     - 610
     - 19.1 / 26.4
   * - SRAM inputs
     - 449
     - 208
     - 32.4 / 39.5
   * - flop to flop, across branches
     - 416
     - 376
     - 21.9 / 35.2
   * - flop to flop, both ungated
     - 102
     - 81
     - 21.2 / 31.8
   * - flop to flop, same gate
     - 17
     - 13
     - 21.1
   * - outputs
     - 1
     - 1
     - -
   * - on no path under 1 ns of slack
     - 117
     - -
     - -

The scan steps fell from 2,270 to 764 hold cells, the request and L2 inputs from
1,483 to 974 and the SRAM inputs from 1,068 to 449, which now take delay cells
of about three times a buffer's delay for the same area. With no margin at the
tree stage, the repair on global routes padded 947 ends that met hold narrowly
(one buffer before), which is why flop-to-flop paths across branches grew from
228 to 416. The input registers still take one or two delay cells each: their
budget allows a minimum input delay of 0, so even near the mean arrival the
8 ps hold uncertainty and the check exceed the input buffer's delay. The SRAM
inputs keep their 32 ps spread, the price of the skew target.

.. list-table::
   :header-rows: 1

   * - Figure
     - a0-route-1
     - a0-route-2
     - a0-route-3
   * - hold cells
     - 5,195 buffers
     - 2,762
     - 2,840 (1,630 HB1, 269 HB2, 195 HB3, 632 HB4, 114 buffers)
   * - standard cells (no fill or taps)
     - 57,030
     - 54,913
     - 54,794
   * - cell area (um2)
     - 8,271.5
     - 8,178.1
     - 8,101.1
   * - utilisation
     - 59.0%
     - 58.1%
     - 58.2%
   * - setup, SS, sign-off
     - +162.8 ps
     - +150.6 ps
     - +125.8 ps
   * - hold, FF, sign-off
     - +10.3 ps
     - +12.1 ps
     - +13.5 ps
   * - clock skew, SS, all clock pins
     - 69.2 ps
     - 97.8 ps
     - 68.5 ps
   * - SLVT share
     - 4.4%
     - 4.3%
     - 10.3%

The a0-route-2 slacks come from ``signoff run --only timing``
(``build/signoff_timing_a0``); that layout had no whole sign-off.
